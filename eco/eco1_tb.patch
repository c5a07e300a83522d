diff --git a/tb/README.rst b/tb/README.rst
index 36ad0fe..e3a30e7 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,7 +33,9 @@ reset has acted.
 WINDOW cannot be read from the ports, so both benches carry the lane's default of 32 as a local parameter.
 If the lane's default changes, that parameter must change with it. The lane bench reads
 compress_window32.hex at 32 and compress.hex at 63, and at any other value it checks those raw lines against
-its own reference alone.
+its own reference alone. In the ECO 1 revision the lanes compress by the lazy rule, so both benches
+set LAZY and expect lazy streams on packed_out and mem_wr, and the lane bench reads compress_lazy_window32.hex
+at 32 and compress_lazy.hex at 63.
 
 Runs
 ----
diff --git a/tb/lzc_lane_tb.sv b/tb/lzc_lane_tb.sv
index 0306db4..96e65ed 100644
--- a/tb/lzc_lane_tb.sv
+++ b/tb/lzc_lane_tb.sv
@@ -6,6 +6,7 @@ module lzc_lane_tb;
 
   // The lane's default window; the bench can't read the parameter, so change both together.
   localparam int WINDOW = 32;
+  localparam bit LAZY = 1'b1;
   localparam int MAX_RECORDS = 4096;
   localparam int ERROR_LIMIT = 20;
 
@@ -158,7 +159,7 @@ module lzc_lane_tb;
     item.raw = raw;
     item.enable = enable;
     item.tag = 16'(random32());
-    item.expected = compress_line(raw, enable, WINDOW);
+    item.expected = compress_line(raw, enable, WINDOW, LAZY);
     item.start_cycle = 0;
     item.out_cycle = 0;
     write_queue.push_back(item);
@@ -679,12 +680,15 @@ module lzc_lane_tb;
     packed_line_t reference;
     line_t raw;
 
-    path = (WINDOW == 32) ? "tests/cases/compress_window32.hex" : "tests/cases/compress.hex";
+    if (LAZY)
+      path = (WINDOW == 32) ? "tests/cases/compress_lazy_window32.hex" : "tests/cases/compress_lazy.hex";
+    else
+      path = (WINDOW == 32) ? "tests/cases/compress_window32.hex" : "tests/cases/compress.hex";
     count = load_compress(path);
     disabled = 0;
     for (int i = 0; i < count; i++) begin
       raw = compress_records[i][511:0];
