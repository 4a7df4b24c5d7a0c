diff --git a/rtl/epidote_rip.sv b/rtl/epidote_rip.sv
--- a/rtl/epidote_rip.sv
+++ b/rtl/epidote_rip.sv
@@ -79,6 +79,7 @@
   logic [15:0]  core_dropped_beats;
   logic [15:0]  core_frame_count;
   logic [9:0]   core_record_count;
+  logic         core_band_wait;
 
   // ALWAYS-ON DOMAIN
   rip_aon #(
@@ -139,7 +140,8 @@
     .core_overflow_line   (core_overflow_line),
     .core_dropped_beats   (core_dropped_beats),
     .core_frame_count     (core_frame_count),
-    .core_record_count    (core_record_count)
+    .core_record_count    (core_record_count),
+    .core_band_wait       (core_band_wait)
   );
 
   // SWITCHED DOMAIN
@@ -171,7 +173,8 @@
     .overflow_line   (core_overflow_line),
     .dropped_beats   (core_dropped_beats),
     .frame_count     (core_frame_count),
-    .record_count    (core_record_count)
+    .record_count    (core_record_count),
+    .band_wait       (core_band_wait)
   );
 
 endmodule
diff --git a/rtl/rip_aon.sv b/rtl/rip_aon.sv
--- a/rtl/rip_aon.sv
+++ b/rtl/rip_aon.sv
@@ -69,7 +69,8 @@
   input  logic [12:0]  core_overflow_line,
   input  logic [15:0]  core_dropped_beats,
   input  logic [15:0]  core_frame_count,
-  input  logic [9:0]   core_record_count
+  input  logic [9:0]   core_record_count,
+  input  logic         core_band_wait
 );
 
   localparam int STATUS_WIDTH = 60;
@@ -96,6 +97,7 @@
   logic [15:0]             dropped_beats_clamped;
   logic [15:0]             frame_count_clamped;
   logic [9:0]              record_count_clamped;
+  logic                    band_wait_clamped;
 
   // RESET SYNCHRONIZERS
   rip_reset_sync u_clk_reset_sync (
@@ -193,7 +195,8 @@
     .overflow_line   (overflow_line_clamped),
     .dropped_beats   (dropped_beats_clamped),
     .frame_count     (frame_count_clamped),
-    .record_count    (record_count_clamped)
+    .record_count    (record_count_clamped),
+    .band_wait       (band_wait_clamped)
   );
 
   // NEIGHBOR BUS STAGES
@@ -237,6 +240,16 @@
   // The always-on chains end on ports directly once stitched.
   assign scan_out[17:16] = 2'd0;
 
+  // BAND WAIT CLAMP
+  // The band wait has a clamp of its own, beside the register logic that reads it.
+  rip_clamp #(
+    .WIDTH (1)
+  ) u_clamp_band_wait (
+    .signal_in  (core_band_wait),
+    .iso_n      (iso_n),
+    .signal_out (band_wait_clamped)
+  );
+
   // STATUS CLAMPS
   assign status_raw = {core_idle,
                        core_rendering,
diff --git a/rtl/rip_core.sv b/rtl/rip_core.sv
--- a/rtl/rip_core.sv
+++ b/rtl/rip_core.sv
@@ -35,7 +35,8 @@
   output logic [12:0]  overflow_line,
   output logic [15:0]  dropped_beats,
   output logic [15:0]  frame_count,
-  output logic [9:0]   record_count
+  output logic [9:0]   record_count,
+  output logic         band_wait
 );
 
   // INTAKE TO DISPATCH
@@ -257,7 +258,8 @@
     .drain_req       (drain_req),
     .idle            (expander_idle),
     .frame_count     (frame_count),
-    .streaming       (expander_streaming)
+    .streaming       (expander_streaming),
+    .band_wait       (band_wait)
   );
 
   // SPAN OVERFLOW TREE
diff --git a/rtl/rip_expander.sv b/rtl/rip_expander.sv
--- a/rtl/rip_expander.sv
+++ b/rtl/rip_expander.sv
@@ -28,7 +28,8 @@
   input  logic                   drain_req,
   output logic                   idle,
   output logic [15:0]            frame_count,
-  output logic                   streaming
+  output logic                   streaming,
+  output logic                   band_wait
 );
 
   // FETCH
@@ -203,6 +204,32 @@
     end
   end
 
