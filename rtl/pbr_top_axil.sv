// ============================================================================
// pbr_top_axil.sv : AXI4-Lite slave and register side of the handshake
// ============================================================================

module pbr_top_axil
  import pbr_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_ready,
  input  logic                     core_open,

  // AXI4-Lite
  input  logic                     axil_awvalid,
  output logic                     axil_awready,
  input  logic [CFG_ADDR_BITS-1:0] axil_awaddr,
  input  logic                     axil_wvalid,
  output logic                     axil_wready,
  input  logic [31:0]              axil_wdata,
  input  logic [3:0]               axil_wstrb,
  output logic                     axil_bvalid,
  input  logic                     axil_bready,
  output logic [1:0]               axil_bresp,
  input  logic                     axil_arvalid,
  output logic                     axil_arready,
  input  logic [CFG_ADDR_BITS-1:0] axil_araddr,
  output logic                     axil_rvalid,
  input  logic                     axil_rready,
  output logic [31:0]              axil_rdata,
  output logic [1:0]               axil_rresp,

  // Handshake toward the core
  output logic                     reg_phase,
  output logic                     req_valid,
  output logic                     req_write,
  output logic [CFG_ADDR_BITS-1:0] req_addr,
  output logic [31:0]              req_wdata,
  output logic [SLICES+1:0]        req_target,
  input  logic                     done,
  input  logic [31:0]              done_rdata,
  input  logic                     done_error
);

  localparam int          TARGETS  = SLICES + 2;
  localparam logic [31:0] ID_VALUE = 32'h5042_5201;

  // --------------------------------------------------------------------------
  // Register clock phase
  // --------------------------------------------------------------------------
  // The core domain compares this toggle with its own copy to find the first
  // clk cycle of every reg_clk cycle.
  logic phase_q;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign reg_phase = phase_q;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [TARGETS-1:0] aw_target;
  logic               aw_is_id;
  logic               aw_is_status;
  logic [TARGETS-1:0] ar_target;
  logic               ar_is_id;
  logic               ar_is_status;

  pbr_top_decode u_aw_decode (
    .addr     (axil_awaddr),
    .write    (1'b1),
    .target   (aw_target),
    .is_id    (aw_is_id),
    .is_status(aw_is_status)
  );

  pbr_top_decode u_ar_decode (
    .addr     (axil_araddr),
    .write    (1'b0),
    .target   (ar_target),
    .is_id    (ar_is_id),
    .is_status(ar_is_status)
  );

  // --------------------------------------------------------------------------
  // Transaction select
  // --------------------------------------------------------------------------
  // Ready is registered, so a transaction is chosen from the valid inputs
  // one cycle before its ready is raised. A core-side address is held back
  // while the core is not ready, and a read may then pass the waiting write.
  // A core reset that begins after the choice closes the ready outputs of a
  // core-side address through core_open, and the transaction is chosen
  // again once the core is ready. The choice is registered by target class,
  // so that core_open, a clk register, passes one gate to the ready outputs.
  logic               write_local_q;
  logic               write_core_q;
  logic               read_local_q;
  logic               read_core_q;
  logic               write_accept;
  logic               read_accept;
  logic               pending_q;
  logic               bvalid_q;
  logic               rvalid_q;
  logic               idle;
  logic               aw_open;
  logic               ar_open;
  logic               write_go;
  logic               read_go;

  logic               sel_write_q;
  logic [TARGETS-1:0] sel_target_q;
  logic               sel_id_q;
  logic               sel_status_q;

  assign write_accept = write_local_q | write_core_q;
  assign read_accept  = read_local_q | read_core_q;
  assign idle         = ~(write_accept | read_accept | pending_q | bvalid_q | rvalid_q);
  assign aw_open  = ~(|aw_target) | core_ready;
  assign ar_open  = ~(|ar_target) | core_ready;
  assign write_go = idle & axil_awvalid & axil_wvalid & aw_open;
  assign read_go  = idle & axil_arvalid & ar_open & ~(axil_awvalid & aw_open);

  logic select_clk;

  pbr_clock_gate u_select_gate (
    .clk        (reg_clk),
    .enable     (write_go | read_go),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_write_q  <= write_go;
    sel_target_q <= write_go ? aw_target : ar_target;
    sel_id_q     <= write_go ? aw_is_id : ar_is_id;
    sel_status_q <= write_go ? aw_is_status : ar_is_status;
  end

  // --------------------------------------------------------------------------
  // Accept
  // --------------------------------------------------------------------------
  // Both channels of a write are taken in the same cycle. A core-side access
  // is forwarded only if the core is still ready and the strobe is full;
  // everything else is answered here.
  logic write_take;
  logic read_take;
  logic accept;
  logic strobe_full;
  logic forward;
  logic local_answer;
  logic local_error;

  assign write_take   = write_local_q | (write_core_q & core_open);
  assign read_take    = read_local_q | (read_core_q & core_open);
  assign accept       = write_take | read_take;
  assign strobe_full  = &axil_wstrb;
  assign forward      = accept & (|sel_target_q) & core_ready & (read_take | strobe_full);
  assign local_answer = accept & ~forward;
  assign local_error  = ~(sel_id_q | sel_status_q) | (write_take & ~strobe_full);

  logic accept_clk;

  pbr_clock_gate u_accept_gate (
    .clk        (reg_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    req_addr  <= write_take ? axil_awaddr : axil_araddr;
    req_wdata <= axil_wdata;
  end

  // --------------------------------------------------------------------------
  // Core access
  // --------------------------------------------------------------------------
  // The request is high for exactly one reg_clk cycle. The access ends with
  // the done, or with SLVERR when the core drops out of ready, because a core
  // reset loses the access and never answers it.
  logic req_valid_q;
  logic core_finish;

  assign core_finish = pending_q & (done | ~core_ready);

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      write_local_q  <= 1'b0;
      write_core_q   <= 1'b0;
      read_local_q   <= 1'b0;
      read_core_q    <= 1'b0;
      req_valid_q    <= 1'b0;
      pending_q      <= 1'b0;
    end else begin
      write_local_q  <= write_go & ~(|aw_target);
      write_core_q   <= write_go & (|aw_target);
      read_local_q   <= read_go & ~(|ar_target);
      read_core_q    <= read_go & (|ar_target);
      req_valid_q    <= forward;
      pending_q      <= forward | (pending_q & ~core_finish);
    end
  end

  assign req_valid  = req_valid_q;
  assign req_write  = sel_write_q;
  assign req_target = sel_target_q;

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  logic        respond;
  logic        error_q;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic [31:0] rdata_q;

  assign respond      = local_answer | core_finish;
  assign answer_error = local_answer ? local_error : (~done | done_error);

  always_comb begin
    answer_rdata = '0;
    if (local_answer) begin
      if (sel_id_q) begin
        answer_rdata = ID_VALUE;
      end
      if (sel_status_q) begin
        answer_rdata[0] = core_ready;
      end
    end else if (done & ~done_error) begin
      answer_rdata = done_rdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      error_q  <= 1'b0;
    end else begin
      bvalid_q <= (bvalid_q & ~axil_bready) | (respond & sel_write_q);
      rvalid_q <= (rvalid_q & ~axil_rready) | (respond & ~sel_write_q);
      if (respond) begin
        error_q <= answer_error;
      end
    end
  end

  logic rdata_clk;

  pbr_clock_gate u_rdata_gate (
    .clk        (reg_clk),
    .enable     (respond & ~sel_write_q),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= answer_rdata;
  end

  assign axil_awready = write_take;
  assign axil_wready  = write_take;
  assign axil_arready = read_take;
  assign axil_bvalid  = bvalid_q;
  assign axil_bresp   = {error_q, 1'b0};
  assign axil_rvalid  = rvalid_q;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = {error_q, 1'b0};

endmodule
