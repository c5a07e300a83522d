diff --git a/rtl/lzc_compressor.sv b/rtl/lzc_compressor.sv
index e666484..2908015 100644
--- a/rtl/lzc_compressor.sv
+++ b/rtl/lzc_compressor.sv
@@ -1,8 +1,11 @@
 // Line compressor of the lane.
 // The raw line is loaded into a 64-byte ring that rotates by four bytes a cycle, so the byte comparators see
 // the current group and its history at fixed places. Match vectors run two groups ahead of the selection loop,
-// which carries the candidate set of the running copy from group to group. Tokens leave one window of four
-// line positions per cycle, each position holding its literal or the copy that ends there.
+// which carries the candidate set of the running copy from group to group, and beside it the set of the copy
+// that would start one position later. When the running copy ends while the later set still covers the next
+// two positions, the copy switches to the later set and its first position becomes a literal. Tokens leave
+// one window of four line positions per cycle, each position holding its literal or the copy that ends there,
+// and a switched copy carries that literal in its own slot.
 module lzc_compressor #(
   parameter int WINDOW = 63
 ) (
@@ -20,7 +23,7 @@ module lzc_compressor #(
   output logic         token_valid,
   output logic         token_first,
   output logic         token_last,
-  output logic [3:0]   token_literal,
+  output logic [3:0]   token_literal,       // with token_copy: the literal goes ahead of the copy
   output logic [3:0]   token_copy,
   output logic [31:0]  token_bytes,
   output logic [5:0]   token_offset,
@@ -217,19 +220,33 @@ module lzc_compressor #(
 
   // selection loop
   // The copy set is empty while no copy runs, and group 0 has all-zero prefixes, so a line never inherits
-  // the previous line's copy. Only the AND with the prefixes, the zero-detect and the final select are on
-  // the loop; the start sets and their first-start chain come from registers.
+  // the previous line's copy. The later set belongs to the copy that would start one position after the
+  // running one, and it stays beside it until the running copy ends. A later start at the next group's
+  // first position is taken from that group's start set, so only a flag is carried for it.
   logic [WINDOW-1:0]        copy_set;
   logic                     copy_live;
+  logic                     copy_deferred;
+  logic [WINDOW-1:0]        later_set;
+  logic                     later_next_group;
   logic                     tail;
+  logic [3:0]               copy_hit;
+  logic [WINDOW-1:0]        later_entry;
+  logic [5:4][WINDOW-1:0]   prefix_ahead;
+  logic [5:2]               later_hit;
+  logic                     defer;
   logic [3:0]               hit;
   logic [3:0][WINDOW-1:0]   start_set;
   logic [3:0]               start_any;
   logic [3:0][WINDOW-1:0]   follow_set;
   logic [3:0]               follow_any;
+  logic [3:0][WINDOW-1:0]   follow_later;
+  logic [3:0]               follow_later_next;
   logic [4:0]               select;
   logic [WINDOW-1:0]        copy_next;
   logic                     live_next;
+  logic                     deferred_next;
+  logic [WINDOW-1:0]        later_next;
+  logic                     later_next_group_next;
   logic [WINDOW-1:0]        end_mask;
   logic [WINDOW-1:0]        end_set;
 
@@ -238,16 +255,37 @@ module lzc_compressor #(
   assign start_set[2] = start_held[2];
   assign start_set[3] = start_held[3];
 
+  assign later_entry = later_set | ({WINDOW{later_next_group}} & start_set[0]);
+
   for (genvar k = 0; k < 4; k++) begin : g_hit
-    assign hit[k] = |(copy_set & prefix_held[k]);
+    assign copy_hit[k] = |(copy_set & prefix_held[k]);
     assign start_any[k] = |start_set[k];
   end
 
+  // The later copy is followed two positions into the next group. The start sets of positions 1 and 2
+  // already reach there, so their products with the first prefixes give those positions without registers.
+  assign prefix_ahead[4] = prefix_held[0] & start_set[1];
+  assign prefix_ahead[5] = prefix_held[1] & start_set[2];
+
+  assign later_hit[2] = |(later_entry & prefix_held[2]);
+  assign later_hit[3] = |(later_entry & prefix_held[3]);
+  assign later_hit[4] = |(later_entry & prefix_ahead[4]);
+  assign later_hit[5] = |(later_entry & prefix_ahead[5]);
+
+  // Switch when the running copy ends before position k and the later one covers k+2, that is, when the
+  // later copy is at least two bytes longer. The later copy then covers at least positions 0 to 2.
+  assign defer = |(~copy_hit & later_hit[5:2]);
+  assign hit = defer ? {later_hit[3], 3'b111} : copy_hit;
+
   assign follow_set[3] = start_set[3];
   assign follow_any[3] = start_any[3];
+  assign follow_later[3] = '0;
+  assign follow_later_next[3] = start_any[3];
   for (genvar k = 0; k < 3; k++) begin : g_follow
     assign follow_set[k] = start_any[k] ? start_set[k] : follow_set[k+1];
     assign follow_any[k] = start_any[k] | follow_any[k+1];
+    assign follow_later[k] = start_any[k] ? start_set[k+1] : follow_later[k+1];
+    assign follow_later_next[k] = ~start_any[k] & follow_later_next[k+1];
   end
 
   assign select[0] = ~hit[0];
@@ -256,7 +294,8 @@ module lzc_compressor #(
   assign select[3] = hit[2] & ~hit[3];
   assign select[4] = hit[3];
 
-  assign copy_next = ({WINDOW{select[4]}} & copy_set & prefix_held[3])
+  assign copy_next = ({WINDOW{select[4] & ~defer}} & copy_set & prefix_held[3])
+                   | ({WINDOW{select[4] & defer}} & later_entry & prefix_held[3])
                    | ({WINDOW{select[0]}} & follow_set[0])
                    | ({WINDOW{select[1]}} & follow_set[1])
                    | ({WINDOW{select[2]}} & follow_set[2])
@@ -266,26 +305,41 @@ module lzc_compressor #(
                    | (select[1] & follow_any[1])
                    | (select[2] & follow_any[2])
                    | (select[3] & follow_any[3]);
+  assign deferred_next = select[4] & (defer | copy_deferred);
+
+  assign later_next = ({WINDOW{select[4] & ~defer}} & later_entry & prefix_held[3])
+                    | ({WINDOW{select[0]}} & follow_later[0])
+                    | ({WINDOW{select[1]}} & follow_later[1])
+                    | ({WINDOW{select[2]}} & follow_later[2]);
+  assign later_next_group_next = (select[0] & follow_later_next[0])
+                               | (select[1] & follow_later_next[1])
+                               | (select[2] & follow_later_next[2])
+                               | (select[3] & follow_later_next[3]);
 
   // set of the copy that ends in this cycle, or of the line's last copy in the cycle after group 15
   assign end_mask = {WINDOW{select[0] | tail}}
                   | ({WINDOW{select[1]}} & prefix_held[0])
                   | ({WINDOW{select[2]}} & prefix_held[1])
                   | ({WINDOW{select[3]}} & prefix_held[2]);
-  assign end_set = copy_set & end_mask;
+  assign end_set = (defer ? later_entry : copy_set) & end_mask;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       copy_live <= 1'b0;
+      copy_deferred <= 1'b0;
+      later_next_group <= 1'b0;
       tail <= 1'b0;
     end else begin
       copy_live <= live_next;
+      copy_deferred <= deferred_next;
+      later_next_group <= later_next_group_next;
       tail <= select_valid & (select_group == 4'd15);
     end
   end
 
   always_ff @(posedge clk) begin
     copy_set <= copy_next;
+    later_set <= later_next;
   end
 
   // token stage registers
@@ -295,6 +349,7 @@ module lzc_compressor #(
   logic [3:0]               decide_hit;
   logic [3:0]               decide_start_any;
   logic                     decide_live;
+  logic                     decide_deferred;
   logic [WINDOW-1:0]        decide_end_set;
   logic [31:0]              decide_bytes;
 
@@ -313,6 +368,7 @@ module lzc_compressor #(
     decide_hit <= hit;
     decide_start_any <= start_any;
     decide_live <= copy_live;
+    decide_deferred <= copy_deferred | defer;
     decide_end_set <= end_set;
     decide_bytes <= select_bytes;
   end
@@ -329,8 +385,12 @@ module lzc_compressor #(
   logic [5:0]   group_base;
   logic [5:0]   end_position;
   logic [5:0]   copy_start;
+  logic [7:0]   start_byte;
   logic [5:0]   copy_length;
   logic [5:0]   copy_offset;
+  logic         deferred_inside;
+  logic [3:0]   window_literal_next;
+  logic [31:0]  window_bytes_next;
 
   assign open = ~decide_hit;
   assign begins = open & decide_start_any;
@@ -367,7 +427,8 @@ module lzc_compressor #(
       end_position = group_base + {4'd0, end_slot};
   end
 
-  assign copy_length = end_position - copy_start - 6'd3;
+  // a switched copy starts one position after the recorded start
+  assign copy_length = end_position - copy_start - 6'd3 - {5'd0, decide_deferred};
 
   always_comb begin
     copy_offset = 6'd0;
@@ -378,8 +439,18 @@ module lzc_compressor #(
   end
 
   always_ff @(posedge clk) begin
-    if (starts)
+    if (starts) begin
       copy_start <= {decide_group, start_slot};
+      start_byte <= decide_bytes[8*start_slot +: 8];
+    end
+  end
+
+  // literal of a switched copy that ends inside the window, in the copy's own slot
+  assign deferred_inside = end_inside & decide_deferred;
+
+  for (genvar k = 0; k < 4; k++) begin : g_window_slot
+    assign window_literal_next[k] = literal[k] | (deferred_inside & (end_slot == 2'(k)));
+    assign window_bytes_next[8*k +: 8] = (deferred_inside & (end_slot == 2'(k))) ? start_byte : decide_bytes[8*k +: 8];
   end
 
   // window registers
@@ -389,6 +460,8 @@ module lzc_compressor #(
   logic         window_end_inside;
   logic [1:0]   window_end_slot;
   logic         window_end_before;
+  logic         window_deferred;
+  logic [7:0]   window_start_byte;
   logic [5:0]   window_offset;
   logic [5:0]   window_length;
   logic [31:0]  window_bytes;
@@ -414,13 +487,15 @@ module lzc_compressor #(
 
   always_ff @(posedge clk) begin
     window_group <= decide_group;
-    window_literal <= literal;
+    window_literal <= window_literal_next;
     window_end_inside <= end_inside;
     window_end_slot <= end_slot;
     window_end_before <= end_before;
+    window_deferred <= decide_deferred;
+    window_start_byte <= start_byte;
     window_offset <= copy_offset;
     window_length <= copy_length;
-    window_bytes <= decide_bytes;
+    window_bytes <= window_bytes_next;
 
     output_group <= window_group;
     output_literal <= window_literal;
@@ -433,16 +508,20 @@ module lzc_compressor #(
 
   // tokens to the packer
   // Window g leaves when the following cycle's detection is known, because its last slot can be a copy end.
+  // Such a copy covers the whole window, so its switched literal can take over slot 3.
+  logic deferred_before;
+
+  assign deferred_before = output_valid & window_end_before & window_deferred;
   assign token_valid = output_valid;
   assign token_first = output_valid & (output_group == 4'd0);
   assign token_last = output_valid & (output_group == 4'd15);
-  assign token_literal = output_literal;
+  assign token_literal = {output_literal[3] | deferred_before, output_literal[2:0]};
   assign token_copy[0] = output_end_inside & (output_end_slot == 2'd0);
   assign token_copy[1] = output_end_inside & (output_end_slot == 2'd1);
   assign token_copy[2] = output_end_inside & (output_end_slot == 2'd2);
   assign token_copy[3] = output_valid & window_end_before;
   assign token_offset = window_end_before ? window_offset : output_offset;
   assign token_length = window_end_before ? window_length : output_length;
-  assign token_bytes = output_bytes;
+  assign token_bytes = {deferred_before ? window_start_byte : output_bytes[31:24], output_bytes[23:0]};
 
 endmodule
