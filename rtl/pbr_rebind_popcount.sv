// ============================================================================
// pbr_rebind_popcount.sv : balanced adder tree bit count
// ============================================================================

module pbr_rebind_popcount #(
  parameter int WIDTH      = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // Heap order: node i adds nodes 2i+1 and 2i+2, leaves start at LEAVES-1
  logic [COUNT_BITS-1:0] node [2*LEAVES-1];

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      node[LEAVES-1+i] = (i < WIDTH) ? COUNT_BITS'(bits[i]) : '0;
    end
    for (int i = LEAVES - 2; i >= 0; i--) begin
      node[i] = node[2*i+1] + node[2*i+2];
    end
  end

  assign count = node[0];

endmodule
