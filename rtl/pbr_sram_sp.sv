// ============================================================================
// pbr_sram_sp.sv : single-port SRAM macro wrapper
// ============================================================================

// Read data is valid in the cycle after a read, and undefined after a write
// or an idle cycle.
module pbr_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  // Macro by shape
  if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 256 && BITS == 34) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end

endmodule
