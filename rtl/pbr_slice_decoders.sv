// ============================================================================
// pbr_slice_decoders.sv : HDM range decoders of one host port
// ============================================================================

// Every register has its own clock gate and takes write_data directly. The
// decoders have no reset of their own. The slice holds clear high while it
// sweeps the binding banks after reset, and write_data is zero in that time.
module pbr_slice_decoders
  import pbr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  clear,

  // Register writes and reads
  input  logic [DECODERS_PER_PORT-1:0]          write_base,
  input  logic [DECODERS_PER_PORT-1:0]          write_limit,
  input  logic [DECODERS_PER_PORT-1:0]          write_control,
  input  logic [31:0]                           write_data,
  input  logic [DECODER_BITS-1:0]               read_decoder,
  input  logic [1:0]                            read_register,
  output logic [31:0]                           read_data,

  // Lookup
  input  logic [RANGE_BITS-1:0]                 range,
  output logic [DECODERS_PER_PORT-1:0]          hit,
  output logic [DECODERS_PER_PORT-1:0][3:0]     decoder_iw,
  output logic [DECODERS_PER_PORT-1:0][2:0]     decoder_ig
);

  localparam int D = DECODERS_PER_PORT;

  logic [D-1:0][RANGE_BITS-1:0] base;
  logic [D-1:0][RANGE_BITS-1:0] limit;
  logic [D-1:0]                 enable;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  for (genvar d = 0; d < D; d++) begin : g_decoder
    logic base_clk;
    logic limit_clk;
    logic control_clk;

    pbr_clock_gate u_base_gate (
      .clk        (clk),
      .enable     (write_base[d] | clear),
      .test_enable(scan_en),
      .gated_clk  (base_clk)
    );

    pbr_clock_gate u_limit_gate (
      .clk        (clk),
      .enable     (write_limit[d] | clear),
      .test_enable(scan_en),
      .gated_clk  (limit_clk)
    );

    pbr_clock_gate u_control_gate (
      .clk        (clk),
      .enable     (write_control[d] | clear),
      .test_enable(scan_en),
      .gated_clk  (control_clk)
    );

    logic [RANGE_BITS-1:0] base_value;
    logic [RANGE_BITS-1:0] limit_value;
    logic                  enable_value;
    logic [3:0]            iw_value;
    logic [2:0]            ig_value;

    always_ff @(posedge base_clk) begin
      base_value <= write_data[RANGE_BITS-1:0];
    end

    always_ff @(posedge limit_clk) begin
      limit_value <= write_data[RANGE_BITS-1:0];
    end

    always_ff @(posedge control_clk) begin
      enable_value <= write_data[0];
      iw_value     <= write_data[7:4];
      ig_value     <= write_data[10:8];
    end

    assign base[d]       = base_value;
    assign limit[d]      = limit_value;
    assign enable[d]     = enable_value;
    assign decoder_iw[d] = iw_value;
    assign decoder_ig[d] = ig_value;

    // Range compare
    assign hit[d] = enable[d] && range >= base[d] && range <= limit[d];
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------
  always_comb begin
    case (read_register)
      2'd0:    read_data = 32'(base[read_decoder]);
      2'd1:    read_data = 32'(limit[read_decoder]);
      2'd2:    read_data = {21'd0, decoder_ig[read_decoder], decoder_iw[read_decoder], 3'd0, enable[read_decoder]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
