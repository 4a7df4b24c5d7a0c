diff -ruN a/model/rip_model_pkg.sv b/model/rip_model_pkg.sv
--- a/model/rip_model_pkg.sv
+++ b/model/rip_model_pkg.sv
@@ -5,6 +5,15 @@
 
   localparam int EDGE_MAX = (1 << 21) - 1;        // largest x_left or x_right, 8191.996 pixels
 
+  // REGISTER VALUES
+  localparam logic [7:0] ID_VERSION = 8'd2;
+  localparam int CTRL_BITS = 3;                   // POWER, ENABLE, NEGATIVE
+  localparam int CTRL_NEGATIVE_BIT = 2;
+
+  function automatic logic [31:0] id_register(int lanes);
+    return {16'h5249, ID_VERSION, 8'(lanes)};
+  endfunction
+
   typedef struct {
     int start;
     int stop;                                     // exclusive
@@ -90,9 +99,11 @@
 
     pixel_span_t spans[$];
     bit overflow;                                 // a merge on this line left 65 spans
+    bit negative;                                 // the line's frame was taken with CTRL.NEGATIVE
 
     function new();
       overflow = 0;
+      negative = 0;
     endfunction
 
     function void merge(pixel_span_t span, bit dark);
@@ -162,7 +173,7 @@
           line[pixel] = 1'b1;
         end
       end
-      return line;
+      return negative ? ~line : line;
     endfunction
 
     function string describe();
@@ -176,6 +187,9 @@
       if (spans.size() > 8) begin
         text = {text, " ..."};
       end
+      if (negative) begin
+        text = {text, ", negative"};
+      end
       return text;
     endfunction
 
@@ -186,15 +200,18 @@
   class frame_model;
 
     int lines;
+    bit negative;                                 // CTRL.NEGATIVE at the frame's first beat
     record_t records[$];                          // stored records in file order
 
-    function new(int frame_lines);
+    function new(int frame_lines, bit frame_negative = 0);
       lines = frame_lines;
+      negative = frame_negative;
     endfunction
 
     function line_model render(int line);
       line_model result;
       result = new();
+      result.negative = negative;
       foreach (records[i]) begin
         if (covers(records[i], line)) begin
           result.merge(record_span(records[i], line), records[i].dark);
@@ -233,8 +250,9 @@
       frame_abort = 0;
     endfunction
 
-    // Takes one accepted beat and returns the frame that it completes, or null.
-    function frame_model take(logic [63:0] data, bit last, bit user, int frame_lines);
+    // Takes one accepted beat and returns the frame that it completes, or null. The frame's height
+    // and polarity are those in force when its first beat is taken.
+    function frame_model take(logic [63:0] data, bit last, bit user, int frame_lines, bit negative = 0);
       frame_model done;
       record_t record;
       done = null;
@@ -247,7 +265,7 @@
         frame_abort = frame_open;
         record_overflow = 0;
         frame_open = 1;
-        frame = new(frame_lines);
+        frame = new(frame_lines, negative);
         have_first_beat = 0;
       end else if (!frame_open) begin
         if (dropped_beats < 16'hffff) begin
