// ============================================================================
// pbr_xcheck_tb.sv : no unknown on control outputs after reset
// ============================================================================

module pbr_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbr_pkg::*;

  localparam int RESET_CYCLES = 16;
  // The spec allows 270 clk cycles from rst_n to host_ready
  localparam int SWEEP_LIMIT  = 400;
  localparam int AFTER_SWEEP  = 300;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Every input is held low apart from the resets, so no valid is offered.
  logic                                 clk = 1'b0;
  logic                                 reg_clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 reg_rst_n = 1'b0;

  logic [HOST_PORTS-1:0]                host_ready;
  logic [HOST_PORTS-1:0]                dec_valid;
  logic [EGRESS_PORTS-1:0]              cpl_ready;
  logic                                 axil_awready;
  logic                                 axil_wready;
  logic                                 axil_bvalid;
  logic                                 axil_arready;
  logic                                 axil_rvalid;

  pbr_top dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .host_valid   ('0),
    .host_addr    ('0),
    .host_opcode  ('0),
    .host_tag     ('0),
    .host_ready   (host_ready),
    .dec_valid    (dec_valid),
    .dec_egress   (),
    .dec_dpid     (),
    .dec_ld       (),
    .dec_binding  (),
    .dec_tag      (),
    .dec_opcode   (),
    .dec_status   (),
    .dec_ready    ('0),
    .cpl_valid    ('0),
    .cpl_host     ('0),
    .cpl_binding  ('0),
    .cpl_ready    (cpl_ready),
    .axil_awvalid ('0),
    .axil_awready (axil_awready),
    .axil_awaddr  ('0),
    .axil_wvalid  ('0),
    .axil_wready  (axil_wready),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  ('0),
    .axil_bresp   (),
    .axil_arvalid ('0),
    .axil_arready (axil_arready),
    .axil_araddr  ('0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  ('0),
    .axil_rdata   (),
    .axil_rresp   (),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // 1 GHz clk and reg_clk at half that rate, with rising edges aligned. Both
  // change in one step, so neither domain sees the other's new values early.
  initial begin
    forever begin
      #0.5ns;
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #0.5ns;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Outputs are sampled at the falling edge of clk, half a cycle after they
  // change.
  int cycle = 0;
  int errors = 0;
  int swept_at = -1;

  task automatic check(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("XCHECK unknown %s = %h at cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    while (swept_at < 0 || cycle < swept_at + AFTER_SWEEP) begin
      @(negedge clk);
      cycle++;
      check("host_ready", 64'(host_ready));
      check("dec_valid", 64'(dec_valid));
      check("cpl_ready", 64'(cpl_ready));
      check("axil_awready", 64'(axil_awready));
      check("axil_wready", 64'(axil_wready));
      check("axil_bvalid", 64'(axil_bvalid));
      check("axil_arready", 64'(axil_arready));
      check("axil_rvalid", 64'(axil_rvalid));
      if (swept_at < 0 && host_ready === '1) begin
        swept_at = cycle;
      end
      if (swept_at < 0 && cycle >= SWEEP_LIMIT) begin
        $display("XCHECK FAIL host_ready not high %0d cycles after reset", cycle);
        $finish;
      end
    end

    if (errors == 0) begin
      $display("XCHECK PASS %0d cycles checked, sweep ended at cycle %0d", cycle, swept_at);
    end else begin
      $display("XCHECK FAIL %0d unknown samples in %0d cycles, sweep ended at cycle %0d", errors, cycle, swept_at);
    end
    $finish;
  end

endmodule
