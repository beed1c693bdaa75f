// ============================================================================
// pbr_regfile_2p.sv : two-port 64x64 register file macro wrapper
// ============================================================================

// Both ports run on one clock. A read of the row written in the same cycle
// returns undefined data, so users forward the written value themselves.
module pbr_regfile_2p (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
