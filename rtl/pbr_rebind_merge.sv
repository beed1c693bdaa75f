// ============================================================================
// pbr_rebind_merge.sv : completion row selection and merge for one slice
// ============================================================================

module pbr_rebind_merge
  import pbr_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Queue slots
  input  logic [2*EGRESS_PORTS-1:0]             slot_accepted,
  input  logic [2*EGRESS_PORTS*3-1:0]           slot_host,
  input  logic [2*EGRESS_PORTS*BINDING_BITS-1:0] slot_binding,
  output logic [2*EGRESS_PORTS-1:0]             slot_remove,

  // Drain poll of a row of this slice
  input  logic                                  poll_want,
  input  logic [5:0]                            poll_row,
  output logic                                  poll_taken,

  // Counter update, stage A
  output logic                                  update_valid,
  output logic                                  update_poll,
  output logic [5:0]                            update_row,
  output logic [8*6-1:0]                        update_add
);

  localparam int SLOTS = 2 * EGRESS_PORTS;

  logic [SLOTS-1:0] mine;
  logic [5:0]       slot_row [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      mine[i]     = slot_accepted[i] & (slot_host[3*i+1 +: 2] == 2'(SLICE));
      slot_row[i] = {slot_host[3*i], slot_binding[BINDING_BITS*i+3 +: 5]};
    end
  end

  // --------------------------------------------------------------------------
  // C2 registers and the row match, shared with C1
  // --------------------------------------------------------------------------
  logic             c2_valid;
  logic             c2_poll;
  logic [5:0]       c2_row;
  logic [SLOTS-1:0] in_c2;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      in_c2[i] = c2_valid & (slot_row[i] == c2_row);
    end
  end

  assign slot_remove = mine & in_c2;

  // --------------------------------------------------------------------------
  // C1: first queued report whose row C2 is not taking
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] earlier;
  logic [SLOTS-1:0] first;
  logic [5:0]       first_row;
  logic             any;

  assign eligible = mine & ~in_c2;
  assign any      = |eligible;

  // Prefix OR in five levels
  logic [SLOTS-1:0] prefix [6];

  always_comb begin
    prefix[0] = eligible;
    for (int level = 0; level < 5; level++) begin
      prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
    end
    earlier = prefix[5] << 1;
    first   = eligible & ~earlier;
  end

  always_comb begin
    first_row = '0;
    for (int i = 0; i < SLOTS; i++) begin
      first_row = first_row | ({6{first[i]}} & slot_row[i]);
    end
  end

  // A poll takes an idle C1 slot, or any slot after 16 cycles
  logic [4:0] patience;
  logic       take;

  assign take       = poll_want & (~any | patience[4]);
  assign poll_taken = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patience <= '0;
    end else if (!poll_want | take) begin
      patience <= '0;
    end else begin
      patience <= patience + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= any | take;
    end
  end

  always_ff @(posedge clk) begin
    c2_poll <= take;
    c2_row  <= take ? poll_row : first_row;
  end

  // --------------------------------------------------------------------------
  // C3: count the merged reports of each byte in two halves
  // --------------------------------------------------------------------------
  // The freed slots keep their binding until the end of C3, because ready
  // rises one cycle after the removal at the earliest.
  localparam int HALF = SLOTS / 2;

  logic             c3_valid;
  logic             c3_poll;
  logic [5:0]       c3_row;
  logic [SLOTS-1:0] c3_match;
  logic [SLOTS-1:0] byte_match [8];
  logic [4:0]       half_count [8][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_poll  <= c2_poll;
    c3_row   <= c2_row;
    c3_match <= slot_remove;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < SLOTS; i++) begin
        byte_match[k][i] = c3_match[i] & (slot_binding[BINDING_BITS*i +: 3] == 3'(k));
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_byte
    for (genvar half = 0; half < 2; half++) begin : g_half
      pbr_rebind_popcount #(
        .WIDTH(HALF)
      ) u_count (
        .bits (byte_match[k][HALF*half +: HALF]),
        .count(half_count[k][half])
      );
    end
  end

  // --------------------------------------------------------------------------
  // C4: add the halves, counter stage A
  // --------------------------------------------------------------------------
  logic       c4_valid;
  logic       c4_poll;
  logic [5:0] c4_row;
  logic [4:0] c4_count [8][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    c4_poll <= c3_poll;
    c4_row  <= c3_row;
    for (int k = 0; k < 8; k++) begin
      c4_count[k][0] <= half_count[k][0];
      c4_count[k][1] <= half_count[k][1];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      update_add[6*k +: 6] = {1'b0, c4_count[k][0]} + {1'b0, c4_count[k][1]};
    end
  end

  assign update_valid = c4_valid;
  assign update_poll  = c4_poll;
  assign update_row   = c4_row;

endmodule
