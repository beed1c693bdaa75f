// ============================================================================
// pbr_top_router.sv : core side of the handshake and partition router
// ============================================================================

module pbr_top_router
  import pbr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        register_rst_n,
  input  logic                        reg_phase,
  input  logic                        core_ready,

  // Handshake from the register domain
  input  logic                        req_valid,
  input  logic                        req_write,
  input  logic [CFG_ADDR_BITS-1:0]    req_addr,
  input  logic [31:0]                 req_wdata,
  input  logic [SLICES+1:0]           req_target,
  output logic                        done,
  output logic [31:0]                 done_rdata,
  output logic                        done_error,

  // Partitions, slices 0 to 3 then the controller
  output logic [SLICES:0]             cfg_valid,
  output logic                        cfg_write,
  output logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  output logic [31:0]                 cfg_wdata,
  input  logic [SLICES:0]             cfg_done,
  input  logic [(SLICES+1)*32-1:0]    cfg_rdata,
  input  logic [SLICES:0]             cfg_error,

  // DEC_ERROR events, NO_HIT in bits 7:0 and ECC in bits 15:8
  input  logic [2*HOST_PORTS-1:0]     dec_error_set
);

  localparam int PARTITIONS = SLICES + 1;
  localparam int TARGETS    = SLICES + 2;
  localparam int LOCAL      = SLICES + 1;

  // --------------------------------------------------------------------------
  // Register clock phase
  // --------------------------------------------------------------------------
  // The register domain toggles reg_phase on every reg_clk edge. The copy
  // lags it by one clk cycle, so the two differ exactly in the first clk
  // cycle of each reg_clk cycle.
  logic phase_copy_q;
  logic first_half;

  always_ff @(posedge clk) begin
    phase_copy_q <= reg_phase;
  end

  assign first_half = reg_phase ^ phase_copy_q;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  // The request is taken only at the end of the first clk cycle of its
  // reg_clk cycle, so exactly once. A request that arrives while a cancelled
  // access still waits for its partition is held here until the router is
  // free.
  logic                     take;
  logic                     launch;
  logic                     busy_q;
  logic                     cap_valid_q;
  logic                     cap_write_q;
  logic [CFG_ADDR_BITS-1:0] cap_addr_q;
  logic [31:0]              cap_wdata_q;
  logic [TARGETS-1:0]       cap_target_q;

  assign take   = req_valid & first_half & core_ready;
  assign launch = cap_valid_q & ~busy_q & register_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= register_rst_n & (take | (cap_valid_q & ~launch));
    end
  end

  logic capture_clk;

  pbr_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_write_q  <= req_write;
    cap_addr_q   <= req_addr;
    cap_wdata_q  <= req_wdata;
    cap_target_q <= req_target;
  end

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  // The captured fields stay put until the next request, so they drive the
  // partitions directly beside the one-cycle valids.
  logic [PARTITIONS-1:0] cfg_valid_q;
  logic                  local_done_q;
  logic                  local_launch;

  assign local_launch = launch & cap_target_q[LOCAL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q  <= '0;
      local_done_q <= 1'b0;
    end else begin
      cfg_valid_q  <= {PARTITIONS{launch}} & cap_target_q[PARTITIONS-1:0];
      local_done_q <= local_launch;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cap_write_q;
  assign cfg_addr  = cap_addr_q;
  assign cfg_wdata = cap_wdata_q;

  // --------------------------------------------------------------------------
  // DEC_ERROR
  // --------------------------------------------------------------------------
  // An event in the cycle of a clearing write stays set.
  logic [2*HOST_PORTS-1:0] dec_error_q;
  logic [2*HOST_PORTS-1:0] dec_error_clear;

  assign dec_error_clear = {2*HOST_PORTS{local_launch & cap_write_q}} & cap_wdata_q[2*HOST_PORTS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_error_q <= '0;
    end else begin
      dec_error_q <= (dec_error_q & ~dec_error_clear) | dec_error_set;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  // Read data is kept from the last response. Only one partition answers a
  // read, and nothing answers between the end of an access and its done.
  logic [PARTITIONS-1:0] resp_done_q;
  logic [PARTITIONS-1:0] resp_error_q;
  logic [31:0]           resp_rdata_q;
  logic [31:0]           response_rdata;
  logic                  response_any;

  always_comb begin
    response_rdata = {{(32-2*HOST_PORTS){1'b0}}, dec_error_q & {2*HOST_PORTS{local_launch}}};
    for (int p = 0; p < PARTITIONS; p++) begin
      response_rdata = response_rdata | (cfg_rdata[p*32 +: 32] & {32{cfg_done[p]}});
    end
  end

  assign response_any = (|cfg_done) | local_launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_done_q  <= '0;
      resp_error_q <= '0;
    end else begin
      resp_done_q  <= cfg_done;
      resp_error_q <= cfg_error & cfg_done;
    end
  end

  logic response_clk;

  pbr_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_any),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_rdata_q <= response_rdata;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  // A DPID_ROUTE write waits for all four slices. A register reset during an
  // access lets it finish in the partitions but drops its done.
  logic [TARGETS-1:0] wait_q;
  logic [TARGETS-1:0] answered;
  logic               complete;
  logic               answer_error;
  logic               error_q;
  logic               discard_q;
  logic               result_pending_q;
  logic               done_q;

  assign answered     = {local_done_q, resp_done_q};
  assign complete     = busy_q & ~(|(wait_q & ~answered));
  assign answer_error = |(wait_q[PARTITIONS-1:0] & resp_error_q);

  always_ff @(posedge clk) begin
    if (launch) begin
      wait_q <= cap_target_q;
    end else begin
      wait_q <= wait_q & ~answered;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      error_q <= 1'b0;
    end else if (busy_q) begin
      error_q <= error_q | answer_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q           <= 1'b0;
      discard_q        <= 1'b0;
      result_pending_q <= 1'b0;
      done_q           <= 1'b0;
    end else begin
      busy_q           <= launch | (busy_q & ~complete);
      discard_q        <= busy_q & ~complete & (discard_q | ~register_rst_n);
      result_pending_q <= register_rst_n & ((complete & ~discard_q) | (result_pending_q & ~first_half));
      done_q           <= result_pending_q;
    end
  end

  // The pending flag clears at the end of a first clk cycle, so the done,
  // one cycle behind it, is high across exactly one reg_clk edge.
  assign done       = done_q;
  assign done_rdata = resp_rdata_q;
  assign done_error = error_q;

endmodule
