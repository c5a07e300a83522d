diff --git a/rtl/lzc_host_arbiter.sv b/rtl/lzc_host_arbiter.sv
index d6110af..78b068e 100644
--- a/rtl/lzc_host_arbiter.sv
+++ b/rtl/lzc_host_arbiter.sv
@@ -1,4 +1,4 @@
-// Round-robin choice among the lanes that offer an expanded line
+// Round-robin choice among the lanes that offer an expanded line, demand lines (class 0) first
 module lzc_host_arbiter (
   input  logic       clk,
   input  logic       rst_n,
@@ -8,42 +8,49 @@ module lzc_host_arbiter (
   output logic [7:0] grant
 );
 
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
 
-  // lanes after the last one served come first
-  assign upper = request & after_last;
-  assign pool = |upper ? upper : request;
+  // demand offers when there are any, otherwise every offer is a prefetch
+  assign demand = request & ~request_class;
+  assign demand_any = |demand;
+  assign candidates = demand_any ? demand : request;
 
-  always_comb begin
-    pick = 8'h00;
-    seen = 1'b0;
-    for (int lane = 0; lane < 8; lane++) begin
-      pick[lane] = pool[lane] & ~seen;
-      seen = seen | pool[lane];
-    end
-  end
+  // each class keeps its own place in the rotation
+  assign after_last = demand_any ? after_demand : after_prefetch;
 
-  assign grant = pick & {8{enable}};
+  // lanes after the last one served in the class come first
+  assign upper = candidates & after_last;
+  assign pool = |upper ? upper : candidates;
 
+  // the first lane of the pool wins, and the lanes after it come first next time
   always_comb begin
-    passed = 1'b0;
+    ahead = 1'b0;
     for (int lane = 0; lane < 8; lane++) begin
-      after_pick[lane] = passed;
-      passed = passed | pick[lane];
+      earlier[lane] = ahead;
+      ahead = ahead | pool[lane];
     end
   end
 
+  assign grant = pool & ~earlier & {8{enable}};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      after_last <= 8'hFF;
-    end else if (|grant) begin
-      after_last <= after_pick;
+      after_demand <= 8'hFF;
+      after_prefetch <= 8'hFF;
+    end else if (enable & |request) begin
+      if (demand_any)
+        after_demand <= earlier;
+      else
+        after_prefetch <= earlier;
     end
   end
 
