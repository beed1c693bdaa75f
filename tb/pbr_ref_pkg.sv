// ============================================================================
// pbr_ref_pkg.sv : reference lookup functions for the testbench
// ============================================================================

package pbr_ref_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID                = 16'h0000;
  localparam logic [15:0] ADDR_CORE_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_DEC_ERROR         = 16'h0040;
  localparam logic [15:0] ADDR_OUTSTANDING_LIMIT = 16'h0044;
  localparam logic [15:0] ADDR_DROPPED           = 16'h0048;
  localparam logic [15:0] ADDR_REBIND_CTRL       = 16'h004C;
  localparam logic [15:0] ADDR_BATCH_COUNT       = 16'h0050;
  localparam logic [15:0] ADDR_REBIND_STATUS     = 16'h0054;
  localparam logic [15:0] ADDR_OUTSTANDING_LO    = 16'h0058;
  localparam logic [15:0] ADDR_OUTSTANDING_HI    = 16'h005C;
  localparam logic [15:0] ADDR_ECC_COUNT         = 16'h0060;
  localparam logic [15:0] ADDR_ECC_INJECT        = 16'h0070;

  localparam logic [31:0] ID_VALUE = 32'h5042_5201;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_NO_HIT  = 2'd1;
  localparam logic [1:0] STATUS_UNBOUND = 2'd2;
  localparam logic [1:0] STATUS_ECC     = 2'd3;

  function automatic logic [15:0] dec_address(int port, int decoder, int field);
    return 16'(16'h1000 + 16'h200 * port + 16'h10 * decoder + 4 * field);
  endfunction

  function automatic logic [15:0] interleave_address(int port, int row);
    return 16'(16'h2000 + 16'h200 * port + 4 * row);
  endfunction

  function automatic logic [15:0] route_address(int word);
    return 16'(16'h4000 + 4 * word);
  endfunction

  function automatic logic [15:0] stage_address(int record, int field);
    return 16'(16'h8000 + 8 * record + 4 * field);
  endfunction

  // Core-side register addresses (every mapped address outside the register domain)
  function automatic bit is_core_register(logic [15:0] address, int decoders);
    if (address[1:0] != 2'b00) return 0;
    if (address >= 16'h0040 && address <= 16'h0070) return 1;
    if (address >= 16'h1000 && address < 16'h2000) return (int'(address[8:4]) < decoders && address[3:2] != 2'b11);
    if (address >= 16'h2000 && address < 16'h3000) return (int'(address[8:2]) < 4 * decoders);
    if (address >= 16'h4000 && address < 16'h4800) return 1;
    if (address >= 16'h8000 && address < 16'h8800) return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // SEC-DED code of the binding entry
  // --------------------------------------------------------------------------

  // Hamming position of data bit i: the (i+1)-th position that is not a power of two
  function automatic int data_position(int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return position;
  endfunction

  // Data bits covered by each check bit, worked out once at elaboration
  function automatic logic [26:0] check_mask(int check);
    logic [26:0] mask;
    for (int i = 0; i < 27; i++) mask[i] = 1'((data_position(i) >> check) & 1);
    return mask;
  endfunction

  localparam logic [26:0] CHECK_MASK_0 = check_mask(0);
  localparam logic [26:0] CHECK_MASK_1 = check_mask(1);
  localparam logic [26:0] CHECK_MASK_2 = check_mask(2);
  localparam logic [26:0] CHECK_MASK_3 = check_mask(3);
  localparam logic [26:0] CHECK_MASK_4 = check_mask(4);
  localparam logic [26:0] CHECK_MASK_5 = check_mask(5);

  function automatic logic [5:0] check_bits(logic [26:0] data);
    return {^(data & CHECK_MASK_5), ^(data & CHECK_MASK_4), ^(data & CHECK_MASK_3),
            ^(data & CHECK_MASK_2), ^(data & CHECK_MASK_1), ^(data & CHECK_MASK_0)};
  endfunction

  function automatic logic [33:0] secded_encode(logic [26:0] data);
    logic [5:0] check;
    check = check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // A syndrome that names no position of the code word counts as a multiple error
  function automatic void secded_decode(input logic [33:0] codeword, output logic [26:0] data,
                                        output bit corrected, output bit uncorrectable);
    logic [5:0] syndrome;
    bit         parity_error;
    logic [26:0] flip;
    syndrome = check_bits(codeword[26:0]) ^ codeword[32:27];
    parity_error = ^codeword;
    flip = '0;
    if (syndrome != 6'd0) begin
      flip = {CHECK_MASK_5 ^ {27{~syndrome[5]}}} & {CHECK_MASK_4 ^ {27{~syndrome[4]}}} &
             {CHECK_MASK_3 ^ {27{~syndrome[3]}}} & {CHECK_MASK_2 ^ {27{~syndrome[2]}}} &
             {CHECK_MASK_1 ^ {27{~syndrome[1]}}} & {CHECK_MASK_0 ^ {27{~syndrome[0]}}};
    end
    data = codeword[26:0];
    corrected = 0;
    uncorrectable = 0;
    if (parity_error) begin
      if (syndrome > 6'd33) begin
        uncorrectable = 1;
      end else begin
        corrected = 1;
        data = data ^ flip;
      end
    end else if (syndrome != 6'd0) begin
      uncorrectable = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Interleave way
  // --------------------------------------------------------------------------
  function automatic int way_count(logic [3:0] mode);
    case (mode)
      4'd1:    return 2;
      4'd2:    return 4;
      4'd3:    return 8;
      4'd4:    return 16;
      4'd8:    return 3;
      4'd9:    return 6;
      4'd10:   return 12;
      default: return 1;
    endcase
  endfunction

  function automatic int interleave_way(logic [51:0] address, logic [3:0] mode, logic [2:0] granularity);
    int               shift;
    longint unsigned  upper;
    shift = 8 + int'(granularity);
    upper = 64'(address) >> shift;
    case (mode)
      4'd1:    return int'(upper & 1);
      4'd2:    return int'(upper & 3);
      4'd3:    return int'(upper & 7);
      4'd4:    return int'(upper & 15);
      4'd8:    return int'(upper % 3);
      4'd9:    return int'(2 * ((upper >> 1) % 3) + (upper & 1));
      4'd10:   return int'(4 * ((upper >> 2) % 3) + (upper & 3));
      default: return 0;
    endcase
  endfunction

endpackage
