--- a/rtl/pbr_slice.sv
+++ b/rtl/pbr_slice.sv
@@ -150,6 +150,7 @@
   logic [PORTS-1:0] credit_ok;
   logic [PORTS-1:0] credit_return;
   logic [PORTS-1:0] blocked;
+  logic [PORTS-1:0] yielding;
 
   // Configuration request in progress
   logic                     config_write;
@@ -235,8 +236,11 @@
   // --------------------------------------------------------------------------
   // The slot owner alternates every cycle, and a port that cannot use its
   // slot gives it to the other. A blocked port replays its head request in
-  // its own slots and takes none of the other port's.
+  // its own slots and takes none of the other port's. A yielding port hands
+  // its own slots to the other port, and replays in them only when that port
+  // is not eligible.
   logic             turn;
+  logic             owner;
   logic [PORTS-1:0] eligible;
   logic             bubble;
   logic             config_bubble;
@@ -251,9 +255,10 @@
   end
 
   assign poll_take  = poll_pending && turn == poll_victim;
+  assign owner      = turn ^ yielding[turn];
   assign bubble     = config_bubble || poll_take;
-  assign grant[0]   = !bubble && eligible[0] && (!turn || !eligible[1]);
-  assign grant[1]   = !bubble && eligible[1] && (turn || !eligible[0]);
+  assign grant[0]   = !bubble && eligible[0] && (!owner || !eligible[1]);
+  assign grant[1]   = !bubble && eligible[1] && (owner || !eligible[0]);
   assign grant_any  = |grant;
   assign grant_port = grant[1];
 
@@ -713,6 +718,17 @@
         blocked[p]   <= fail_port[p] || (blocked[p] && !pass_port[p]);
       end
     end
+
+    // Yield from a held failure until the commit. A request checked in the
+    // cycle after a commit carries a held flag read before it, and its stale
+    // bank bit keeps that flag from setting the yield again.
+    always_ff @(posedge clk) begin
+      if (!rst_n || commit_now) begin
+        yielding[p] <= 1'b0;
+      end else if (fail_port[p] && stage6_held && stage6_bank == active_bank) begin
+        yielding[p] <= 1'b1;
+      end
+    end
   end
 
   // --------------------------------------------------------------------------
--- a/rtl/pbr_top.sv
+++ b/rtl/pbr_top.sv
@@ -140,6 +140,7 @@
   logic [HOST_PORTS*2-1:0]            slice_dec_status;
   logic [HOST_PORTS-1:0]              slice_dec_ready;
   logic [2*HOST_PORTS-1:0]            dec_error_set;
+  logic [HOST_PORTS-1:0]              unbound_set;
 
   for (genvar h = 0; h < HOST_PORTS; h++) begin : g_decision
     pbr_top_port_reg #(
@@ -172,6 +173,7 @@
     // Error flags from decisions taken at the pins
     assign dec_error_set[h]            = dec_valid[h] & dec_ready[h] & (dec_status[h*2 +: 2] == STATUS_NO_HIT);
     assign dec_error_set[HOST_PORTS+h] = dec_valid[h] & dec_ready[h] & (dec_status[h*2 +: 2] == STATUS_ECC);
+    assign unbound_set[h]              = dec_valid[h] & dec_ready[h] & (dec_status[h*2 +: 2] == STATUS_UNBOUND);
   end
 
   // ==========================================================================
@@ -278,7 +280,8 @@
     .cfg_done      (cfg_done),
     .cfg_rdata     (cfg_rdata),
     .cfg_error     (cfg_error),
-    .dec_error_set (dec_error_set)
+    .dec_error_set (dec_error_set),
+    .unbound_set   (unbound_set)
   );
 
   // ==========================================================================
--- a/rtl/pbr_top_router.sv
+++ b/rtl/pbr_top_router.sv
@@ -32,7 +32,10 @@
   input  logic [SLICES:0]             cfg_error,
 
   // DEC_ERROR events, NO_HIT in bits 7:0 and ECC in bits 15:8
-  input  logic [2*HOST_PORTS-1:0]     dec_error_set
+  input  logic [2*HOST_PORTS-1:0]     dec_error_set,
+
+  // UNBOUND decisions by host port, for bits 19:16
+  input  logic [HOST_PORTS-1:0]       unbound_set
 );
 
   localparam int PARTITIONS = SLICES + 1;
@@ -140,6 +143,58 @@
     end
   end
 
+  // Unbound flag
+  // The decision pins leave too little of the cycle for the lowest-host
+  // encoder, so each host's transfer is registered first. The fields read
+  // through the registered transfers, as if each transfer had set them in
+  // its own cycle: the open register says whether the transfers just taken
+  // load the host field, and the kept register holds the flag apart from
+  // them. The host field also loads in the cycle of a clearing write, so a
+  // clear never leaves an old host beside a new error.
+  logic [HOST_PORTS-1:0] unbound_set_q;
+  logic                  unbound_open_q;
+  logic                  unbound_kept_q;
+  // Kept as three binary bits, as the spare flops hold them
+  (* fsm_encoding = "none" *)
+  logic [2:0]            unbound_host_q;
+  logic                  unbound_clear;
+  logic                  unbound_load;
+  logic                  unbound_seen;
+  logic [2:0]            unbound_first;
+  logic [2:0]            unbound_host;
+
+  assign unbound_clear = local_launch & cap_write_q & cap_wdata_q[16];
+  assign unbound_load  = (|unbound_set_q) & unbound_open_q;
+  assign unbound_seen  = unbound_kept_q | unbound_load;
+  assign unbound_host  = unbound_load ? unbound_first : unbound_host_q;
+
+  // Lowest-numbered host
+  always_comb begin
+    unbound_first = '0;
+    for (int h = HOST_PORTS-1; h >= 0; h--) begin
+      if (unbound_set_q[h]) begin
+        unbound_first = 3'(h);
+      end
+    end
+  end
+
+  // A transfer taken in reset is masked by the open register.
+  always_ff @(posedge clk) begin
+    unbound_set_q <= unbound_set;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      unbound_open_q <= 1'b0;
+      unbound_kept_q <= 1'b0;
+      unbound_host_q <= '0;
+    end else begin
+      unbound_open_q <= ~unbound_seen | unbound_clear;
+      unbound_kept_q <= unbound_seen & ~unbound_clear;
+      unbound_host_q <= unbound_host;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Responses
   // --------------------------------------------------------------------------
@@ -152,7 +207,7 @@
   logic                  response_any;
 
   always_comb begin
-    response_rdata = {{(32-2*HOST_PORTS){1'b0}}, dec_error_q & {2*HOST_PORTS{local_launch}}};
+    response_rdata = {12'b0, {unbound_host, unbound_seen, dec_error_q} & {20{local_launch}}};
     for (int p = 0; p < PARTITIONS; p++) begin
       response_rdata = response_rdata | (cfg_rdata[p*32 +: 32] & {32{cfg_done[p]}});
     end
