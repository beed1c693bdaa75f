// ============================================================================
// scan_shift_tb.sv : shift random patterns through every scan chain
// ============================================================================

// scan_shift_dut is written for each level by scripts/scan_shift.py. It holds
// scan_en high, ties the functional inputs low and drives every clock port
// from clk.
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1024;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;
  logic [31:0]       lfsr [CHAINS];

  scan_shift_dut dut (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5ns clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus and trace
  // --------------------------------------------------------------------------
  // Each chain gets its own random stream, so crossed chains show. Outputs
  // are sampled and inputs changed at the falling edge. Line N holds the
  // sampled scan_out and the scan_in bit that the next rising edge takes, so
  // a chain of L flops returns the bit of line N on line N + L.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      $display("shift %0d %b %b", cycle, sampled, scan_in);
    end
    $display("shift done");
    $finish;
  end

endmodule
