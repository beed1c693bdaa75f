// ============================================================================
// pbr_rebind_merge.sv : completion row selection and merge for one slice
// ============================================================================

module pbr_rebind_merge
  import pbr_pkg::*;
#(
  parameter int SLICE = 0,
  parameter int DEPTH = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Queue slots
  input  logic [DEPTH*EGRESS_PORTS-1:0]              slot_accepted,
  input  logic [DEPTH*EGRESS_PORTS*3-1:0]            slot_host,
  input  logic [DEPTH*EGRESS_PORTS*BINDING_BITS-1:0] slot_binding,
  input  logic [DEPTH*EGRESS_PORTS-1:0]              slot_dropped,
  output logic [DEPTH*EGRESS_PORTS-1:0]              slot_remove,

  // Drain poll of a row of this slice
  input  logic                                  poll_want,
  input  logic [5:0]                            poll_row,
  output logic                                  poll_taken,

  // Counter update, stage A
  output logic                                  update_valid,
  output logic                                  update_poll,
  output logic [5:0]                            update_row,
  output logic [8*6-1:0]                        update_add,

  // Reports that the counter write of stage B adds, all of one host port
  output logic                                  done_valid,
  output logic                                  done_host,
  output logic [4:0]                            done_count
);

  localparam int STREAMS = EGRESS_PORTS;
  localparam int SLOTS   = DEPTH * EGRESS_PORTS;
  localparam int SUB     = $clog2(DEPTH);

  logic [SLOTS-1:0] mine;
  logic [5:0]       slot_row [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      mine[i]     = slot_accepted[i] & (slot_host[3*i+1 +: 2] == 2'(SLICE));
      slot_row[i] = {slot_host[3*i], slot_binding[BINDING_BITS*i+3 +: 5]};
    end
  end

  // --------------------------------------------------------------------------
  // C2 registers and the row match
  // --------------------------------------------------------------------------
  // At most one report of a stream is merged in a cycle, the lowest matching
  // slot, so that C3 counts one bit a stream for each byte.
  logic             c2_valid;
  logic             c2_poll;
  logic [5:0]       c2_row;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] merged;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = mine[i] & c2_valid & (slot_row[i] == c2_row);
    end
    for (int e = 0; e < STREAMS; e++) begin
      logic seen;
      seen = 1'b0;
      for (int d = 0; d < DEPTH; d++) begin
        merged[DEPTH*e+d] = match[DEPTH*e+d] & ~seen;
        seen              = seen | match[DEPTH*e+d];
      end
    end
  end

  // --------------------------------------------------------------------------
  // C1: round robin pick of one queued report
  // --------------------------------------------------------------------------
  // Streams take turns, and so do the slots of a stream. A stream with at
  // most one free slot goes before the others, since its cpl_ready falls
  // unless a slot leaves, and the reports behind it wait for every slice.
  // The pick does not wait for the C2 match, and a picked report that C2
  // merges in the same cycle is counted by C2 only.
  logic [STREAMS-1:0] wants;
  logic [STREAMS-1:0] pressed;
  logic [DEPTH-1:0]   sub_above [STREAMS];
  logic [DEPTH-1:0]   sub_pick  [STREAMS];
  logic [STREAMS-1:0] above;
  logic [STREAMS-1:0] turn;
  logic [STREAMS-1:0] winner;
  logic               any;

  // Slot of each stream
  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      logic [DEPTH-1:0] here;
      logic [DEPTH-1:0] here_masked;
      logic             seen;
      logic             seen_masked;
      here        = mine[DEPTH*e +: DEPTH];
      here_masked = here & sub_above[e];
      wants[e]    = |here;
      seen        = 1'b0;
      seen_masked = 1'b0;
      for (int d = 0; d < DEPTH; d++) begin
        sub_pick[e][d] = (|here_masked) ? (here_masked[d] & ~seen_masked) : (here[d] & ~seen);
        seen           = seen | here[d];
        seen_masked    = seen_masked | here_masked[d];
      end
    end
  end

  // Pressed streams
  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      logic [DEPTH-1:0] free;
      logic             seen;
      free       = ~slot_accepted[DEPTH*e +: DEPTH];
      seen       = 1'b0;
      pressed[e] = 1'b1;
      for (int d = 0; d < DEPTH; d++) begin
        pressed[e] = pressed[e] & ~(seen & free[d]);
        seen       = seen | free[d];
      end
    end
  end

  // The pressed streams and all streams are arbitrated side by side, and the
  // pressed result is chosen last, so that the class test does not delay the
  // prefix.
  logic [STREAMS-1:0] class_bits   [2];
  logic [STREAMS-1:0] class_winner [2];
  logic [STREAMS-1:0] class_turn   [2];
  logic               class_any    [2];

  always_comb begin
    class_bits[0] = wants;
    class_bits[1] = wants & pressed;
    for (int c = 0; c < 2; c++) begin
      logic [STREAMS-1:0] masked;
      logic [STREAMS-1:0] prefix;
      logic [STREAMS-1:0] masked_prefix;
      masked        = class_bits[c] & above;
      prefix        = class_bits[c];
      masked_prefix = masked;
      for (int level = 0; level < 4; level++) begin
        prefix        = prefix | (prefix << (1 << level));
        masked_prefix = masked_prefix | (masked_prefix << (1 << level));
      end
      class_any[c]    = prefix[STREAMS-1];
      class_winner[c] = masked_prefix[STREAMS-1] ? (masked & ~(masked_prefix << 1)) : (class_bits[c] & ~(prefix << 1));
      class_turn[c]   = masked_prefix[STREAMS-1] ? (masked_prefix << 1) : (prefix << 1);
    end
    any    = class_any[0];
    winner = class_any[1] ? class_winner[1] : class_winner[0];
    turn   = class_any[1] ? class_turn[1] : class_turn[0];
  end

  // A poll takes an idle C1 slot, or any slot after 16 cycles. A pick is
  // held back only by a forced poll, which keeps any off the pick path.
  logic [4:0] patience;
  logic       forced;
  logic       take;

  assign forced     = poll_want & patience[4];
  assign take       = (poll_want & ~any) | forced;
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
      above <= '0;
      for (int e = 0; e < STREAMS; e++) sub_above[e] <= '0;
    end else if (any & ~forced) begin
      above <= turn;
      for (int e = 0; e < STREAMS; e++) begin
        if (winner[e]) begin
          for (int d = 0; d < DEPTH; d++) begin
            logic past;
            past = 1'b0;
            for (int k = 0; k < d; k++) past = past | sub_pick[e][k];
            sub_above[e][d] <= past;
          end
        end
      end
    end
  end

  logic [SLOTS-1:0] pick;

  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      for (int d = 0; d < DEPTH; d++) begin
        pick[DEPTH*e+d] = winner[e] & sub_pick[e][d] & ~forced;
      end
    end
  end

  assign slot_remove = merged | pick;

  // Row and stream of the pick
  logic [5:0]     stream_row [STREAMS];
  logic [SUB-1:0] stream_sub [STREAMS];
  logic [5:0]     pick_row;
  logic [3:0]     pick_stream;
  logic [SUB-1:0] pick_sub;

  always_comb begin
    pick_row    = '0;
    pick_stream = '0;
    pick_sub    = '0;
    for (int e = 0; e < STREAMS; e++) begin
      stream_row[e]   = '0;
      stream_sub[e]   = '0;
      for (int d = 0; d < DEPTH; d++) begin
        stream_row[e]   = stream_row[e] | ({6{sub_pick[e][d]}} & slot_row[DEPTH*e+d]);
        stream_sub[e]   = stream_sub[e] | ({SUB{sub_pick[e][d]}} & SUB'(d));
      end
      pick_row    = pick_row | ({6{winner[e]}} & stream_row[e]);
      pick_stream = pick_stream | ({4{winner[e]}} & 4'(e));
      pick_sub    = pick_sub | ({SUB{winner[e]}} & stream_sub[e]);
    end
  end

  logic                     c2_pick;
  logic [3:0]               c2_stream;
  logic [SUB-1:0]           c2_sub;
  logic [$clog2(SLOTS)-1:0] c2_slot;

  // The slot number is formed in C2, since DEPTH need not be a power of two
  assign c2_slot = $clog2(SLOTS)'(DEPTH * c2_stream + c2_sub);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_pick  <= 1'b0;
    end else begin
      c2_valid <= any | take;
      c2_pick  <= any & ~forced;
    end
  end

  always_ff @(posedge clk) begin
    c2_poll   <= take;
    c2_row    <= take ? poll_row : pick_row;
    c2_stream <= pick_stream;
    c2_sub    <= pick_sub;
  end

  // --------------------------------------------------------------------------
  // C3: count the merged reports of each byte
  // --------------------------------------------------------------------------
  // A freed slot keeps its binding for one more cycle, because the skid
  // register refills it at the edge after its first free cycle at the
  // earliest. So the picked report's byte is read in C2 and a merged report's
  // byte in C3, each with its verdict. In C2, c3_match still holds the slots
  // merged in the pick cycle.
  logic             c3_valid;
  logic             c3_poll;
  logic             c3_pick;
  logic [5:0]       c3_row;
  logic [2:0]       c3_byte;
  logic [SLOTS-1:0] c3_match;
  logic [STREAMS-1:0] byte_match [8];
  logic [4:0]       byte_count [8];
  logic             pick_live;
  logic [7:0]       pick_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_pick  <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c3_pick  <= c2_pick & ~c3_match[c2_slot] & ~slot_dropped[c2_slot];
    end
  end

  always_ff @(posedge clk) begin
    c3_poll  <= c2_poll;
    c3_row   <= c2_row;
    c3_byte  <= slot_binding[BINDING_BITS*c2_slot +: 3];
    c3_match <= merged;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int e = 0; e < STREAMS; e++) begin
        byte_match[k][e] = 1'b0;
        for (int d = 0; d < DEPTH; d++) begin
          byte_match[k][e] = byte_match[k][e] | (c3_match[DEPTH*e+d] & ~slot_dropped[DEPTH*e+d]
                                                 & (slot_binding[BINDING_BITS*(DEPTH*e+d) +: 3] == 3'(k)));
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_byte
    pbr_rebind_popcount #(
      .WIDTH(STREAMS)
    ) u_count (
      .bits (byte_match[k]),
      .count(byte_count[k])
    );
  end

  assign pick_live = c3_pick;

  // Reports counted in this row's write: one merged report at most from each
  // stream, and the pick
  logic [STREAMS-1:0] stream_merged;
  logic [4:0]         merged_count;

  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      stream_merged[e] = 1'b0;
      for (int k = 0; k < 8; k++) stream_merged[e] = stream_merged[e] | byte_match[k][e];
    end
  end

  pbr_rebind_popcount #(
    .WIDTH(STREAMS)
  ) u_merged (
    .bits (stream_merged),
    .count(merged_count)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pick_add[k] = pick_live & (c3_byte == 3'(k));
    end
  end

  // --------------------------------------------------------------------------
  // C4: add the pick, counter stage A
  // --------------------------------------------------------------------------
  logic       c4_valid;
  logic       c4_poll;
  logic [5:0] c4_row;
  logic [4:0] c4_count [8];
  logic [7:0] c4_pick;
  logic [4:0] c4_done;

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
    c4_pick <= pick_add;
    c4_done <= merged_count + {4'd0, pick_live};
    for (int k = 0; k < 8; k++) begin
      c4_count[k] <= byte_count[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      update_add[6*k +: 6] = {1'b0, c4_count[k]} + {5'd0, c4_pick[k]};
    end
  end

  assign update_valid = c4_valid;
  assign update_poll  = c4_poll;
  assign update_row   = c4_row;

  // The count follows the update into stage B, so that it is given in the
  // cycle whose edge writes the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_host  <= c4_row[5];
    done_count <= c4_done;
  end

endmodule
