// ============================================================================
// pbr_top_reset.sv : reset distribution and core ready
// ============================================================================

module pbr_top_reset
  import pbr_pkg::*;
(
  input  logic              clk,
  input  logic              reg_clk,
  input  logic              rst_n,
  input  logic              reg_rst_n,

  input  logic [SLICES-1:0] slice_init_done,
  input  logic              rebind_init_done,

  output logic [SLICES-1:0] slice_rst_n,
  output logic              rebind_rst_n,
  output logic              host_rst_n,
  output logic              decision_rst_n,
  output logic              completion_rst_n,
  output logic              router_rst_n,
  output logic              register_rst_n,
  output logic              core_ready,
  output logic              core_open
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  // The pin flop takes rst_n straight from the clock unit. The port
  // registers take it from the pin flop, one edge ahead of the partitions and
  // the router, so no port is ready in the cycle in which the logic behind
  // it enters reset. Every partition copy is one stage below the pin flop, so
  // all partitions leave reset on the same edge. The controller registers its
  // reset once more inside, so its copy is taken beside the pin flop.
  logic              rst_pin_q;
  logic [SLICES-1:0] slice_rst_q;
  logic              rebind_rst_q;
  logic              router_rst_q;

  always_ff @(posedge clk) begin
    rst_pin_q    <= rst_n;
    slice_rst_q  <= {SLICES{rst_pin_q}};
    rebind_rst_q <= rst_n;
    router_rst_q <= rst_pin_q;
  end

  assign slice_rst_n      = slice_rst_q;
  assign rebind_rst_n     = rebind_rst_q;
  assign host_rst_n       = rst_pin_q;
  assign decision_rst_n   = rst_pin_q;
  assign completion_rst_n = rst_pin_q;
  assign router_rst_n     = router_rst_q;

  // --------------------------------------------------------------------------
  // Register domain reset
  // --------------------------------------------------------------------------
  // The register domain is small and runs at half rate, so the pin flop
  // resets it directly.
  logic reg_rst_pin_q;

  always_ff @(posedge reg_clk) begin
    reg_rst_pin_q <= reg_rst_n;
  end

  assign register_rst_n = reg_rst_pin_q;

  // --------------------------------------------------------------------------
  // Core ready
  // --------------------------------------------------------------------------
  // A partition drops init_done a few cycles after its reset, so a high
  // init_done seen right after the top's own reset can be stale. Ready
  // therefore waits until init_done has been seen low once and is high again.
  // Ready also falls on the edge at which the port registers enter reset.
  // After a one-cycle pulse the port registers leave reset one edge before
  // the router copy lets ready fall, and would be ready for that cycle.
  logic [SLICES:0] init_q;
  logic            init_all;
  logic            init_low_seen_q;
  logic            core_ready_q;

  always_ff @(posedge clk) begin
    init_q <= {rebind_init_done, slice_init_done};
  end

  assign init_all = &init_q;

  always_ff @(posedge clk) begin
    if (!rst_pin_q || !router_rst_q) begin
      init_low_seen_q <= 1'b0;
      core_ready_q    <= 1'b0;
    end else begin
      init_low_seen_q <= init_low_seen_q | ~init_all;
      core_ready_q    <= init_low_seen_q & init_all;
    end
  end

  assign core_ready = core_ready_q;

  // --------------------------------------------------------------------------
  // Core open, for the AXI4-Lite ready outputs
  // --------------------------------------------------------------------------
  // The AXI4-Lite port raises its ready outputs one reg_clk cycle after it
  // chooses a transaction, and a core reset can begin in between. This copy
  // of core ready falls on the same edge and gates those outputs, so no
  // core-side address is taken once the core is in reset. It rises one edge
  // later than core ready and drives only the port.
  logic core_open_q;

  always_ff @(posedge clk) begin
    core_open_q <= core_ready_q & rst_pin_q;
  end

  assign core_open = core_open_q;

endmodule
