// ============================================================================
// pbr_slice_residue.sv : address residues modulo 3 for interleave ways
// ============================================================================

// Residue k of the output is addr[51:8+k] mod 3 in binary (0 to 2), for the
// shifts that 3, 6 and 12 ways need at every granularity.
module pbr_slice_residue
  import pbr_pkg::*;
(
  input  logic [ADDR_BITS-1:8] addr,
  output logic [9:0][1:0]      residue
);

  // --------------------------------------------------------------------------
  // One-hot residue arithmetic
  // --------------------------------------------------------------------------
  // Bit r of a one-hot residue is set for the value r. An add is three AO222
  // terms, so the tree stays shallow.
  function automatic logic [2:0] residue_add(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] sum;
    sum[0] = (left[0] & right[0]) | (left[1] & right[2]) | (left[2] & right[1]);
    sum[1] = (left[0] & right[1]) | (left[1] & right[0]) | (left[2] & right[2]);
    sum[2] = (left[0] & right[2]) | (left[2] & right[0]) | (left[1] & right[1]);
    return sum;
  endfunction

  function automatic logic [2:0] residue_double(input logic [2:0] value);
    return {value[1], value[2], value[0]};
  endfunction

  // Every bit pair weighs 4^j, which is 1 mod 3, so the pair residues add up
  function automatic logic [2:0] residue_of(input logic [63:0] value);
    logic [31:0][2:0] node;
    for (int pair = 0; pair < 32; pair++) begin
      node[pair] = {value[2*pair+1] & !value[2*pair],
                    value[2*pair] & !value[2*pair+1],
                    !(value[2*pair+1] ^ value[2*pair])};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        node[index] = residue_add(node[2*index], node[2*index+1]);
      end
    end
    return node[0];
  endfunction

  // --------------------------------------------------------------------------
  // Upper part and the ten suffixes
  // --------------------------------------------------------------------------
  logic [2:0]       upper;
  logic [9:0][2:0]  lower;
  logic [9:0][2:0]  total;

  assign upper = residue_of(64'(addr[ADDR_BITS-1:18]));

  for (genvar k = 0; k < 10; k++) begin : g_suffix
    assign lower[k] = residue_of(64'(addr[17:8+k]));

    // addr[51:8+k] = addr[51:18] * 2^(10-k) + addr[17:8+k]
    if (k % 2 == 0) begin : g_even
      assign total[k] = residue_add(upper, lower[k]);
    end else begin : g_odd
      assign total[k] = residue_add(residue_double(upper), lower[k]);
    end

    assign residue[k] = {total[k][2], total[k][1]};
  end

endmodule