+  // BAND WAIT
+  // The readout idles inside a frame only between bands. The wait is stretched by one cycle, since
+  // reg_clk samples every other clk edge and a wait can last a single cycle. A drain clears
+  // read_in_frame, so that the idle cycle in which the readout restarts after a drain that ends
+  // without a core reset is not taken for a wait.
+  logic read_in_frame;                                  // last finished line not its frame's last
+  logic band_wait_now;
+  logic band_wait_last;
+
+  assign band_wait_now = !read_active && !drain_req && read_in_frame;
+  assign band_wait = band_wait_now || band_wait_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_in_frame <= 1'b0;
+      band_wait_last <= 1'b0;
+    end else begin
+      if (drain_req) begin
+        read_in_frame <= 1'b0;
+      end else if (line_end) begin
+        read_in_frame <= !line_frame_end[read_line];
+      end
+      band_wait_last <= band_wait_now;
+    end
+  end
+
   // BEAT FLAGS
   // The flags follow the word through the code, window and toggle registers.
   logic select_valid;
diff --git a/rtl/rip_regs.sv b/rtl/rip_regs.sv
--- a/rtl/rip_regs.sv
+++ b/rtl/rip_regs.sv
@@ -47,7 +47,8 @@
   input  logic [12:0] overflow_line,
   input  logic [15:0] dropped_beats,
   input  logic [15:0] frame_count,
-  input  logic [9:0]  record_count
+  input  logic [9:0]  record_count,
+  input  logic        band_wait
 );
 
   // WORD ADDRESSES
@@ -65,7 +66,7 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h03, 8'(LANES)};
 
   // INTERRUPT BITS
   localparam int IRQ_FRAME_DONE = 0;
@@ -73,11 +74,12 @@
   localparam int IRQ_SPAN_OVERFLOW = 2;
   localparam int IRQ_FRAME_ABORT = 3;
   localparam int IRQ_SUPPLY_FAULT = 4;
+  localparam int IRQ_BAND_LATE = 5;
 
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_set;
-  logic [4:0]  irq_clear;
+  logic [5:0]  irq_status;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_set;
+  logic [5:0]  irq_clear;
 
   logic        write_accept;
   logic [9:0]  write_index;
@@ -92,6 +94,7 @@
   logic        live_record_overflow;
   logic        live_span_overflow;
   logic        live_frame_abort;
+  logic        live_band_wait;
   logic [12:0] live_overflow_line;
   logic [15:0] live_dropped_beats;
   logic [15:0] live_frame_count;
@@ -115,6 +118,7 @@
   assign live_record_overflow = record_overflow & core_valid;
   assign live_span_overflow = span_overflow & core_valid;
   assign live_frame_abort = frame_abort & core_valid;
+  assign live_band_wait = band_wait & core_valid;
   assign live_overflow_line = overflow_line & {13{core_valid}};
   assign live_dropped_beats = dropped_beats & {16{core_valid}};
   assign live_frame_count = frame_count & {16{core_valid}};
@@ -149,7 +153,7 @@
       ctrl_enable <= 1'b0;
       ctrl_negative <= 1'b0;
       frame_bands_m1 <= 8'hFF;
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
     end else if (write_accept && reg_wstrb[0]) begin
       if (write_index == ADDR_CTRL) begin
         ctrl_power <= reg_wdata[0];
@@ -160,7 +164,7 @@
         frame_bands_m1 <= reg_wdata[7:0];
       end
       if (write_index == ADDR_IRQ_ENABLE) begin
-        irq_enable <= reg_wdata[4:0];
+        irq_enable <= reg_wdata[5:0];
       end
     end
   end
@@ -191,14 +195,15 @@
   assign irq_set[IRQ_SPAN_OVERFLOW] = live_span_overflow & ~previous_span_overflow;
   assign irq_set[IRQ_FRAME_ABORT] = live_frame_abort & ~previous_frame_abort;
   assign irq_set[IRQ_SUPPLY_FAULT] = supply_fault;
+  assign irq_set[IRQ_BAND_LATE] = live_band_wait;
 
   // INTERRUPT STATUS
   // A set and a clear in the same cycle leave the bit set.
-  assign irq_clear = (write_accept && reg_wstrb[0] && write_index == ADDR_IRQ_STATUS) ? reg_wdata[4:0] : 5'd0;
+  assign irq_clear = (write_accept && reg_wstrb[0] && write_index == ADDR_IRQ_STATUS) ? reg_wdata[5:0] : 6'd0;
 
   always_ff @(posedge reg_clk or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
-      irq_status <= 5'd0;
+      irq_status <= 6'd0;
       reg_irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
@@ -232,10 +237,10 @@
         read_value[6] = rail_good;
       end
       ADDR_IRQ_STATUS: begin
-        read_value[4:0] = irq_status;
+        read_value[5:0] = irq_status;
       end
       ADDR_IRQ_ENABLE: begin
-        read_value[4:0] = irq_enable;
+        read_value[5:0] = irq_enable;
       end
       ADDR_OVERFLOW_LINE: begin
         read_value[12:0] = live_overflow_line;
