diff -ruN a/rtl/epidote_rip.sv b/rtl/epidote_rip.sv
--- a/rtl/epidote_rip.sv
+++ b/rtl/epidote_rip.sv
@@ -62,6 +62,7 @@
   logic         core_rst_n;
   logic         core_enable;
   logic [7:0]   core_frame_bands_m1;
+  logic         core_negative;
   logic         core_drain_req;
 
   logic         core_obj_tready;
@@ -123,6 +124,7 @@
     .core_rst_n           (core_rst_n),
     .core_enable          (core_enable),
     .core_frame_bands_m1  (core_frame_bands_m1),
+    .core_negative        (core_negative),
     .core_drain_req       (core_drain_req),
     .core_obj_tready      (core_obj_tready),
     .core_pix_tdata       (core_pix_tdata),
@@ -159,6 +161,7 @@
     .pix_tuser       (core_pix_tuser),
     .enable          (core_enable),
     .frame_bands_m1  (core_frame_bands_m1),
+    .negative        (core_negative),
     .drain_req       (core_drain_req),
     .core_idle       (core_idle),
     .rendering       (core_rendering),
diff -ruN a/rtl/rip_aon.sv b/rtl/rip_aon.sv
--- a/rtl/rip_aon.sv
+++ b/rtl/rip_aon.sv
@@ -52,6 +52,7 @@
   output logic         core_rst_n,
   output logic         core_enable,
   output logic [7:0]   core_frame_bands_m1,
+  output logic         core_negative,
   output logic         core_drain_req,
 
   // FROM THE CORE
@@ -177,6 +178,7 @@
     .reg_irq         (reg_irq),
     .ctrl_power      (ctrl_power),
     .ctrl_enable     (core_enable),
+    .ctrl_negative   (core_negative),
     .frame_bands_m1  (core_frame_bands_m1),
     .power_state     (power_state),
     .rail_good       (rail_good),
diff -ruN a/rtl/rip_core.sv b/rtl/rip_core.sv
--- a/rtl/rip_core.sv
+++ b/rtl/rip_core.sv
@@ -23,6 +23,7 @@
   // CONTROL
   input  logic         enable,
   input  logic [7:0]   frame_bands_m1,
+  input  logic         negative,                  // CTRL.NEGATIVE
   input  logic         drain_req,
 
   // STATUS
@@ -40,6 +41,7 @@
   // INTAKE TO DISPATCH
   logic                    frame_ready;
   logic [7:0]              frame_bands_m1_latched;
+  logic                    frame_negative_latched;
   logic [9:0]              frame_records;
   logic                    store_free;
 
@@ -76,6 +78,7 @@
   // DISPATCH TO LANES
   logic                    msg_push;
   rip_pkg::lane_msg_t      msg;
+  logic                    msg_negative;
   logic [LANES-1:0]        msg_ready;
   logic                    dispatch_busy;
 
@@ -83,6 +86,10 @@
   logic [LANES-1:0]        lane_ready;
   logic [LANES-1:0][7:0]   lane_band;
   logic [LANES-1:0]        lane_frame_last;
+  // A frame opens on lane 0's first line, so only lane 0's polarity is read.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [LANES-1:0]        lane_negative;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [LANES-1:0][27:0]  lane_count;
   logic [LANES-1:0]        lane_ren;
   logic [7:0]              lane_addr;
@@ -110,8 +117,10 @@
     .enable                 (enable),
     .drain                  (drain_req),
     .frame_bands_m1         (frame_bands_m1),
+    .negative               (negative),
     .frame_ready            (frame_ready),
     .frame_bands_m1_latched (frame_bands_m1_latched),
+    .frame_negative_latched (frame_negative_latched),
     .frame_records          (frame_records),
     .store_free             (store_free),
     .intake_record_write    (intake_record_write),
@@ -176,6 +185,7 @@
     .rst_n                   (rst_n),
     .frame_ready             (frame_ready),
     .frame_bands_m1_latched  (frame_bands_m1_latched),
