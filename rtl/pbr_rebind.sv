// ============================================================================
// pbr_rebind.sv : rebind controller with issue and completion counters
// ============================================================================

module pbr_rebind
  import pbr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // Issue events from the slices, north edge
  input  logic [SLICES-1:0]             iss_valid,
  input  logic [SLICES-1:0]             iss_port,
  input  logic [SLICES*BINDING_BITS-1:0] iss_binding,

  // Completion reports, south edge
  input  logic [EGRESS_PORTS-1:0]       cpl_valid,
  input  logic [EGRESS_PORTS*3-1:0]     cpl_host,
  input  logic [EGRESS_PORTS*BINDING_BITS-1:0] cpl_binding,
  output logic [EGRESS_PORTS-1:0]       cpl_ready,

  // Host port flow control, north edge
  output logic [HOST_PORTS-1:0]         host_stop,

  // Configuration, north edge
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_done,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_error,

  // Rebind bus to the slices, north edge
  output logic [SLICES-1:0]             rb_valid,
  output logic [1:0]                    rb_op,
  output logic                          rb_port,
  output logic [BINDING_BITS-1:0]       rb_binding,
  output logic [CODEWORD_BITS-1:0]      rb_codeword,
  output logic                          commit,
  output logic [SLICES-1:0]             poll_bubble,
  output logic                          init_done
);

  // Queue slots of each completion stream
  localparam int CPL_DEPTH = 6;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // The reset fans out to thousands of flops, so it is registered here and
  // its tree gets a whole cycle. The top takes this copy one stage earlier
  // than the slices' copies, so all partitions still leave reset together.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Counter sweep after reset
  // --------------------------------------------------------------------------
  logic       sweeping;
  logic [5:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63) begin
        sweeping  <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]              iss_valid_q;
  logic [SLICES-1:0]              iss_port_q;
  logic [SLICES*BINDING_BITS-1:0] iss_binding_q;
  logic                           cfg_valid_q;
  logic                           cfg_write_q;
  logic [CFG_ADDR_BITS-1:0]       cfg_addr_q;
  logic [ENTRY_BITS-1:0]          cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      iss_valid_q <= '0;
      cfg_valid_q <= 1'b0;
    end else begin
      iss_valid_q <= iss_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    iss_port_q    <= iss_port;
    iss_binding_q <= iss_binding;
    cfg_write_q   <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[ENTRY_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Configuration decode
  // --------------------------------------------------------------------------
  logic [7:0]  limit;
  logic [8:0]  batch_count;
  logic [14:0] ecc_inject;
  logic [15:0] dropped;
  logic [HOST_PORTS*8-1:0] outstanding;
  logic        busy;
  logic [2:0]  phase;
  logic [15:0] batches;
  logic        batch_end;

  logic is_limit;
  logic is_dropped;
  logic is_ctrl;
  logic is_count;
  logic is_status;
  logic is_low;
  logic is_high;
  logic is_inject;
  logic is_stage;
  logic known;
  logic refused;
  logic stage_write;
  logic stage_read;
  logic start;

  assign is_limit   = cfg_addr_q == 16'h0044;
  assign is_dropped = cfg_addr_q == 16'h0048;
  assign is_ctrl    = cfg_addr_q == 16'h004C;
  assign is_count   = cfg_addr_q == 16'h0050;
  assign is_status  = cfg_addr_q == 16'h0054;
  assign is_low     = cfg_addr_q == 16'h0058;
  assign is_high    = cfg_addr_q == 16'h005C;
  assign is_inject  = cfg_addr_q == 16'h0070;
  assign is_stage   = (cfg_addr_q[15:11] == 5'b10000) & (cfg_addr_q[1:0] == 2'b00);

  assign known   = is_limit | is_dropped | is_ctrl | is_count | is_status
                 | is_low | is_high | is_inject | is_stage;

  // A running batch owns the staging memory, its count and the command
  assign refused = ~known
                 | (busy & is_stage)
                 | (busy & cfg_write_q & (is_ctrl | is_count))
                 | (cfg_write_q & is_ctrl & cfg_wdata_q[0]
                    & ((batch_count == 9'd0) | (batch_count > 9'd256)));

  logic accept_write;

  assign accept_write = cfg_valid_q & cfg_write_q & ~refused;
  assign start        = accept_write & is_ctrl & cfg_wdata_q[0];
  assign stage_write  = accept_write & is_stage & cfg_addr_q[2];
  assign stage_read   = cfg_valid_q & ~cfg_write_q & is_stage & ~refused;

  // --------------------------------------------------------------------------
  // Controller registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      limit       <= 8'd240;
      batch_count <= '0;
      ecc_inject  <= '0;
    end else begin
      if (accept_write & is_limit) begin
        limit <= (cfg_wdata_q[7:0] > 8'd240) ? 8'd240 : cfg_wdata_q[7:0];
      end
      if (accept_write & is_count) begin
        batch_count <= cfg_wdata_q[8:0];
      end
      if (accept_write & is_inject) begin
        ecc_inject <= {cfg_wdata_q[14:8], 1'b0, cfg_wdata_q[6:0]};
      end else if (batch_end) begin
        ecc_inject <= '0;
      end
    end
  end

  // Entry held until the key write stores the record
  logic [ENTRY_BITS-1:0] stage_entry;
  logic                  entry_clk;

  pbr_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (accept_write & is_stage & ~cfg_addr_q[2]),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    stage_entry <= cfg_wdata_q[ENTRY_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Configuration response
  // --------------------------------------------------------------------------
  logic [63:0] stage_rdata;
  logic        stage_pending;
  logic        stage_key;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_limit) begin
      read_value[7:0] = limit;
    end
    if (is_dropped) begin
      read_value[15:0] = dropped;
    end
    if (is_count) begin
      read_value[8:0] = batch_count;
    end
    if (is_status) begin
      read_value = {batches, 12'd0, phase, busy};
    end
    if (is_low) begin
      read_value = outstanding[31:0];
    end
    if (is_high) begin
      read_value = outstanding[63:32];
    end
    if (is_inject) begin
      read_value[14:0] = ecc_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cfg_done      <= 1'b0;
      stage_pending <= 1'b0;
    end else begin
      cfg_done      <= (cfg_valid_q & ~stage_read) | stage_pending;
      stage_pending <= stage_read;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_q) begin
      stage_key <= cfg_addr_q[2];
    end
  end

  logic response_clk;

  pbr_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (cfg_valid_q | stage_pending | ~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!local_rst_n) begin
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else if (stage_pending) begin
      cfg_error <= 1'b0;
      if (stage_key) begin
        cfg_rdata <= {16'd0, stage_rdata[34:27], 5'd0, stage_rdata[37:35]};
      end else begin
        cfg_rdata <= {5'd0, stage_rdata[26:0]};
      end
    end else begin
      cfg_error <= refused;
      cfg_rdata <= (cfg_write_q | refused) ? 32'd0 : read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic [1:0]  poll_slice;
  logic [5:0]  poll_row;
  logic [2:0]  poll_byte;
  logic        poll_issue_want;
  logic        poll_complete_want;
  logic [SLICES-1:0] issue_taken;
  logic [SLICES-1:0] complete_taken;
  logic [SLICES-1:0] issue_done;
  logic [SLICES-1:0] complete_done;
  logic [7:0]  issue_count    [SLICES];
  logic [7:0]  complete_count [SLICES];

  pbr_rebind_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .start              (start),
    .batch_count        (batch_count),
    .ecc_inject         ({ecc_inject[14:8], ecc_inject[6:0]}),
    .busy               (busy),
    .phase              (phase),
    .batches            (batches),
    .batch_end          (batch_end),
    .stage_enable       (stage_write | stage_read),
    .stage_write        (stage_write),
    .stage_addr         (cfg_addr_q[10:3]),
    .stage_wdata        ({26'd0, cfg_wdata_q[2:0], cfg_wdata_q[15:8], stage_entry}),
    .stage_rdata        (stage_rdata),
    .poll_slice         (poll_slice),
    .poll_row           (poll_row),
    .poll_byte          (poll_byte),
    .poll_issue_want    (poll_issue_want),
    .poll_complete_want (poll_complete_want),
    .poll_issue_taken   (|issue_taken),
    .poll_complete_taken(|complete_taken),
    .issue_done         (|issue_done),
    .issue_count        (issue_count[poll_slice]),
    .complete_done      (|complete_done),
    .complete_count     (complete_count[poll_slice]),
    .poll_bubble        (poll_bubble),
    .rb_valid           (rb_valid),
    .rb_op              (rb_op),
    .rb_port            (rb_port),
    .rb_binding         (rb_binding),
    .rb_codeword        (rb_codeword),
    .commit             (commit)
  );

  // --------------------------------------------------------------------------
  // Issue counters, one per slice; a poll takes a slot with no issue event
  // --------------------------------------------------------------------------
  logic [HOST_PORTS-1:0] issue;

  for (genvar s = 0; s < SLICES; s++) begin : g_issue
    logic [BINDING_BITS-1:0] binding;
    logic [7:0]              add;

    assign binding        = iss_binding_q[BINDING_BITS*s +: BINDING_BITS];
    assign issue_taken[s] = poll_issue_want & (poll_slice == 2'(s)) & ~iss_valid_q[s];
    assign issue[2*s]     = iss_valid_q[s] & ~iss_port_q[s];
    assign issue[2*s+1]   = iss_valid_q[s] & iss_port_q[s];

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        add[k] = iss_valid_q[s] & (binding[2:0] == 3'(k));
      end
    end

    pbr_rebind_counter #(
      .ADD_BITS(1)
    ) u_counter (
      .clk         (clk),
      .rst_n       (local_rst_n),
      .scan_en     (scan_en),
      .clear       (sweeping),
      .clear_row   (sweep_row),
      .update_valid(iss_valid_q[s] | issue_taken[s]),
      .update_poll (issue_taken[s]),
      .update_row  (iss_valid_q[s] ? {iss_port_q[s], binding[7:3]} : poll_row),
      .update_byte (poll_byte),
      .update_add  (add),
      .poll_done   (issue_done[s]),
      .poll_count  (issue_count[s])
    );
  end

  // --------------------------------------------------------------------------
  // Completion queues, merge pipelines and counters
  // --------------------------------------------------------------------------
  logic [CPL_DEPTH*EGRESS_PORTS-1:0]              slot_accepted;
  logic [CPL_DEPTH*EGRESS_PORTS*3-1:0]            slot_host;
  logic [CPL_DEPTH*EGRESS_PORTS*BINDING_BITS-1:0] slot_binding;
  logic [CPL_DEPTH*EGRESS_PORTS-1:0]              slot_dropped;
  logic [CPL_DEPTH*EGRESS_PORTS-1:0]              slot_remove [SLICES];
  logic [SLICES-1:0]                               done_valid;
  logic [SLICES-1:0]                               done_host;
  logic [SLICES*5-1:0]                             done_count;

  pbr_rebind_reports #(
    .DEPTH(CPL_DEPTH)
  ) u_reports (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .enable       (~sweeping),
    .cpl_valid    (cpl_valid),
    .cpl_host     (cpl_host),
    .cpl_binding  (cpl_binding),
    .cpl_ready    (cpl_ready),
    .slot_accepted(slot_accepted),
    .slot_host    (slot_host),
    .slot_binding (slot_binding),
    .slot_dropped (slot_dropped),
    .slot_remove  (slot_remove[0] | slot_remove[1] | slot_remove[2] | slot_remove[3]),
    .issue        (issue),
    .done_valid   (done_valid),
    .done_host    (done_host),
    .done_count   (done_count),
    .limit        (limit),
    .dropped_clear(accept_write & is_dropped),
    .dropped      (dropped),
    .outstanding  (outstanding),
    .host_stop    (host_stop)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_complete
    logic        update_valid;
    logic        update_poll;
    logic [5:0]  update_row;
    logic [47:0] update_add;

    pbr_rebind_merge #(
      .SLICE(s),
      .DEPTH(CPL_DEPTH)
    ) u_merge (
      .clk          (clk),
      .rst_n        (local_rst_n),
      .slot_accepted(slot_accepted),
      .slot_host    (slot_host),
      .slot_binding (slot_binding),
      .slot_dropped (slot_dropped),
      .slot_remove  (slot_remove[s]),
      .poll_want    (poll_complete_want & (poll_slice == 2'(s))),
      .poll_row     (poll_row),
      .poll_taken   (complete_taken[s]),
      .update_valid (update_valid),
      .update_poll  (update_poll),
      .update_row   (update_row),
      .update_add   (update_add),
      .done_valid   (done_valid[s]),
      .done_host    (done_host[s]),
      .done_count   (done_count[5*s +: 5])
    );

    pbr_rebind_counter #(
      .ADD_BITS(6)
    ) u_counter (
      .clk         (clk),
      .rst_n       (local_rst_n),
      .scan_en     (scan_en),
      .clear       (sweeping),
      .clear_row   (sweep_row),
      .update_valid(update_valid),
      .update_poll (update_poll),
      .update_row  (update_row),
      .update_byte (poll_byte),
      .update_add  (update_add),
      .poll_done   (complete_done[s]),
      .poll_count  (complete_count[s])
    );
  end

endmodule
