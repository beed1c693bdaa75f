// ============================================================================
// pbr_secded_encode.sv : SEC-DED check bits for a binding entry
// ============================================================================

module pbr_secded_encode
  import pbr_pkg::*;
(
  input  logic [ENTRY_BITS-1:0]    entry,
  output logic [CODEWORD_BITS-1:0] codeword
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

  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int c = 0; c < 6; c++) begin
      for (int i = 0; i < ENTRY_BITS; i++) begin
        if (((data_position(i) >> c) & 1) == 1) begin
          check[c] = check[c] ^ entry[i];
        end
      end
    end
  end

  assign codeword = {^{check, entry}, check, entry};

endmodule