+    .frame_negative_latched  (frame_negative_latched),
     .frame_records           (frame_records),
     .store_free              (store_free),
     .dispatch_record_read    (dispatch_record_read),
@@ -191,6 +201,7 @@
     .dispatch_band_valid     (dispatch_band_valid),
     .msg_push                (msg_push),
     .msg                     (msg),
+    .msg_negative            (msg_negative),
     .msg_ready               (msg_ready),
     .busy                    (dispatch_busy)
   );
@@ -205,10 +216,12 @@
       .rst_n          (rst_n),
       .msg_push       (msg_push),
       .msg            (msg),
+      .msg_negative   (msg_negative),
       .msg_ready      (msg_ready[i]),
       .exp_ready      (lane_ready[i]),
       .exp_band       (lane_band[i]),
       .exp_frame_last (lane_frame_last[i]),
+      .exp_negative   (lane_negative[i]),
       .exp_count      (lane_count[i]),
       .exp_ren        (lane_ren[i]),
       .exp_addr       (lane_addr),
@@ -230,6 +243,7 @@
     .lane_ready      (lane_ready),
     .lane_band       (lane_band),
     .lane_frame_last (lane_frame_last),
+    .lane_negative   (lane_negative[0]),
     .lane_count      (lane_count),
     .lane_ren        (lane_ren),
     .lane_addr       (lane_addr),
diff -ruN a/rtl/rip_dispatch.sv b/rtl/rip_dispatch.sv
--- a/rtl/rip_dispatch.sv
+++ b/rtl/rip_dispatch.sv
@@ -4,6 +4,7 @@
   input  logic               rst_n,
   input  logic               frame_ready,
   input  logic [7:0]         frame_bands_m1_latched,
+  input  logic               frame_negative_latched,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [9:0]         frame_records,        // the lists end at their tails, so the count is not needed
   /* verilator lint_on UNUSEDSIGNAL */
@@ -21,6 +22,7 @@
   input  logic               dispatch_band_valid,
   output logic               msg_push,
   output rip_pkg::lane_msg_t msg,
+  output logic               msg_negative,         // polarity of the frame being walked
   input  logic [LANES-1:0]   msg_ready,
   output logic               busy
 );
@@ -43,6 +45,7 @@
   walk_state_t state;
   logic [7:0]  band;
   logic [7:0]  last_band;
+  logic        frame_negative;
   logic        band_listed;
 
   // Own list of the band, carry list from the band above, carry list being built for the band below
@@ -83,6 +86,7 @@
       state <= IDLE;
       band <= '0;
       last_band <= '0;
+      frame_negative <= 1'b0;
       band_listed <= 1'b0;
       own_pending <= 1'b0;
       carry_pending <= 1'b0;
@@ -96,6 +100,7 @@
           if (frame_ready) begin
             band <= '0;
             last_band <= frame_bands_m1_latched;
+            frame_negative <= frame_negative_latched;
             carry_pending <= 1'b0;
             next_pending <= 1'b0;
             state <= TABLE_READ;
@@ -526,9 +531,12 @@
     end
   end
 
+  // The walk takes the next frame only once the queue is empty, so every message sent carries the
+  // polarity of the frame being walked.
   always_ff @(posedge clk) begin
     if (send) begin
       msg <= queue[read_index];
+      msg_negative <= frame_negative;
     end
   end
 
diff -ruN a/rtl/rip_expander.sv b/rtl/rip_expander.sv
--- a/rtl/rip_expander.sv
+++ b/rtl/rip_expander.sv
@@ -10,6 +10,7 @@
   input  logic [LANES-1:0]       lane_ready,
   input  logic [LANES-1:0][7:0]  lane_band,
   input  logic [LANES-1:0]       lane_frame_last,
+  input  logic                   lane_negative,
   input  logic [LANES-1:0][27:0] lane_count,
   output logic [LANES-1:0]       lane_ren,
   output logic [7:0]             lane_addr,
@@ -37,6 +38,7 @@
   logic        open_frame_first;
   logic        open_frame_end;
   logic        open_band_first;
