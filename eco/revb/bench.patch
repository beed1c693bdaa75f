--- a/tb/pbr_tb.sv
+++ b/tb/pbr_tb.sv
@@ -188,6 +188,8 @@
   bit          model_route_set [4096];
   logic [14:0] model_ecc_inject;
   logic [15:0] model_dec_error;
+  bit          model_unbound_seen;
+  logic [2:0]  model_unbound_host;
   int          model_dropped;
   int          model_corrected     [SLICES];
   int          model_uncorrectable [SLICES];
@@ -269,6 +271,9 @@
   longint      host_stall_cycles;
   bit          dec_stop       [PORTS];
   longint      outstanding_peak [PORTS];
+  // Last cycle without a transfer of each status, and the UNBOUND transfers of the first cycle that had any
+  longint      status_gap     [PORTS][4];
+  logic [PORTS-1:0] unbound_first;
 
   // --------------------------------------------------------------------------
   // Completion side
@@ -291,6 +296,8 @@
   longint      stream_taken [EGRESS];
   int          stall_run   [EGRESS];
   int          stall_worst [EGRESS];
+  int          watch_binding [PORTS];
+  longint      watch_cycle   [PORTS];
 
   // --------------------------------------------------------------------------
   // Resets
@@ -661,6 +668,13 @@
     end
     if (status == STATUS_NO_HIT) model_dec_error[port] = 1'b1;
     if (status == STATUS_ECC) model_dec_error[8 + port] = 1'b1;
+
+    // Ports are checked in ascending order, so among the transfers of one cycle the lowest host loads
+    if (status == STATUS_UNBOUND && !model_unbound_seen) begin
+      model_unbound_seen = 1;
+      model_unbound_host = 3'(port);
+    end
+
     status_count[status]++;
     decisions_total++;
     decisions_port[port]++;
@@ -724,6 +738,8 @@
     outstanding_bound = 240 + PAST_LIMIT;
     model_ecc_inject = '0;
     model_dec_error = '0;
+    model_unbound_seen = 0;
+    model_unbound_host = '0;
     model_dropped = 0;
     model_batches = 0;
     /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
@@ -776,6 +792,7 @@
     int      first;
     int      earliest;
     logic [46:0] payload;
+    logic [PORTS-1:0] unbound_now;
 
     // Reset tracking
     if (!rst_n) begin
@@ -835,6 +852,7 @@
       end
 
       // Decisions
+      unbound_now = '0;
       /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
         payload = {dec_egress[4 * h +: 4], dec_dpid[12 * h +: 12], dec_ld[4 * h +: 4], dec_binding[8 * h +: 8],
                    dec_tag[12 * h +: 12], dec_opcode[5 * h +: 5], dec_status[2 * h +: 2]};
@@ -844,7 +862,12 @@
         dec_hold_valid[h] = dec_valid[h] && !dec_ready[h];
         dec_hold_payload[h] = payload;
         if (dec_valid[h] && dec_ready[h]) check_decision(h);
