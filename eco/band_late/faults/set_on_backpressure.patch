deliberate test bug: the band wait is taken from the readout not advancing rather than not active, so
back-pressure that stalls the readout inside a frame sets BAND_LATE.

diff -u a/build/band_late/src/rtl/rip_expander.sv b/build/band_late/src/rtl/rip_expander.sv
--- a/build/band_late/src/rtl/rip_expander.sv
+++ b/build/band_late/src/rtl/rip_expander.sv
@@ -213,7 +213,7 @@
   logic band_wait_now;
   logic band_wait_last;
 
-  assign band_wait_now = !read_active && !drain_req && read_in_frame;
+  assign band_wait_now = !advance && !drain_req && read_in_frame;
   assign band_wait = band_wait_now || band_wait_last;
 
   always_ff @(posedge clk or negedge rst_n) begin