+  logic        first_negative;
   logic        band_ready;
   logic        item_valid;
   logic        item_marker;
@@ -57,6 +59,7 @@
     .lane_ready       (lane_ready),
     .lane_band        (lane_band),
     .lane_frame_last  (lane_frame_last),
+    .lane_negative    (lane_negative),
     .lane_count       (lane_count),
     .lane_ren         (lane_ren),
     .lane_addr        (lane_addr),
@@ -68,6 +71,7 @@
     .open_frame_first (open_frame_first),
     .open_frame_end   (open_frame_end),
     .open_band_first  (open_band_first),
+    .first_negative   (first_negative),
     .band_ready       (band_ready),
     .item_valid       (item_valid),
     .item_marker      (item_marker),
@@ -91,8 +95,13 @@
   logic [3:0] line_frame_first;
   logic [3:0] line_frame_end;
   logic [3:0] line_band_first;
+  logic [3:0] line_negative;
+  logic       open_negative;
 
   assign lines_ahead = fetch_line - read_line;
+
+  // A frame takes lane 0's polarity on its first line, and every later line that of the line before.
+  assign open_negative = open_frame_first ? first_negative : line_negative[fetch_line - 2'd1];
   assign open_allowed = (lines_ahead <= 2'd1) || ((lines_ahead == 2'd2) && read_active);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -100,10 +109,12 @@
       line_frame_first <= '0;
       line_frame_end <= '0;
       line_band_first <= '0;
+      line_negative <= '0;
     end else if (line_opened) begin
       line_frame_first[fetch_line] <= open_frame_first;
       line_frame_end[fetch_line] <= open_frame_end;
       line_band_first[fetch_line] <= open_band_first;
+      line_negative[fetch_line] <= open_negative;
     end
   end
 
@@ -198,16 +209,19 @@
   logic select_first;
   logic select_last;
   logic select_frame_end;
+  logic select_negative;
   logic select_advance;
   logic window_valid;
   logic window_first;
   logic window_last;
   logic window_frame_end;
+  logic window_negative;
   logic window_advance;
   logic beat_valid;
   logic beat_first;
   logic beat_last;
   logic beat_frame_end;
+  logic beat_negative;
 
   assign select_advance = pipe_ready && select_valid;
   assign window_advance = pipe_ready && window_valid;
@@ -218,27 +232,33 @@
       select_first <= 1'b0;
       select_last <= 1'b0;
       select_frame_end <= 1'b0;
+      select_negative <= 1'b0;
       window_valid <= 1'b0;
       window_first <= 1'b0;
       window_last <= 1'b0;
       window_frame_end <= 1'b0;
+      window_negative <= 1'b0;
       beat_valid <= 1'b0;
       beat_first <= 1'b0;
       beat_last <= 1'b0;
       beat_frame_end <= 1'b0;
