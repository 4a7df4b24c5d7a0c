deliberate test bug: every line end marks the readout as inside a frame, the frame's last line included,
so the readout idling in the gap between frames, and before the next frame's first band, sets BAND_LATE.

diff -u a/build/band_late/src/rtl/rip_expander.sv b/build/band_late/src/rtl/rip_expander.sv
--- a/build/band_late/src/rtl/rip_expander.sv
+++ b/build/band_late/src/rtl/rip_expander.sv
@@ -224,7 +224,7 @@
       if (drain_req) begin
         read_in_frame <= 1'b0;
       end else if (line_end) begin
-        read_in_frame <= !line_frame_end[read_line];
+        read_in_frame <= 1'b1;
       end
       band_wait_last <= band_wait_now;
     end
