// ============================================================================
// pbr_secded_decode.sv : SEC-DED correction of a binding entry
// ============================================================================

module pbr_secded_decode
  import pbr_pkg::*;
(
  input  logic [CODEWORD_BITS-1:0] codeword,
  output logic [ENTRY_BITS-1:0]    entry,
  output logic                     corrected,
  output logic                     uncorrectable
);

  // Position of data bit i in the Hamming code word (positions 1 to 33)
  function automatic int data_position(input int bit_index);
    int position;
    int seen;
    position = 0;
    seen = -1;
    while (seen < bit_index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        seen = seen + 1;
      end
    end
    return position;
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      syndrome[c] = codeword[ENTRY_BITS + c];
      for (int i = 0; i < ENTRY_BITS; i++) begin
        if (((data_position(i) >> c) & 1) == 1) begin
          syndrome[c] = syndrome[c] ^ codeword[i];
        end
      end
    end
  end

  assign parity_error = ^codeword;

  // Flip the data bit that the syndrome names
  always_comb begin
    for (int i = 0; i < ENTRY_BITS; i++) begin
      entry[i] = codeword[i] ^ (parity_error && (syndrome == 6'(data_position(i))));
    end
  end

  // A syndrome beyond position 33 with odd parity is a multiple error
  assign corrected     = parity_error && (syndrome <= 6'd33);
  assign uncorrectable = (!parity_error && (syndrome != 6'd0)) || (parity_error && (syndrome > 6'd33));

endmodule
