diff --git a/rtl/lzc_host_arbiter.sv b/rtl/lzc_host_arbiter.sv
index d6110af..cf309b4 100644
--- a/rtl/lzc_host_arbiter.sv
+++ b/rtl/lzc_host_arbiter.sv
@@ -1,4 +1,12 @@
-// Round-robin choice among the lanes that offer an expanded line
+// Round-robin choice among the lanes that offer an expanded line, demand lines (class 0) first
+//
+// With demand lines first, the demand lines go out as soon as they are expanded and the prefetches wait in
+// their lanes, so at full rate the prefetches are the only reserve against the spread of expansion times.
+// To build that reserve, the arbiter gives no grant for six cycles once it has granted at every decision
+// for 64 grants in a row, unless every lane has a line on offer then. At full input rate the lanes then
+// hold three more finished lines, and the collector keeps one line every two cycles for any mix of classes
+// (see the plan, Throughput). It does so once, and again only after no line has been on offer for eight
+// cycles in a row, so a read that meets no other line is never held back.
 module lzc_host_arbiter (
   input  logic       clk,
   input  logic       rst_n,
@@ -8,42 +16,92 @@ module lzc_host_arbiter (
   output logic [7:0] grant
 );
 
+  localparam int IDLE_CYCLES = 8;
+  localparam int RESERVE_AFTER = 64;
+  localparam int RESERVE_CYCLES = 6;
+
+  logic [7:0] demand;
+  logic       demand_any;
+  logic [7:0] candidates;
+  logic [7:0] after_demand;
+  logic [7:0] after_prefetch;
   logic [7:0] after_last;
   logic [7:0] upper;
   logic [7:0] pool;
-  logic [7:0] pick;
-  logic [7:0] after_pick;
-  logic       seen;
-  logic       passed;
+  logic [7:0] earlier;
+  logic       ahead;
+  logic       deciding;
+  logic       holding;
+  logic       armed;
+  logic [2:0] idle_count;
+  logic [5:0] granted_count;
+  logic [2:0] hold_count;
+
+  // demand offers when there are any, otherwise every offer is a prefetch
+  assign demand = request & ~request_class;
+  assign demand_any = |demand;
+  assign candidates = demand_any ? demand : request;
 
-  // lanes after the last one served come first
-  assign upper = request & after_last;
-  assign pool = |upper ? upper : request;
+  // each class keeps its own place in the rotation
+  assign after_last = demand_any ? after_demand : after_prefetch;
 
+  // lanes after the last one served in the class come first
+  assign upper = candidates & after_last;
+  assign pool = |upper ? upper : candidates;
+
+  // the first lane of the pool wins, and the lanes after it come first next time
   always_comb begin
-    pick = 8'h00;
-    seen = 1'b0;
+    ahead = 1'b0;
     for (int lane = 0; lane < 8; lane++) begin
-      pick[lane] = pool[lane] & ~seen;
-      seen = seen | pool[lane];
+      earlier[lane] = ahead;
+      ahead = ahead | pool[lane];
     end
   end
 
-  assign grant = pick & {8{enable}};
+  assign holding = hold_count != 3'd0;
+  assign deciding = enable & ~holding & |request;
+  assign grant = pool & ~earlier & {8{deciding}};
 
-  always_comb begin
-    passed = 1'b0;
-    for (int lane = 0; lane < 8; lane++) begin
-      after_pick[lane] = passed;
-      passed = passed | pick[lane];
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      after_demand <= 8'hFF;
+      after_prefetch <= 8'hFF;
+    end else if (deciding) begin
+      if (demand_any)
+        after_demand <= earlier;
+      else
+        after_prefetch <= earlier;
     end
   end
 
+  // the reserve: armed after eight cycles with no line on offer, taken after 64 grants in a row
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      after_last <= 8'hFF;
-    end else if (|grant) begin
-      after_last <= after_pick;
+      idle_count <= 3'd0;
+      armed <= 1'b1;
+      granted_count <= 6'd0;
+      hold_count <= 3'd0;
+    end else begin
+      if (|request)
+        idle_count <= 3'd0;
+      else if (idle_count != 3'(IDLE_CYCLES - 1))
+        idle_count <= idle_count + 3'd1;
+
+      if (!(|request) && (idle_count == 3'(IDLE_CYCLES - 1))) begin
+        armed <= 1'b1;
+        granted_count <= 6'd0;
+        hold_count <= 3'd0;
+      end else if (armed && deciding) begin
+        granted_count <= granted_count + 6'd1;
+        if (granted_count == 6'(RESERVE_AFTER - 1)) begin
+          armed <= 1'b0;
+          hold_count <= (&request) ? 3'd0 : 3'(RESERVE_CYCLES);
+        end
+      end else if (armed && enable) begin
+        granted_count <= 6'd0;
+      end else if (holding && enable && |request) begin
+        hold_count <= hold_count - 3'd1;
+      end
     end
   end
 
