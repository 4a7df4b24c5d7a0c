deliberate test bug: a negative frame is complemented as the output register loads a beat from the
prefix, and not before the output stage, so the skid register keeps the beat uncomplemented.

diff -ruN a/build/polarity/src/rtl/rip_expander.sv b/build/polarity/src/rtl/rip_expander.sv
--- a/build/polarity/src/rtl/rip_expander.sv
+++ b/build/polarity/src/rtl/rip_expander.sv
@@ -335,9 +335,8 @@
   );
 
   // POLARITY
-  // A negative frame is complemented here, once, so that the output register and the skid register
-  // both take the complement. The prefix keeps seeding the next beat from its own output.
-  assign output_pixels = prefix_pixels ^ {128{prefix_negative}};
+  // The output stage complements a negative frame as its register loads.
+  assign output_pixels = prefix_pixels;
 
   // OUTPUT
   logic frame_done;
@@ -353,6 +352,7 @@
     .in_first     (prefix_first),
     .in_last      (prefix_last),
     .in_frame_end (prefix_frame_end),
+    .in_negative  (prefix_negative),
     .pix_tdata    (pix_tdata),
     .pix_tvalid   (pix_tvalid),
     .pix_tready   (pix_tready),
diff -ruN a/build/polarity/src/rtl/rip_expander_output.sv b/build/polarity/src/rtl/rip_expander_output.sv
--- a/build/polarity/src/rtl/rip_expander_output.sv
+++ b/build/polarity/src/rtl/rip_expander_output.sv
@@ -9,6 +9,7 @@
   input  logic         in_first,
   input  logic         in_last,
   input  logic         in_frame_end,
+  input  logic         in_negative,
   output logic [127:0] pix_tdata,
   output logic         pix_tvalid,
   input  logic         pix_tready,
@@ -47,7 +48,7 @@
     if (skid_valid) begin
       loaded = {1'b1, skid_frame_end, skid_first, skid_last, skid_pixels};
     end else if (accept) begin
-      loaded = {1'b1, in_frame_end, in_first, in_last, in_pixels};
+      loaded = {1'b1, in_frame_end, in_first, in_last, in_pixels ^ {128{in_negative}}};
     end else begin
       loaded = {1'b0, current[130:0]};
     end
