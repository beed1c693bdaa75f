// ============================================================================
// pbr_rebind_reports.sv : completion queues and outstanding counts
// ============================================================================

module pbr_rebind_reports
  import pbr_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,

  // Completion reports
  input  logic [EGRESS_PORTS-1:0]              cpl_valid,
  input  logic [EGRESS_PORTS*3-1:0]            cpl_host,
  input  logic [EGRESS_PORTS*BINDING_BITS-1:0] cpl_binding,
  output logic [EGRESS_PORTS-1:0]              cpl_ready,

  // Queue slots, DEPTH per stream, to the merge pipelines
  output logic [DEPTH*EGRESS_PORTS-1:0]              slot_accepted,
  output logic [DEPTH*EGRESS_PORTS*3-1:0]            slot_host,
  output logic [DEPTH*EGRESS_PORTS*BINDING_BITS-1:0] slot_binding,
  output logic [DEPTH*EGRESS_PORTS-1:0]              slot_dropped,
  input  logic [DEPTH*EGRESS_PORTS-1:0]              slot_remove,

  // OK decisions of each host port in this cycle
  input  logic [HOST_PORTS-1:0]                issue,

  // Reports added to the completion counters at this edge, from each slice's
  // stage B, all of one host port of the slice
  input  logic [SLICES-1:0]                    done_valid,
  input  logic [SLICES-1:0]                    done_host,
  input  logic [SLICES*5-1:0]                  done_count,

  // Limit, counts and flow control
  input  logic [7:0]                           limit,
  input  logic                                 dropped_clear,
  output logic [15:0]                          dropped,
  output logic [HOST_PORTS*8-1:0]              outstanding,
  output logic [HOST_PORTS-1:0]                host_stop
);

  localparam int STREAMS = EGRESS_PORTS;
  localparam int SLOTS   = DEPTH * EGRESS_PORTS;

  logic [SLOTS-1:0]        full;
  logic [2:0]              host    [SLOTS];
  logic [BINDING_BITS-1:0] binding [SLOTS];

  // --------------------------------------------------------------------------
  // Arrival through the stream's skid register
  // --------------------------------------------------------------------------
  // Every report enters its stream's skid register, which no pipeline sees,
  // and moves on into the lowest free slot at the next edge that finds one.
  // The slots thus load from one source, and the stream holds one report
  // more than its slots while it stays ready.
  logic [SLOTS-1:0]        arrive;
  logic [STREAMS-1:0]      skid_valid;
  logic [STREAMS-1:0]      skid_load;
  logic [STREAMS-1:0]      skid_moved;
  logic [STREAMS-1:0]      skid_drop;
  logic [2:0]              skid_host    [STREAMS];
  logic [BINDING_BITS-1:0] skid_binding [STREAMS];

  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      logic waiting;
      waiting = skid_valid[e] & ~skid_drop[e];
      for (int d = 0; d < DEPTH; d++) begin
        arrive[DEPTH*e+d] = waiting & ~full[DEPTH*e+d];
        waiting           = waiting & full[DEPTH*e+d];
      end
      skid_load[e]  = cpl_valid[e] & cpl_ready[e];
      skid_moved[e] = |arrive[DEPTH*e +: DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (arrive[i]) begin
        host[i]    <= skid_host[i/DEPTH];
        binding[i] <= skid_binding[i/DEPTH];
      end
    end
    for (int e = 0; e < STREAMS; e++) begin
      if (skid_load[e]) begin
        skid_host[e]    <= cpl_host[3*e +: 3];
        skid_binding[e] <= cpl_binding[BINDING_BITS*e +: BINDING_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // K1: rank among reports that arrived together, in stream order
  // --------------------------------------------------------------------------
  // Each stream keeps a copy of its newest report's host port, so the rank
  // does not wait for the slot state and the slot select
  logic [STREAMS-1:0] fresh;
  logic [2:0]         fresh_host [STREAMS];
  logic [3:0]         rank [STREAMS];
  logic [4:0]         fresh_count [HOST_PORTS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < STREAMS; e++) begin
      if (!rst_n) begin
        fresh[e] <= 1'b0;
      end else begin
        fresh[e] <= cpl_valid[e] & cpl_ready[e];
      end
      if (cpl_valid[e] & cpl_ready[e]) begin
        fresh_host[e] <= cpl_host[3*e +: 3];
      end
    end
  end

  logic [STREAMS-1:0] ahead [STREAMS];
  logic [STREAMS-1:0] of_host [HOST_PORTS];

  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      for (int j = 0; j < STREAMS; j++) begin
        ahead[e][j] = (j < e) & fresh[j] & (fresh_host[j] == fresh_host[e]);
      end
    end
    for (int h = 0; h < HOST_PORTS; h++) begin
      for (int e = 0; e < STREAMS; e++) begin
        of_host[h][e] = fresh[e] & (fresh_host[e] == 3'(h));
      end
    end
  end

  for (genvar e = 0; e < STREAMS; e++) begin : g_rank
    pbr_rebind_popcount #(
      .WIDTH     (STREAMS),
      .COUNT_BITS(4)
    ) u_rank (
      .bits (ahead[e]),
      .count(rank[e])
    );
  end

  for (genvar h = 0; h < HOST_PORTS; h++) begin : g_fresh
    pbr_rebind_popcount #(
      .WIDTH(STREAMS)
    ) u_fresh (
      .bits (of_host[h]),
      .count(fresh_count[h])
    );
  end

  logic [STREAMS-1:0] check_valid;
  logic [3:0]         check_rank [STREAMS];
  logic [2:0]         check_host [STREAMS];
  logic [4:0]         check_count [HOST_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STREAMS; e++) begin
      check_rank[e] <= rank[e];
      check_host[e] <= fresh_host[e];
    end
    for (int h = 0; h < HOST_PORTS; h++) begin
      check_count[h] <= fresh_count[h];
    end
  end

  // --------------------------------------------------------------------------
  // K2: check against the count left by earlier reports, then add issues
  // --------------------------------------------------------------------------
  logic [7:0]         count [HOST_PORTS];
  logic [STREAMS-1:0] accept;
  logic [STREAMS-1:0] drop;

  // A rank is below 16, so only the low nibble of a count and a flag for
  // 16 or more are selected per stream
  logic [4:0] count_low [HOST_PORTS];
  logic [4:0] count_seen [STREAMS];

  always_comb begin
    for (int h = 0; h < HOST_PORTS; h++) begin
      count_low[h] = {|count[h][7:4], count[h][3:0]};
    end
    for (int e = 0; e < STREAMS; e++) begin
      count_seen[e] = count_low[check_host[e]];
      accept[e]     = check_valid[e] & (count_seen[e][4] | (count_seen[e][3:0] > check_rank[e]));
      drop[e]       = check_valid[e] & ~accept[e];
    end
  end

  // Both results are formed in parallel so the loop is one adder and a mux
  logic [8:0] count_less   [HOST_PORTS];
  logic [7:0] count_issued [HOST_PORTS];

  always_comb begin
    for (int h = 0; h < HOST_PORTS; h++) begin
      count_less[h]   = {1'b0, count[h]} - {4'd0, check_count[h]};
      count_issued[h] = count[h] - {3'd0, check_count[h]} + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOST_PORTS; h++) begin
      if (!rst_n) begin
        count[h] <= '0;
      end else if (count_less[h][8]) begin
        count[h] <= {7'd0, issue[h]};
      end else if (issue[h]) begin
        count[h] <= count_issued[h];
      end else begin
        count[h] <= count_less[h][7:0];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HOST_PORTS; h++) begin
      outstanding[8*h +: 8] = count[h];
    end
  end

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------
  // A report reaches a slot in its K2 cycle at the earliest, and a merge
  // pipeline may take it in that cycle, before the verdict. The verdict
  // therefore follows the report, not the slot: checking marks a report in
  // K2 now, in the skid register or in the slot that it has just entered,
  // and slot_dropped one dropped in K2 in the cycle before. A merge masks
  // with slot_dropped any report that it took in its K2 cycle. A report
  // dropped in the skid register leaves it without moving.
  logic [SLOTS-1:0]   checking;
  logic [SLOTS-1:0]   was_dropped;
  logic [SLOTS-1:0]   verdict_drop;
  logic [SLOTS-1:0]   held_drop;
  logic [STREAMS-1:0] skid_young;
  logic [STREAMS-1:0] skid_checking;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      verdict_drop[i] = checking[i] & drop[i/DEPTH];
      held_drop[i]    = verdict_drop[i] & full[i];
    end
    for (int e = 0; e < STREAMS; e++) begin
      skid_drop[e] = skid_checking[e] & drop[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full          <= '0;
      checking      <= '0;
      was_dropped   <= '0;
      skid_valid    <= '0;
      skid_young    <= '0;
      skid_checking <= '0;
    end else begin
      full          <= arrive | (full & ~slot_remove & ~held_drop);
      was_dropped   <= verdict_drop;
      skid_valid    <= skid_load | (skid_valid & ~skid_moved & ~skid_drop);
      skid_young    <= skid_load;
      skid_checking <= skid_young & ~skid_moved;
      for (int i = 0; i < SLOTS; i++) begin
        checking[i] <= arrive[i] & skid_young[i/DEPTH];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_host[3*i +: 3]                          = host[i];
      slot_binding[BINDING_BITS*i +: BINDING_BITS] = binding[i];
    end
  end

  assign slot_accepted = full;
  assign slot_dropped  = was_dropped;

  // Ready does not look at cpl_valid: a stream that was ready may have taken
  // a report into one of the places counted as free, so it stays ready only
  // with two places free, the skid register counted as one.
  logic [SLOTS-1:0] leaving;

  assign leaving = ~full | slot_remove | held_drop;

  logic [STREAMS-1:0] two_leaving;
  logic [STREAMS-1:0] one_leaving;

  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      logic seen;
      seen           = ~skid_valid[e] | skid_drop[e];
      two_leaving[e] = 1'b0;
      for (int d = 0; d < DEPTH; d++) begin
        two_leaving[e] = two_leaving[e] | (seen & leaving[DEPTH*e+d]);
        seen           = seen | leaving[DEPTH*e+d];
      end
      one_leaving[e] = seen;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STREAMS; e++) begin
      if (!rst_n) begin
        cpl_ready[e] <= 1'b0;
      end else begin
        cpl_ready[e] <= enable & (two_leaving[e] | (~cpl_ready[e] & one_leaving[e]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dropped reports
  // --------------------------------------------------------------------------
  logic [STREAMS-1:0] dropping;
  logic [4:0]  drop_count;
  logic [16:0] dropped_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      dropping <= drop;
    end
  end

  logic [4:0] drop_total;

  pbr_rebind_popcount #(
    .WIDTH(STREAMS)
  ) u_drops (
    .bits (dropping),
    .count(drop_total)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_total;
    end
  end

  assign dropped_sum = {1'b0, dropped} + {12'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_clear) begin
      dropped <= '0;
    end else if (dropped_sum[16]) begin
      dropped <= 16'hFFFF;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Decisions not yet counted by the completion counters
  // --------------------------------------------------------------------------
  // The count above falls when a report arrives, but the binding's completion
  // count rises only when a slice's completion pipeline writes the report
  // into its counter, and a report may wait in its queue for any time before
  // that. This count therefore falls only at that write, by the reports that
  // the write adds, so that it holds every decision of the port whose report
  // has not arrived or waits in a queue or in a completion pipeline. host_stop
  // follows it, and the difference of a binding's two counts never passes it.
  logic [7:0] unretired [HOST_PORTS];
  logic [4:0] done_here [HOST_PORTS];
  logic [8:0] unretired_added [HOST_PORTS];

  always_comb begin
    for (int h = 0; h < HOST_PORTS; h++) begin
      done_here[h]       = (done_valid[h/2] & (done_host[h/2] == 1'(h % 2))) ? done_count[5*(h/2) +: 5] : 5'd0;
      unretired_added[h] = {1'b0, unretired[h]} + {8'd0, issue[h]} - {4'd0, done_here[h]};
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOST_PORTS; h++) begin
      if (!rst_n) begin
        unretired[h] <= '0;
      end else if (unretired_added[h][8]) begin
        unretired[h] <= '0;
      end else begin
        unretired[h] <= unretired_added[h][7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host stop, with the decision of this cycle counted
  // --------------------------------------------------------------------------
  // The top turns host_stop into host_ready in one register. The count can
  // still pass the limit by 12: the slice queue and the three issue
  // registers hold 10 uncounted requests of a port at most, the top port
  // register 2. 240 + 12 stays below 256.
  logic [7:0] limit_less;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_less <= 8'd239;
    end else begin
      limit_less <= (limit == 8'd0) ? 8'd0 : limit - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOST_PORTS; h++) begin
      if (!rst_n) begin
        host_stop[h] <= 1'b0;
      end else begin
        host_stop[h] <= (unretired[h] >= limit) | (issue[h] & (unretired[h] >= limit_less));
      end
    end
  end

endmodule
