// ============================================================================
// pbr_top_port_reg.sv : two-entry boundary register for one stream
// ============================================================================

// The output entry drives the downstream side directly and the second entry
// catches the transfer that was already under way when the output stalled,
// so that in_ready can come from a register and still allow one transfer
// every cycle.
module pbr_top_port_reg #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             ready_q;

  logic             push;
  logic             pop;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  assign push            = in_valid & ready_q;
  assign pop             = main_valid_q & out_ready;
  assign main_free       = ~main_valid_q | pop;
  assign main_load       = main_free & (skid_valid_q | push);
  assign skid_load       = push & ~main_free;
  assign skid_valid_next = skid_load | (skid_valid_q & ~main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      main_valid_q <= ~main_free | skid_valid_q | push;
      skid_valid_q <= skid_valid_next;
      ready_q      <= enable & ~skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------
  logic main_clk;
  logic skid_clk;

  pbr_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  pbr_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;

endmodule