-      reference = compress_line(raw, 1, WINDOW);
+      reference = compress_line(raw, 1, WINDOW, LAZY);
       if (WINDOW == 63 || WINDOW == 32) begin
         if (reference.size !== compress_records[i][1030:1024] || reference.image !== compress_records[i][1023:512])
           fail($sformatf("bench reference disagrees with %s record %0d (size %0d, file %0d)", path, i,
diff --git a/tb/lzc_ref_pkg.sv b/tb/lzc_ref_pkg.sv
index fa1628a..eccc85d 100644
--- a/tb/lzc_ref_pkg.sv
+++ b/tb/lzc_ref_pkg.sv
@@ -82,17 +82,49 @@ package lzc_ref_pkg;
       return (int'(stream.count) + 7) / 8;
     endfunction
 
-    // greedy compressor
-    static function packed_line_t compress_line(line_t line, bit enable, int window);
+    // greedy copy at one position, length 0 where none starts
+    static function void longest_copy(logic [7:0] bytes [64], int position, int window, output int length,
+                                      output int offset);
+      logic [63:0] candidates;
+      logic [63:0] survivors;
+
+      candidates = '0;
+      if (position <= 60)
+        for (int d = 1; d <= position && d <= window; d++)
+          candidates[d] = bytes[position] == bytes[position - d] && bytes[position + 1] == bytes[position + 1 - d]
+                       && bytes[position + 2] == bytes[position + 2 - d] && bytes[position + 3] == bytes[position + 3 - d];
+      length = 0;
+      offset = 0;
+      if (candidates == 0)
+        return;
+
+      length = 4;
+      while (length < 63 && position + length < 64) begin
+        survivors = '0;
+        for (int d = 1; d <= position && d <= window; d++)
+          survivors[d] = candidates[d] && bytes[position + length] == bytes[position + length - d];
+        if (survivors == 0)
+          break;
+        candidates = survivors;
+        length++;
+      end
+      for (int d = 63; d >= 1; d--)
+        if (candidates[d])
+          offset = d;
+    endfunction
+
+    // greedy compressor, or lazy: a literal and the next position's copy as it stands when that copy is
+    // at least two bytes longer
+    static function packed_line_t compress_line(line_t line, bit enable, int window, bit lazy = 1'b0);
       packed_line_t result;
       logic [7:0]   bytes [64];
       logic [511:0] stream;
       int           count;
       int           position;
-      logic [63:0]  candidates;
-      logic [63:0]  survivors;
       int           length;
       int           offset;
+      int           later_length;
+      int           later_offset;
 
       for (int i = 0; i < 64; i++)
         bytes[i] = line[8*i +: 8];
@@ -101,27 +133,20 @@ package lzc_ref_pkg;
       count = 0;
       position = 0;
       while (position < 64) begin
-        candidates = '0;
-        if (position <= 60)
-          for (int d = 1; d <= position && d <= window; d++)
-            candidates[d] = bytes[position] == bytes[position - d] && bytes[position + 1] == bytes[position + 1 - d]
-                         && bytes[position + 2] == bytes[position + 2 - d] && bytes[position + 3] == bytes[position + 3 - d];
-
-        if (candidates != 0) begin
-          length = 4;
-          while (length < 63 && position + length < 64) begin
-            survivors = '0;
-            for (int d = 1; d <= position && d <= window; d++)
-              survivors[d] = candidates[d] && bytes[position + length] == bytes[position + length - d];
-            if (survivors == 0)
-              break;
-            candidates = survivors;
-            length++;
+        longest_copy(bytes, position, window, length, offset);
+        if (length > 0 && lazy && position < 63) begin
+          longest_copy(bytes, position + 1, window, later_length, later_offset);
+          if (later_length >= length + 2) begin
+            if (count + 9 <= 512)
+              stream[count +: 9] = {bytes[position], 1'b0};
+            count += 9;
+            position++;
+            length = later_length;
+            offset = later_offset;
           end
-          offset = 0;
-          for (int d = 63; d >= 1; d--)
-            if (candidates[d])
-              offset = d;
+        end
+
+        if (length > 0) begin
           if (count + 13 <= 512)
             stream[count +: 13] = {6'(length - 4), 6'(offset), 1'b1};
           count += 13;
@@ -521,8 +546,8 @@ package lzc_ref_pkg;
     return lzc_reference::stream_size(stream);
   endfunction
 
-  function automatic packed_line_t compress_line(line_t line, bit enable, int window);
-    return lzc_reference::compress_line(line, enable, window);
+  function automatic packed_line_t compress_line(line_t line, bit enable, int window, bit lazy = 1'b0);
+    return lzc_reference::compress_line(line, enable, window, lazy);
   endfunction
 
   function automatic expanded_t decompress_line(logic [511:0] stored, int size, int beats);
diff --git a/tb/lzc_top_tb.sv b/tb/lzc_top_tb.sv
index 62a3bd8..fea1db9 100644
--- a/tb/lzc_top_tb.sv
+++ b/tb/lzc_top_tb.sv
@@ -6,6 +6,7 @@ module lzc_top_tb;
 
   // The lanes' default window; the bench can't read the parameter, so change both together.
   localparam int WINDOW = 32;
+  localparam bit LAZY = 1'b1;
   localparam int MAX_RECORDS = 4096;
   localparam int ERROR_LIMIT = 20;
   localparam real HCLK_NS = 2.5;
@@ -223,7 +224,7 @@ module lzc_top_tb;
     write_line_t item;
     item.raw = raw;
     item.tag = 16'(random32());
-    item.compressed = compress_line(raw, 1, WINDOW);
+    item.compressed = compress_line(raw, 1, WINDOW, LAZY);
     item.allow_compressed = 0;
     item.allow_raw = 0;
     item.complete = 0;