+        /* verilator unroll_disable */ for (int s = 0; s < 4; s++) begin
+          if (!(dec_valid[h] && dec_ready[h] && dec_status[2 * h +: 2] == 2'(s))) status_gap[h][s] = cycle;
+        end
+        unbound_now[h] = dec_valid[h] && dec_ready[h] && dec_status[2 * h +: 2] == STATUS_UNBOUND;
       end
+      if (unbound_first == '0) unbound_first = unbound_now;
 
       // Completion reports taken
       /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) begin
@@ -868,6 +891,7 @@
           end else begin
             done_count[report.host]++;
             binding_outstanding[report.host][report.binding]--;
+            if (int'(report.binding) == watch_binding[report.host]) watch_cycle[report.host] = cycle;
             if (report.old_batch) batch_old_outstanding--;
             completions_total++;
           end
@@ -1880,6 +1904,7 @@
     meet_new = 0;
     phases_seen = '0;
     cpl_stall_cycles = 0;
+    unbound_first = '0;
     /* verilator unroll_disable */ for (int i = 0; i < 4; i++) status_count[i] = 0;
     /* verilator unroll_disable */ for (int e = 0; e < EGRESS; e++) stream_taken[e] = 0;
     /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
@@ -1899,6 +1924,9 @@
       outstanding_peak[h] = 0;
       last_latency[h] = 0;
       cpl_hold_port[h] = 0;
+      watch_binding[h] = -1;
+      watch_cycle[h] = NEVER;
+      /* verilator unroll_disable */ for (int s = 0; s < 4; s++) status_gap[h][s] = 0;
       /* verilator unroll_disable */ for (int b = 0; b < BINDINGS; b++) cpl_hold_binding[h][b] = 0;
       /* verilator unroll_disable */ for (int s = 0; s < SLOTS; s++) model_slot[h][s] = '0;
     end
@@ -1940,6 +1968,11 @@
     reg_expect(ADDR_OUTSTANDING_LIMIT, 32'd240, "OUTSTANDING_LIMIT");
   endtask
 
+  // Rev B field in bits 19:16, bits 31:20 reserved
+  function automatic logic [31:0] dec_error_value();
+    return {12'b0, model_unbound_host, model_unbound_seen, model_dec_error};
+  endfunction
+
   task automatic check_counters();
     logic [31:0] data;
     logic [31:0] expected;
@@ -1949,7 +1982,7 @@
       reg_expect(half == 0 ? ADDR_OUTSTANDING_LO : ADDR_OUTSTANDING_HI, expected, half == 0 ? "OUTSTANDING_LO" : "OUTSTANDING_HI");
     end
     reg_expect(ADDR_DROPPED, 32'(model_dropped), "DROPPED");
-    reg_expect(ADDR_DEC_ERROR, {16'b0, model_dec_error}, "DEC_ERROR");
+    reg_expect(ADDR_DEC_ERROR, dec_error_value(), "DEC_ERROR");
     /* verilator unroll_disable */ for (int s = 0; s < SLICES; s++) begin
       reg_read(16'(ADDR_ECC_COUNT + 4 * s), data);
       if (!model_ecc_uncertain[s] && data != {16'(model_uncorrectable[s]), 16'(model_corrected[s])}) begin
@@ -3035,6 +3068,7 @@
     ecc_lookups(2);
     reg_write(ADDR_DEC_ERROR, 32'hFFFF_FFFF);
     model_dec_error = '0;
+    model_unbound_seen = 0;
     /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) traffic_percent(h, 50);
     wait_cycles(1000);
     finish_run();
@@ -3090,7 +3124,7 @@
     check_counters();
     reg_write(ADDR_DEC_ERROR, 32'h0000_FFFF);
     model_dec_error = '0;
-    reg_expect(ADDR_DEC_ERROR, 32'h0, "DEC_ERROR after clearing");
+    reg_expect(ADDR_DEC_ERROR, dec_error_value(), "DEC_ERROR after clearing");
 
     // Reports for a host port with nothing outstanding are dropped
     /* verilator unroll_disable */ for (int i = 0; i < 3; i++) begin
@@ -4696,6 +4730,505 @@
   endtask
 
   // ==========================================================================
+  // Run: revb
+  // ==========================================================================
+  // The grant rule of rev B (specification section 11.1) and its unbound flag
+  // (interface specification section 11.2), one phase after the other. Each
+  // phase prints one result line, and a failed check is reported at the end so
+  // that the later phases still run.
+  localparam int YIELD_WINDOW   = 256;
+  localparam int SHARE_WINDOW   = 200;
+  localparam int RELEASE_CYCLES = 96;
+
+  int          phase_faults;
+  logic [51:0] unbound_address [PORTS];
+
+  function automatic void phase_check(bit ok, string text);
+    if (!ok) begin
+      phase_faults++;
+      fail_at_end(text);
+    end
+  endfunction
+
+  function automatic void phase_result(string phase, string figures);
+    $display("PHASE %s %s: %s", phase, phase_faults == 0 ? "PASS" : "FAIL", figures);
+    phase_faults = 0;
+  endfunction
+
+  function automatic void send_probe(int port, logic [51:0] address);
+    source_queue[port].push_back(new_request(port, address, 1));
+  endfunction
+
+  // One OK decision on the spare binding of each port with its report held
+  // back, then a batch on those bindings that stays in its drain
+  task automatic hold_spares(int ports [$]);
+    clear_batch_records();
+    /* verilator unroll_disable */ foreach (ports[i]) begin
+      cpl_hold_binding[ports[i]][spare_binding(ports[i])] = 1;
+      send_request(ports[i], spare_address(ports[i]));
+    end
+    /* verilator unroll_disable */ foreach (ports[i]) wait_decisions(ports[i]);
+    /* verilator unroll_disable */ foreach (ports[i]) begin
+      add_record(ports[i], spare_binding(ports[i]), fresh_entry(ports[i], spare_binding(ports[i]), 1));
+      probe_log[ports[i]].delete();
+    end
+    start_batch(ports.size());
+    expect_busy_for(20, 4, "batch on spare bindings with their reports held");
+  endtask
+
+  function automatic void release_spares(int ports [$]);
+    /* verilator unroll_disable */ foreach (ports[i]) cpl_hold_binding[ports[i]][spare_binding(ports[i])] = 0;
+  endfunction
+
+  task automatic measure_share(int port, int window, output real share);
+    longint counted;
+    counted = decisions_port[port];
+    wait_cycles(window);
+    share = real'(decisions_port[port] - counted) / real'(window);
+  endtask
+
+  task automatic measure_pair(int first, int second, int window, output real first_share, output real second_share);
+    longint counted [2];
+    counted[0] = decisions_port[first];
+    counted[1] = decisions_port[second];
+    wait_cycles(window);
+    first_share = real'(decisions_port[first] - counted[0]) / real'(window);
+    second_share = real'(decisions_port[second] - counted[1]) / real'(window);
+  endtask
+
+  // Waits for the probe at the head of each port, and returns the cycle at
+  // which the later of them left
+  task automatic wait_heads(int ports [$], int timeout, string phase, output longint last);
+    longint start;
+    bit     waiting;
+    start = cycle;
+    last = 0;
+    do begin
+      waiting = 0;
+      /* verilator unroll_disable */ foreach (ports[i]) if (probe_log[ports[i]].size() == 0) waiting = 1;
+      if (waiting) @(posedge clk);
+    end while (waiting && cycle < start + timeout && !failed);
+    /* verilator unroll_disable */ foreach (ports[i]) begin
+      if (probe_log[ports[i]].size() == 0) begin
+        fail($sformatf("%s: the head of host %0d on its released binding did not leave within %0d cycles", phase, ports[i], timeout));
+      end else if (probe_log[ports[i]][0].decision_cycle > last) begin
+        last = probe_log[ports[i]][0].decision_cycle;
+      end
+    end
+  endtask
+
+  // Port 0 of a slice waits on a held binding, with a request in every cycle
+  // queued behind its head, while port 1 sends in every cycle: hosts 0 and 1
+  // on slice 0, then the other way round with hosts 5 and 4 on slice 2
+  task automatic phase_grant_yield();
+    int     waiting [2] = '{0, 5};
+    int     ports [$];
+    int     busy;
+    real    share [2];
+    longint decided;
+
+    /* verilator unroll_disable */ foreach (waiting[c]) begin
+      busy = waiting[c] ^ 1;
+      wait_quiet(4000);
+      ports.delete();
+      ports.push_back(waiting[c]);
+      hold_spares(ports);
+      send_probe(waiting[c], spare_address(waiting[c]));
+      traffic_period(waiting[c], 1);
+      traffic_period(busy, 1);
+      wait_cycles(64);
+
+      // Share of port 1
+      decided = decisions_port[waiting[c]];
+      measure_share(busy, YIELD_WINDOW, share[c]);
+      phase_check(decisions_port[waiting[c]] == decided,
+                  $sformatf("grant_yield: host %0d decided a request behind its held binding before the commit", waiting[c]));
+      phase_check(share[c] >= 0.9, $sformatf("grant_yield: host %0d took %.3f decisions per cycle while host %0d waited on a held binding, expected about one",
+                                             busy, share[c], waiting[c]));
+      traffic_off();
+      release_spares(ports);
+      wait_batch_done();
+      wait_quiet(4000);
+    end
+    phase_result("grant_yield", $sformatf("host 1 took %.3f and host 4 took %.3f decisions per cycle over %0d cycles while hosts 0 and 5 waited on held bindings",
+                                          share[0], share[1], YIELD_WINDOW));
+  endtask
+
+  // Hosts 2 and 3 send in every cycle through four commits, so that a request
+  // of each is between cycles 4 and 6 at every commit and both fail the bank
+  // bit check. Batches on the spare bindings of slice 1 alternate with batches
+  // on those of slice 3, whose drain polls take no slot of slice 1.
+  task automatic phase_both_bank();
+    real    share [2];
+    real    lowest;
+    int     target;
+    longint accepted [2];
+    longint start;
+
+    wait_quiet(4000);
+    lowest = 1.0;
+    accepted[0] = accepted_count[2];
+    accepted[1] = accepted_count[3];
+    traffic_period(2, 1);
+    traffic_period(3, 1);
+    wait_cycles(64);
+    /* verilator unroll_disable */ for (int round = 0; round < 4; round++) begin
+      target = (round % 2 == 0) ? 2 : 6;
+      clear_batch_records();
+      add_record(target, spare_binding(target), fresh_entry(target, spare_binding(target), 1));
+      add_record(target + 1, spare_binding(target + 1), fresh_entry(target + 1, spare_binding(target + 1), 1));
+      run_batch(2, 1);
+      measure_pair(2, 3, SHARE_WINDOW, share[0], share[1]);
+      if (share[0] < lowest) lowest = share[0];
+      if (share[1] < lowest) lowest = share[1];
+      phase_check(share[0] >= 0.4 && share[1] >= 0.4,
+                  $sformatf("both_bank: hosts 2 and 3 took %.3f and %.3f decisions per cycle after commit %0d, expected about 0.5 each",
+                            share[0], share[1], round));
+    end
+    traffic_off();
+    start = cycle;
+    while ((source_queue[2].size() != 0 || flight_queue[2].size() != 0 || source_queue[3].size() != 0 ||
+            flight_queue[3].size() != 0) && !failed) begin
+      @(posedge clk);
+      if (cycle > start + 400) fail("both_bank: requests of hosts 2 and 3 not decided within 400 cycles of the last one sent");
+    end
+    wait_quiet(4000);
+    phase_result("both_bank", $sformatf("4 commits with hosts 2 and 3 sending in every cycle: at least %.3f decisions per cycle on each over %0d cycles after every commit, all %0d requests left in order",
+                                        lowest, SHARE_WINDOW, accepted_count[2] - accepted[0] + accepted_count[3] - accepted[1]));
+  endtask
+
+  // Hosts 6 and 7 wait on held bindings at once, with requests in every cycle
+  // queued behind their heads
+  task automatic phase_both_held();
+    int     ports [$];
+    longint decided [2];
+    longint left;
+    longint last_report;
+    real    share [2];
+
+    wait_quiet(4000);
+    ports.push_back(6);
+    ports.push_back(7);
+    hold_spares(ports);
+    /* verilator unroll_disable */ foreach (ports[i]) begin
+      send_probe(ports[i], spare_address(ports[i]));
+      traffic_period(ports[i], 1);
+      watch_binding[ports[i]] = spare_binding(ports[i]);
+      decided[i] = decisions_port[ports[i]];
+    end
+    wait_cycles(100);
+    /* verilator unroll_disable */ foreach (ports[i]) begin
+      phase_check(decisions_port[ports[i]] == decided[i],
+                  $sformatf("both_held: host %0d decided a request behind its held binding before the commit", ports[i]));
+    end
+    release_spares(ports);
+    wait_heads(ports, 1000, "both_held", left);
+    last_report = (watch_cycle[6] > watch_cycle[7]) ? watch_cycle[6] : watch_cycle[7];
+    phase_check(left - last_report <= RELEASE_CYCLES,
+                $sformatf("both_held: the later head left %0d cycles after the last report of the batch, more than %0d", left - last_report, RELEASE_CYCLES));
+    measure_pair(6, 7, SHARE_WINDOW, share[0], share[1]);
+    phase_check(share[0] >= 0.4 && share[1] >= 0.4,
+                $sformatf("both_held: hosts 6 and 7 took %.3f and %.3f decisions per cycle after the commit, expected about 0.5 each", share[0], share[1]));
+    traffic_off();
+    wait_batch_done();
+    wait_quiet(4000);
+    /* verilator unroll_disable */ foreach (ports[i]) watch_binding[ports[i]] = -1;
+    phase_result("both_held", $sformatf("heads of hosts 6 and 7 left %0d and %0d cycles after the last report of the batch, then %.3f and %.3f decisions per cycle, all in order",
+                                        probe_log[6][0].decision_cycle - last_report, probe_log[7][0].decision_cycle - last_report, share[0], share[1]));
+  endtask
+
+  // Port 1 sends in every cycle through the commit that releases port 0's
+  // binding, and port 0 has a request in every cycle behind its head. The
+  // report is let go at 16 successive offsets, one for each cycle of the
+  // controller's poll period.
+  localparam int RELEASE_OFFSETS = 16;
+
+  task automatic phase_release();
+    int     waiting [2] = '{0, 5};
+    int     ports [$];
+    int     busy;
+    longint left;
+    int     delay;
+    int     shortest [2];
+    int     longest [2];
+    real    share [2];
+
+    /* verilator unroll_disable */ foreach (waiting[c]) begin
+      busy = waiting[c] ^ 1;
+      shortest[c] = RELEASE_CYCLES * 100;
+      longest[c] = 0;
+      wait_quiet(4000);
+      ports.delete();
+      ports.push_back(waiting[c]);
+      watch_binding[waiting[c]] = spare_binding(waiting[c]);
+      traffic_period(busy, 1);
+      /* verilator unroll_disable */ for (int offset = 0; offset < RELEASE_OFFSETS && !failed; offset++) begin
+        traffic_period(waiting[c], 0);
+        wait_decisions(waiting[c]);
+        hold_spares(ports);
+        send_probe(waiting[c], spare_address(waiting[c]));
+        traffic_period(waiting[c], 1);
+        wait_cycles(40 + offset);
+        release_spares(ports);
+        wait_heads(ports, 1000, "release", left);
+        delay = int'(left - watch_cycle[waiting[c]]);
+        if (delay < shortest[c]) shortest[c] = delay;
+        if (delay > longest[c]) longest[c] = delay;
+        phase_check(delay <= RELEASE_CYCLES,
+                    $sformatf("release: the head of host %0d left %0d cycles after the last report of its binding with host %0d sending in every cycle, more than %0d",
+                              waiting[c], delay, busy, RELEASE_CYCLES));
+        wait_batch_done();
+      end
+
+      // Share after the last commit
+      measure_share(waiting[c], SHARE_WINDOW, share[c]);
+      phase_check(share[c] >= 0.4, $sformatf("release: host %0d took %.3f decisions per cycle after the commit, expected about 0.5", waiting[c], share[c]));
+      wait_quiet(4000);
+      watch_binding[waiting[c]] = -1;
+    end
+    phase_result("release", $sformatf("heads of hosts 0 and 5 left %0d to %0d and %0d to %0d cycles after the last report of their bindings over %0d release offsets (at most %0d), then %.3f and %.3f decisions per cycle",
+                                      shortest[0], longest[0], shortest[1], longest[1], RELEASE_OFFSETS, RELEASE_CYCLES, share[0], share[1]));
+  endtask
+
+  // Hosts 2 and 3 send in every cycle through commits that hold no binding of
+  // host 2: on host 3's spare binding, then on host 0's
+  task automatic phase_bank_no_yield();
+    int  targets [2] = '{3, 0};
+    real share [2][2];
+
+    wait_quiet(4000);
+    traffic_period(2, 1);
+    traffic_period(3, 1);
+    wait_cycles(64);
+    /* verilator unroll_disable */ foreach (targets[c]) begin
+      clear_batch_records();
+      add_record(targets[c], spare_binding(targets[c]), fresh_entry(targets[c], spare_binding(targets[c]), 1));
+      run_batch(1, 1);
+      measure_pair(2, 3, SHARE_WINDOW, share[c][0], share[c][1]);
+      phase_check(share[c][0] >= 0.4, $sformatf("bank_no_yield: host 2 took %.3f decisions per cycle after a commit on host %0d's binding, expected about 0.5",
+                                                share[c][0], targets[c]));
+    end
+    wait_quiet(4000);
+    phase_result("bank_no_yield", $sformatf("host 2 took %.3f and %.3f decisions per cycle over %0d cycles after commits on hosts 3 and 0, host 3 %.3f and %.3f",
+                                            share[0][0], share[1][0], SHARE_WINDOW, share[0][1], share[1][1]));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Unbound flag
+  // --------------------------------------------------------------------------
+  task automatic clear_unbound_flag();
+    reg_write(ADDR_DEC_ERROR, 32'h0001_0000);
+    model_unbound_seen = 0;
+  endtask
+
+  task automatic expect_unbound_flag(input string what, output logic [31:0] data);
+    reg_read(ADDR_DEC_ERROR, data);
+    phase_check(data == dec_error_value(), $sformatf("%s: DEC_ERROR read 0x%08h, expected 0x%08h (UNBOUND_SEEN %0d, UNBOUND_HOST %0d)",
+                                                     what, data, dec_error_value(), model_unbound_seen, model_unbound_host));
+  endtask
+
+  function automatic bit burst_waiting(logic [PORTS-1:0] send, logic [PORTS-1:0] stop);
+    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
+      if (!send[h]) continue;
+      if (stop[h] && !dec_valid[h]) return 0;
+      if (!stop[h] && (source_queue[h].size() != 0 || flight_queue[h].size() != 0)) return 0;
+    end
+    return 1;
+  endfunction
+
+  // One UNBOUND request from each host in send, in one cycle or, staggered,
+  // one cycle apart from the highest host down. The hosts in stop see a low
+  // dec_ready until every decision of send has left or waits at the pins, and
+  // are then taken in one cycle. The flag is cleared first, and unbound_first
+  // ends with the hosts whose UNBOUND transfers came first.
+  task automatic unbound_burst(logic [PORTS-1:0] send, logic [PORTS-1:0] stop, bit staggered);
+    int waited;
+    wait_quiet(2000);
+    clear_unbound_flag();
+    settle();
+    unbound_first = '0;
+    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) dec_stop[h] = stop[h];
+    /* verilator unroll_disable */ for (int h = PORTS - 1; h >= 0; h--) begin
+      if (!send[h]) continue;
+      send_request(h, unbound_address[h]);
+      if (staggered) settle();
+    end
+    waited = 0;
+    while (!burst_waiting(send, stop) && !failed) begin
+      settle();
+      waited++;
+      if (waited > 200) fail("bench: UNBOUND decisions did not reach the decision pins");
+    end
+    wait_cycles(2);
+    settle();
+    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) dec_stop[h] = 0;
+    wait_quiet(2000);
+  endtask
+
+  // Hosts 2 and 5 sit on two slices and leave in one cycle; hosts 2 and 3
+  // share a slice, whose grant puts them a cycle apart
+  task automatic phase_flag_two();
+    logic [31:0] data;
+    string       text;
+
+    unbound_burst(8'b0010_0100, 8'h00, 0);
+    phase_check(unbound_first == 8'b0010_0100, $sformatf("flag_two: UNBOUND decisions of hosts 2 and 5 sent in one cycle left apart (first 0x%02h)", unbound_first));
+    expect_unbound_flag("flag_two, hosts 2 and 5 in one cycle", data);
+    text = $sformatf("hosts 2 and 5 in one cycle: host %0d", data[19:17]);
+
+    unbound_burst(8'b0000_1100, 8'h00, 0);
+    expect_unbound_flag("flag_two, hosts 2 and 3 in one request cycle", data);
+    text = {text, $sformatf("; hosts 2 and 3 (first 0x%02h): host %0d", unbound_first, data[19:17])};
+
+    unbound_burst(8'b0010_0100, 8'b0000_0100, 0);
+    phase_check(model_unbound_host == 3'd5, "bench: host 5's UNBOUND decision was not the first taken");
+    expect_unbound_flag("flag_two, host 2 held back by dec_ready", data);
+    text = {text, $sformatf("; host 2 held back: host %0d", data[19:17])};
+
+    unbound_burst(8'b0010_0100, 8'b0010_0100, 1);
+    phase_check(unbound_first == 8'b0010_0100, $sformatf("bench: hosts 2 and 5 released together were not taken in one cycle (first 0x%02h)", unbound_first));
+    expect_unbound_flag("flag_two, host 5 first, both held back and taken in one cycle", data);
+    text = {text, $sformatf("; host 5 arrived first, both taken in one cycle: host %0d", data[19:17])};
+    phase_result("flag_two", text);
+  endtask
+
+  task automatic phase_flag_eight();
+    logic [31:0] data;
+    string       text;
+    string       hosts;
+
+    // Eight hosts in one cycle
+    unbound_burst(8'hFF, 8'h00, 0);
+    phase_check($countones(unbound_first) >= 2, $sformatf("flag_eight: UNBOUND requests of eight hosts in one cycle gave one transfer in the first cycle (0x%02h)",
+                                                          unbound_first));
+    expect_unbound_flag("flag_eight, eight hosts in one cycle", data);
+    text = $sformatf("eight hosts (first 0x%02h): host %0d", unbound_first, data[19:17]);
+
+    // Arrivals from host 7 down
+    unbound_burst(8'hFF, 8'hFF, 1);
+    phase_check(unbound_first == 8'hFF, $sformatf("bench: eight hosts released together were not taken in one cycle (first 0x%02h)", unbound_first));
+    expect_unbound_flag("flag_eight, arrivals from host 7 down, all taken in one cycle", data);
+    text = {text, $sformatf("; arrivals from host 7 down, taken in one cycle: host %0d", data[19:17])};
+
+    // Hosts 0 to 3 held back
+    unbound_burst(8'hFF, 8'h0F, 0);
+    phase_check(unbound_first[3:0] == 4'h0 && unbound_first != '0, $sformatf("bench: hosts 0 to 3 held back, first 0x%02h", unbound_first));
+    expect_unbound_flag("flag_eight, hosts 0 to 3 held back", data);
+    text = {text, $sformatf("; hosts 0 to 3 held back (first 0x%02h): host %0d", unbound_first, data[19:17])};
+
+    // Random dec_ready
+    ready_mode = 1;
+    ready_percent = 40;
+    hosts = "";
+    /* verilator unroll_disable */ for (int round = 0; round < 4; round++) begin
+      unbound_burst(8'hFF, 8'h00, 0);
+      expect_unbound_flag($sformatf("flag_eight, random dec_ready round %0d", round), data);
+      hosts = {hosts, $sformatf(" %0d", data[19:17])};
+    end
+    ready_mode = 0;
+    text = {text, "; random dec_ready: hosts", hosts};
+    phase_result("flag_eight", text);
+  endtask
+
+  // Clearing writes meet UNBOUND decisions of host 5 and NO_HIT decisions of
+  // host 3 in every cycle, then the field's access rules and resets
+  task automatic phase_flag_clear();
+    logic [51:0] kept [2][$];
+    logic [31:0] data;
+    longint      start;
+    longint      written;
+    string       text;
+
+    // Flag holding host 2
+    wait_quiet(2000);
+    clear_unbound_flag();
+    send_request(2, unbound_address[2]);
+    wait_quiet(2000);
+    expect_unbound_flag("flag_clear, one UNBOUND decision of host 2", data);
+    text = $sformatf("host %0d before the clear", data[19:17]);
+
+    // Clearing write in traffic
+    kept[0] = pool[5];
+    kept[1] = pool[3];
+    pool[5].delete();
+    pool[5].push_back(unbound_address[5]);
+    pool[3].delete();
+    pool[3].push_back(address_missing(3));
+    traffic_period(5, 1);
+    traffic_period(3, 1);
+    wait_cycles(64);
+    start = cycle;
+    reg_write(ADDR_DEC_ERROR, 32'h0001_0008);
+    written = cycle;
+    phase_check(status_gap[5][STATUS_UNBOUND] < start && status_gap[3][STATUS_NO_HIT] < start,
+                $sformatf("bench: host 5's UNBOUND or host 3's NO_HIT decisions did not leave in every cycle of the clearing write (gaps at %0d and %0d, write from %0d)",
+                          status_gap[5][STATUS_UNBOUND], status_gap[3][STATUS_NO_HIT], start));
+
+    // The clear met a transfer in its cycle, whichever cycle that was
+    model_unbound_seen = 1;
+    model_unbound_host = 3'd5;
+    expect_unbound_flag("flag_clear, clearing write of bits 16 and 3 with host 5 sending UNBOUND and host 3 NO_HIT in every cycle", data);
+    text = {text, $sformatf(", host %0d with flag %0d and NO_HIT bit 3 %0d after a clearing write of %0d cycles in that traffic", data[19:17], data[16], data[3], written - start)};
+    wait_quiet(2000);
+    pool[5] = kept[0];
+    pool[3] = kept[1];
+
+    // Clear alone
+    clear_unbound_flag();
+    expect_unbound_flag("flag_clear, clear with no new event", data);
+    text = {text, $sformatf("; clear alone: flag %0d host %0d", data[16], data[19:17])};
+
+    // Writes to bits 19:17
+    send_request(6, unbound_address[6]);
+    wait_quiet(2000);
+    reg_write(ADDR_DEC_ERROR, 32'h000E_0000);
+    expect_unbound_flag("flag_clear, write of ones to bits 19:17 with bit 16 clear", data);
+    text = {text, $sformatf("; ones written to 19:17: flag %0d host %0d", data[16], data[19:17])};
+
+    // Register reset alone
+    settle();
+    reg_reset_pulse(3);
+    expect_unbound_flag("flag_clear, after reg_rst_n alone", data);
+    text = {text, $sformatf("; after reg_rst_n: flag %0d host %0d", data[16], data[19:17])};
+
+    // The core reset meets UNBOUND decisions of host 5 in every cycle
+    kept[0] = pool[5];
+    pool[5].delete();
+    pool[5].push_back(unbound_address[5]);
+    traffic_period(5, 1);
+    wait_cycles(40);
+    @(posedge reg_clk);
+    settle();
+    core_reset_pulse(4);
+    traffic_off();
+    wait_core_ready();
+    wait_quiet(2000);
+    pool[5] = kept[0];
+    expect_unbound_flag("flag_clear, after rst_n alone", data);
+    text = {text, $sformatf("; after rst_n: flag %0d host %0d", data[16], data[19:17])};
+    phase_result("flag_clear", text);
+  endtask
+
+  task automatic test_revb();
+    max_cycles = 40_000;
+    build_standard(4, 8, 0, 4);
+    /* verilator unroll_disable */ for (int h = 0; h < PORTS; h++) begin
+      map_binding(h, DECODERS - 2, free_binding(h, 200));
+      unbound_address[h] = address_in(h, DECODERS - 2);
+    end
+    phase_faults = 0;
+    phase_grant_yield();
+    phase_both_bank();
+    phase_both_held();
+    phase_release();
+    phase_bank_no_yield();
+    phase_flag_two();
+    phase_flag_eight();
+    phase_flag_clear();
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   int name_hash;
@@ -4733,6 +5266,7 @@
       "config_load":  test_config_load();
       "scenarios":    test_scenarios();
       "outstanding":  test_outstanding();
+      "revb":         test_revb();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     if (!failed && late_failure != "") fail(late_failure);
