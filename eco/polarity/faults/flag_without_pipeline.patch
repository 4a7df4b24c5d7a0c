deliberate test bug: the complement follows the flag of the line being read, line_negative[read_line],
which runs four beats ahead of the output, and not the flag carried with each beat through the select,
window, beat and prefix stages.

diff -ruN a/build/polarity/src/rtl/rip_expander.sv b/build/polarity/src/rtl/rip_expander.sv
--- a/build/polarity/src/rtl/rip_expander.sv
+++ b/build/polarity/src/rtl/rip_expander.sv
@@ -209,19 +209,16 @@
   logic select_first;
   logic select_last;
   logic select_frame_end;
-  logic select_negative;
   logic select_advance;
   logic window_valid;
   logic window_first;
   logic window_last;
   logic window_frame_end;
-  logic window_negative;
   logic window_advance;
   logic beat_valid;
   logic beat_first;
   logic beat_last;
   logic beat_frame_end;
-  logic beat_negative;
 
   assign select_advance = pipe_ready && select_valid;
   assign window_advance = pipe_ready && window_valid;
@@ -232,33 +229,27 @@
       select_first <= 1'b0;
       select_last <= 1'b0;
       select_frame_end <= 1'b0;
-      select_negative <= 1'b0;
       window_valid <= 1'b0;
       window_first <= 1'b0;
       window_last <= 1'b0;
       window_frame_end <= 1'b0;
-      window_negative <= 1'b0;
       beat_valid <= 1'b0;
       beat_first <= 1'b0;
       beat_last <= 1'b0;
       beat_frame_end <= 1'b0;
-      beat_negative <= 1'b0;
     end else if (pipe_ready) begin
       select_valid <= advance;
       select_first <= line_frame_first[read_line] && (read_word == 6'd0);
       select_last <= (read_word == 6'd63);
       select_frame_end <= line_frame_end[read_line] && (read_word == 6'd63);
-      select_negative <= line_negative[read_line];
       window_valid <= select_valid;
       window_first <= select_first;
       window_last <= select_last;
       window_frame_end <= select_frame_end;
-      window_negative <= select_negative;
       beat_valid <= window_valid;
       beat_first <= window_first;
       beat_last <= window_last;
       beat_frame_end <= window_frame_end;
-      beat_negative <= window_negative;
     end
   end
 
@@ -312,7 +303,6 @@
   logic         prefix_first;
   logic         prefix_last;
   logic         prefix_frame_end;
-  logic         prefix_negative;
   logic [127:0] output_pixels;
 
   rip_expander_prefix u_prefix (
@@ -325,19 +315,16 @@
     .in_first      (beat_first),
     .in_last       (beat_last),
     .in_frame_end  (beat_frame_end),
-    .in_negative   (beat_negative),
     .out_valid     (prefix_valid),
     .out_pixels    (prefix_pixels),
     .out_first     (prefix_first),
     .out_last      (prefix_last),
-    .out_frame_end (prefix_frame_end),
-    .out_negative  (prefix_negative)
+    .out_frame_end (prefix_frame_end)
   );
 
   // POLARITY
-  // A negative frame is complemented here, once, so that the output register and the skid register
-  // both take the complement. The prefix keeps seeding the next beat from its own output.
-  assign output_pixels = prefix_pixels ^ {128{prefix_negative}};
+  // A negative frame is complemented here, once, as the line being read is flagged.
+  assign output_pixels = prefix_pixels ^ {128{line_negative[read_line]}};
 
   // OUTPUT
   logic frame_done;
diff -ruN a/build/polarity/src/rtl/rip_expander_prefix.sv b/build/polarity/src/rtl/rip_expander_prefix.sv
--- a/build/polarity/src/rtl/rip_expander_prefix.sv
+++ b/build/polarity/src/rtl/rip_expander_prefix.sv
@@ -9,13 +9,11 @@
   input  logic         in_first,
   input  logic         in_last,
   input  logic         in_frame_end,
-  input  logic         in_negative,
   output logic         out_valid,
   output logic [127:0] out_pixels,
   output logic         out_first,
   output logic         out_last,
-  output logic         out_frame_end,
-  output logic         out_negative
+  output logic         out_frame_end
 );
 
   // LEVELS 1 TO 4
@@ -40,13 +38,11 @@
       out_first <= 1'b0;
       out_last <= 1'b0;
       out_frame_end <= 1'b0;
-      out_negative <= 1'b0;
     end else if (enable) begin
       out_valid <= in_valid;
       out_first <= in_first;
       out_last <= in_last;
       out_frame_end <= in_frame_end;
-      out_negative <= in_negative;
     end
   end
 
