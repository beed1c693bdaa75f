// ============================================================================
// pbr_slice_way.sv : first decoder hit and its interleave way
// ============================================================================

// The first hit is found with a prefix OR, and every later step is an AND-OR
// with the one-hot hit, because this path ends at the interleave SRAM
// address. Residue k is addr[51:8+k] mod 3.
module pbr_slice_way
  import pbr_pkg::*;
(
  input  logic [DECODERS_PER_PORT-1:0]      hit,
  input  logic [DECODERS_PER_PORT-1:0][3:0] decoder_iw,
  input  logic [DECODERS_PER_PORT-1:0][2:0] decoder_ig,
  input  logic [18:8]                       addr,
  input  logic [9:0][1:0]                   residue,
  output logic                              any_hit,
  output logic [DECODER_BITS-1:0]           decoder,
  output logic [3:0]                        way
);

  localparam int D = DECODERS_PER_PORT;

  // Decoders whose index has bit b set
  function automatic logic [D-1:0] index_mask(input int b);
    logic [D-1:0] mask;
    for (int d = 0; d < D; d++) begin
      mask[d] = ((d >> b) & 1) == 1;
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // First hit
  // --------------------------------------------------------------------------
  logic [D-1:0] hit_so_far;
  logic [D-1:0] first;

  always_comb begin
    hit_so_far = hit;
    for (int level = 0; level < DECODER_BITS; level++) begin
      hit_so_far = hit_so_far | (hit_so_far << (1 << level));
    end
  end

  assign first   = hit & ~(hit_so_far << 1);
  assign any_hit = |hit;

  always_comb begin
    for (int b = 0; b < DECODER_BITS; b++) begin
      decoder[b] = |(first & index_mask(b));
    end
  end

  // --------------------------------------------------------------------------
  // Way sources by IW
  // --------------------------------------------------------------------------
  // Way bit j is either addr[S+j] or a bit of the residue at S, S+1 or S+2.
  logic [D-1:0]      uses_bit0;
  logic [D-1:0]      uses_bit1;
  logic [D-1:0]      uses_bit2;
  logic [D-1:0]      uses_bit3;
  logic [D-1:0]      uses_residue0;
  logic [D-1:0]      uses_residue1;
  logic [D-1:0]      uses_residue2;
  logic [7:0][D-1:0] granularity_is;

  for (genvar d = 0; d < D; d++) begin : g_mode
    assign uses_bit0[d]     = (decoder_iw[d] >= 4'd1 && decoder_iw[d] <= 4'd4) || decoder_iw[d] == 4'd9 || decoder_iw[d] == 4'd10;
    assign uses_bit1[d]     = (decoder_iw[d] >= 4'd2 && decoder_iw[d] <= 4'd4) || decoder_iw[d] == 4'd10;
    assign uses_bit2[d]     = decoder_iw[d] == 4'd3 || decoder_iw[d] == 4'd4;
    assign uses_bit3[d]     = decoder_iw[d] == 4'd4;
    assign uses_residue0[d] = decoder_iw[d] == 4'd8;
    assign uses_residue1[d] = decoder_iw[d] == 4'd9;
    assign uses_residue2[d] = decoder_iw[d] == 4'd10;

    for (genvar g = 0; g < 8; g++) begin : g_granularity
      assign granularity_is[g][d] = decoder_ig[d] == 3'(g);
    end
  end

  // --------------------------------------------------------------------------
  // Selection through the first hit
  // --------------------------------------------------------------------------
  logic       take_bit0;
  logic       take_bit1;
  logic       take_bit2;
  logic       take_bit3;
  logic       take_residue0;
  logic       take_residue1;
  logic       take_residue2;
  logic [7:0] shift;

  assign take_bit0     = |(first & uses_bit0);
  assign take_bit1     = |(first & uses_bit1);
  assign take_bit2     = |(first & uses_bit2);
  assign take_bit3     = |(first & uses_bit3);
  assign take_residue0 = |(first & uses_residue0);
  assign take_residue1 = |(first & uses_residue1);
  assign take_residue2 = |(first & uses_residue2);

  for (genvar g = 0; g < 8; g++) begin : g_shift
    assign shift[g] = |(first & granularity_is[g]);
  end

  // --------------------------------------------------------------------------
  // Address window at S = 8 + IG
  // --------------------------------------------------------------------------
  logic [3:0]      window_bit;
  logic [2:0][1:0] window_residue;

  for (genvar j = 0; j < 4; j++) begin : g_window_bit
    assign window_bit[j] = |(shift & addr[8+j +: 8]);
  end

  for (genvar j = 0; j < 3; j++) begin : g_window_residue
    for (genvar b = 0; b < 2; b++) begin : g_bit
      logic [7:0] column;

      for (genvar g = 0; g < 8; g++) begin : g_column
        assign column[g] = residue[g+j][b];
      end

      assign window_residue[j][b] = |(shift & column);
    end
  end

  // --------------------------------------------------------------------------
  // Way
  // --------------------------------------------------------------------------
  // 3 ways: R(S). 6 ways: 2 R(S+1) + addr[S]. 12 ways: 4 R(S+2) + addr[S+1:S].
  assign way[0] = (take_bit0 & window_bit[0]) | (take_residue0 & window_residue[0][0]);
  assign way[1] = (take_bit1 & window_bit[1]) | (take_residue0 & window_residue[0][1]) | (take_residue1 & window_residue[1][0]);
  assign way[2] = (take_bit2 & window_bit[2]) | (take_residue1 & window_residue[1][1]) | (take_residue2 & window_residue[2][0]);
  assign way[3] = (take_bit3 & window_bit[3]) | (take_residue2 & window_residue[2][1]);

endmodule