+      beat_negative <= 1'b0;
     end else if (pipe_ready) begin
       select_valid <= advance;
       select_first <= line_frame_first[read_line] && (read_word == 6'd0);
       select_last <= (read_word == 6'd63);
       select_frame_end <= line_frame_end[read_line] && (read_word == 6'd63);
+      select_negative <= line_negative[read_line];
       window_valid <= select_valid;
       window_first <= select_first;
       window_last <= select_last;
       window_frame_end <= select_frame_end;
+      window_negative <= select_negative;
       beat_valid <= window_valid;
       beat_first <= window_first;
       beat_last <= window_last;
       beat_frame_end <= window_frame_end;
+      beat_negative <= window_negative;
     end
   end
 
@@ -292,6 +312,8 @@
   logic         prefix_first;
   logic         prefix_last;
   logic         prefix_frame_end;
+  logic         prefix_negative;
+  logic [127:0] output_pixels;
 
   rip_expander_prefix u_prefix (
     .clk           (clk),
@@ -303,13 +325,20 @@
     .in_first      (beat_first),
     .in_last       (beat_last),
     .in_frame_end  (beat_frame_end),
+    .in_negative   (beat_negative),
     .out_valid     (prefix_valid),
     .out_pixels    (prefix_pixels),
     .out_first     (prefix_first),
     .out_last      (prefix_last),
-    .out_frame_end (prefix_frame_end)
+    .out_frame_end (prefix_frame_end),
+    .out_negative  (prefix_negative)
   );
 
+  // POLARITY
+  // A negative frame is complemented here, once, so that the output register and the skid register
+  // both take the complement. The prefix keeps seeding the next beat from its own output.
+  assign output_pixels = prefix_pixels ^ {128{prefix_negative}};
+
   // OUTPUT
   logic frame_done;
   logic output_busy;
@@ -320,7 +349,7 @@
     .scan_en      (scan_en),
     .in_valid     (prefix_valid),
     .in_ready     (pipe_ready),
-    .in_pixels    (prefix_pixels),
+    .in_pixels    (output_pixels),
     .in_first     (prefix_first),
     .in_last      (prefix_last),
     .in_frame_end (prefix_frame_end),
diff -ruN a/rtl/rip_expander_fetch.sv b/rtl/rip_expander_fetch.sv
--- a/rtl/rip_expander_fetch.sv
+++ b/rtl/rip_expander_fetch.sv
@@ -10,6 +10,7 @@
   input  logic [LANES-1:0]       lane_ready,
   input  logic [LANES-1:0][7:0]  lane_band,
   input  logic [LANES-1:0]       lane_frame_last,
+  input  logic                   lane_negative,         // lane 0's band polarity
   input  logic [LANES-1:0][27:0] lane_count,
   output logic [LANES-1:0]       lane_ren,
   output logic [7:0]             lane_addr,
@@ -23,6 +24,7 @@
   output logic                   open_frame_first,
   output logic                   open_frame_end,
   output logic                   open_band_first,
+  output logic                   first_negative,        // polarity of a frame that opens now
   output logic                   band_ready,            // every lane has held the band being fetched for 8 cycles
 
   // SPAN QUEUE
@@ -46,6 +48,7 @@
 
   always_ff @(posedge clk) begin
     frame_last_q <= lane_frame_last;
+    first_negative <= lane_negative;
   end
 
   // LINE WALK
diff -ruN a/rtl/rip_expander_prefix.sv b/rtl/rip_expander_prefix.sv
--- a/rtl/rip_expander_prefix.sv
+++ b/rtl/rip_expander_prefix.sv
@@ -9,11 +9,13 @@
   input  logic         in_first,
   input  logic         in_last,
   input  logic         in_frame_end,
+  input  logic         in_negative,
   output logic         out_valid,
   output logic [127:0] out_pixels,
   output logic         out_first,
   output logic         out_last,
-  output logic         out_frame_end
+  output logic         out_frame_end,
+  output logic         out_negative
 );
 
   // LEVELS 1 TO 4
@@ -38,11 +40,13 @@
       out_first <= 1'b0;
       out_last <= 1'b0;
       out_frame_end <= 1'b0;
+      out_negative <= 1'b0;
     end else if (enable) begin
       out_valid <= in_valid;
       out_first <= in_first;
       out_last <= in_last;
       out_frame_end <= in_frame_end;
+      out_negative <= in_negative;
     end
   end
 
diff -ruN a/rtl/rip_intake.sv b/rtl/rip_intake.sv
--- a/rtl/rip_intake.sv
+++ b/rtl/rip_intake.sv
@@ -10,8 +10,10 @@
   input  logic        enable,                      // CTRL.ENABLE
   input  logic        drain,                       // power-down drain
   input  logic [7:0]  frame_bands_m1,              // FRAME_BANDS
+  input  logic        negative,                    // CTRL.NEGATIVE
   output logic        frame_ready,                 // a complete frame waits in the store
   output logic [7:0]  frame_bands_m1_latched,
+  output logic        frame_negative_latched,
   output logic [9:0]  frame_records,
   input  logic        store_free,                  // pulse: the dispatcher has read the last band
   output logic        intake_record_write,
@@ -79,6 +81,7 @@
       store_busy <= 1'b0;
       obj_tready <= 1'b0;
       frame_bands_m1_latched <= '0;
+      frame_negative_latched <= 1'b0;
     end else begin
       if (beat_start | beat_first) begin
         frame_open <= ~obj_tlast;
@@ -92,6 +95,7 @@
 
       if (beat_start) begin
         frame_bands_m1_latched <= frame_bands_m1;
+        frame_negative_latched <= negative;
       end
 
       // Hold one idle cycle after every record, so that the next record's table read
diff -ruN a/rtl/rip_lane.sv b/rtl/rip_lane.sv
--- a/rtl/rip_lane.sv
+++ b/rtl/rip_lane.sv
@@ -8,11 +8,13 @@
   // MESSAGES FROM THE DISPATCHER
   input  logic msg_push,                            // only after msg_ready was 1 in the cycle before
   input  rip_pkg::lane_msg_t msg,
+  input  logic msg_negative,                        // polarity of the message's frame
   output logic msg_ready,                           // from a register
   // EXPANDING BUFFER
   output logic        exp_ready,                    // the expanding buffer holds a closed band
   output logic [7:0]  exp_band,
   output logic        exp_frame_last,
+  output logic        exp_negative,
   output logic [27:0] exp_count,                    // span count of line k at [7k+6:7k]
   input  logic        exp_ren,
   input  logic [7:0]  exp_addr,                     // {k, index}
@@ -27,7 +29,9 @@
   localparam int MSG_BITS = $bits(rip_pkg::lane_msg_t);
   localparam int QUEUE_DEPTH = 4;
 
+  logic [MSG_BITS:0]  head_entry;                 // polarity and message
   rip_pkg::lane_msg_t head_msg;
+  logic               head_negative;
   logic               head_valid;
   logic               head_pop;
 
@@ -35,6 +39,7 @@
   logic        job_take;
   logic        job_band_end;
   logic        job_frame_last;
+  logic        job_negative;
   logic        job_frame_start;
   logic [7:0]  job_band;
   logic [1:0]  job_line;
@@ -59,6 +64,7 @@
   logic        build_closed;                        // band_end taken, waiting for the swap
   logic [7:0]  build_band;
   logic        build_frame_last;
+  logic        build_negative;
   logic [27:0] build_count;
   logic        swap;
   logic [1:0]  expand_select;                       // expanding buffer, one and two cycles late
@@ -74,20 +80,23 @@
 
   // MESSAGE QUEUE
   rip_lane_fifo #(
-    .WIDTH   (MSG_BITS),
+    .WIDTH   (MSG_BITS + 1),
     .DEPTH   (QUEUE_DEPTH),
     .RESERVE (1)
   ) u_queue (
     .clk        (clk),
     .rst_n      (rst_n),
     .push       (msg_push),
-    .push_data  (msg),
+    .push_data  ({msg_negative, msg}),
     .ready      (msg_ready),
     .pop        (head_pop),
     .head_valid (head_valid),
-    .head_data  (head_msg)
+    .head_data  (head_entry)
   );
 
+  assign head_negative = head_entry[MSG_BITS];
+  assign head_msg = head_entry[MSG_BITS-1:0];
+
   // EDGES
   rip_lane_edge #(
     .LANES (LANES),
@@ -97,11 +106,13 @@
     .rst_n           (rst_n),
     .msg_valid       (head_valid),
     .msg             (head_msg),
+    .msg_negative    (head_negative),
     .msg_pop         (head_pop),
     .job_valid       (job_valid),
     .job_take        (job_take),
     .job_band_end    (job_band_end),
     .job_frame_last  (job_frame_last),
+    .job_negative    (job_negative),
     .job_frame_start (job_frame_start),
     .job_band        (job_band),
     .job_line        (job_line),
@@ -158,16 +169,19 @@
       build_closed <= 1'b0;
       build_band <= 8'd0;
       build_frame_last <= 1'b0;
+      build_negative <= 1'b0;
       build_count <= '0;
       exp_ready <= 1'b0;
       exp_band <= 8'd0;
       exp_frame_last <= 1'b0;
+      exp_negative <= 1'b0;
       exp_count <= '0;
     end else begin
       if (job_take && job_band_end) begin
         build_closed <= 1'b1;
         build_band <= job_band;
         build_frame_last <= job_frame_last;
+        build_negative <= job_negative;
       end
       for (int line = 0; line < 4; line++) begin
         if (count_write && (count_line == 2'(line))) begin
@@ -181,6 +195,7 @@
         exp_ready <= 1'b1;
         exp_band <= build_band;
         exp_frame_last <= build_frame_last;
+        exp_negative <= build_negative;
         exp_count <= build_count;
       end else if (exp_release) begin
         exp_ready <= 1'b0;
diff -ruN a/rtl/rip_lane_edge.sv b/rtl/rip_lane_edge.sv
--- a/rtl/rip_lane_edge.sv
+++ b/rtl/rip_lane_edge.sv
@@ -8,12 +8,14 @@
   // MESSAGE QUEUE HEAD
   input  logic               msg_valid,
   input  rip_pkg::lane_msg_t msg,
+  input  logic               msg_negative,
   output logic               msg_pop,
   // LINE JOBS
   output logic               job_valid,
   input  logic               job_take,
   output logic               job_band_end,
   output logic               job_frame_last,
+  output logic               job_negative,
   output logic               job_frame_start,       // first job of a new frame
   output logic [7:0]         job_band,
   output logic [1:0]         job_line,
@@ -27,6 +29,7 @@
   localparam int STAGES = 4;
 
   typedef struct packed {
+    logic        negative;
     logic        band_end;
     logic        frame_last;
     logic        frame_start;
@@ -55,6 +58,7 @@
   assign line_number = 13'(msg.band) * 13'(4 * LANES) + 13'(offset);
 
   always_comb begin
+    issue_tag.negative = msg_negative;
     issue_tag.band_end = msg.band_end;
     issue_tag.frame_last = msg.frame_last;
     issue_tag.frame_start = frame_closed && (msg.band == 8'd0);
@@ -126,6 +130,7 @@
   assign job_valid = valid[STAGES-1];
   assign job_band_end = tags[STAGES-1].band_end;
   assign job_frame_last = tags[STAGES-1].frame_last;
+  assign job_negative = tags[STAGES-1].negative;
   assign job_frame_start = tags[STAGES-1].frame_start;
   assign job_band = tags[STAGES-1].band;
   assign job_line = tags[STAGES-1].line;
diff -ruN a/rtl/rip_regs.sv b/rtl/rip_regs.sv
--- a/rtl/rip_regs.sv
+++ b/rtl/rip_regs.sv
@@ -28,6 +28,7 @@
   // CONTROL
   output logic        ctrl_power,
   output logic        ctrl_enable,
+  output logic        ctrl_negative,
   output logic [7:0]  frame_bands_m1,
 
   // SEQUENCER
@@ -64,7 +65,7 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h02, 8'(LANES)};
 
   // INTERRUPT BITS
   localparam int IRQ_FRAME_DONE = 0;
@@ -146,12 +147,14 @@
     if (!reg_rst_n) begin
       ctrl_power <= 1'b0;
       ctrl_enable <= 1'b0;
+      ctrl_negative <= 1'b0;
       frame_bands_m1 <= 8'hFF;
       irq_enable <= 5'd0;
     end else if (write_accept && reg_wstrb[0]) begin
       if (write_index == ADDR_CTRL) begin
         ctrl_power <= reg_wdata[0];
         ctrl_enable <= reg_wdata[1];
+        ctrl_negative <= reg_wdata[2];
       end
       if (write_index == ADDR_FRAME_BANDS) begin
         frame_bands_m1 <= reg_wdata[7:0];
@@ -217,6 +220,7 @@
       ADDR_CTRL: begin
         read_value[0] = ctrl_power;
         read_value[1] = ctrl_enable;
+        read_value[2] = ctrl_negative;
       end
       ADDR_FRAME_BANDS: begin
         read_value[7:0] = frame_bands_m1;
