// ============================================================================
// fakeram7_64x256.v : simulation model of the kit's fakeram7_64x256 macro
// ============================================================================

// A write stores wd_in as given and leaves rd_out undefined. An idle cycle
// also leaves rd_out undefined.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0] addr_in,
  input              we_in,
  input       [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
