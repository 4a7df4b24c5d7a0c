diff -ruN a/tb/epidote_rip_tb.sv b/tb/epidote_rip_tb.sv
--- a/tb/epidote_rip_tb.sv
+++ b/tb/epidote_rip_tb.sv
@@ -36,6 +36,7 @@
 
   localparam logic [31:0] CTRL_RUN = 32'h3;       // POWER and ENABLE
   localparam logic [31:0] CTRL_DOWN = 32'h2;      // ENABLE alone
+  localparam logic [31:0] CTRL_NEGATIVE = 32'h1 << CTRL_NEGATIVE_BIT;
 
   // DESIGN PORTS
   logic         clk;
@@ -234,9 +235,12 @@
   bit           no_idle_check;
   int           idle_cycles;
   int           frames_started;                   // object beats taken with obj_tuser
+  realtime      frame_start_ns;                   // the last of them
+  int           ones_beats;                       // pixel beats of all ones
 
   int           pix_ready_percent;
   bit           pix_ready_low;
+  bit           pix_ready_alternate;              // pix_tready low on every other cycle
   logic         pix_held;
   logic [127:0] pix_held_data;
   logic         pix_held_last;
@@ -250,7 +254,9 @@
   logic         reg_sync2;
   int           reg_reset_epoch;
   bit           reg_released;
-  logic [1:0]   ctrl_shadow;
+  logic [CTRL_BITS-1:0] ctrl_shadow;
+  logic [CTRL_BITS-1:0] ctrl_before;              // before the last write of CTRL
+  realtime      ctrl_write_ns;                    // when that write was taken
   logic [7:0]   frame_bands_shadow;
   logic [4:0]   irq_enable_shadow;
   logic [4:0]   irq_expected;                     // IRQ_STATUS bits the bench knows are set
@@ -363,8 +369,11 @@
     no_idle_check = 0;
     idle_cycles = 0;
     frames_started = 0;
+    frame_start_ns = 0.0;
+    ones_beats = 0;
     pix_ready_percent = 100;
     pix_ready_low = 0;
+    pix_ready_alternate = 0;
     pix_held = 1'b0;
     pix_held_data = '0;
     pix_held_last = 1'b0;
@@ -376,6 +385,8 @@
     reg_reset_epoch = 0;
     reg_released = 0;
     ctrl_shadow = '0;
+    ctrl_before = '0;
+    ctrl_write_ns = -1.0;
     frame_bands_shadow = 8'hff;
     irq_enable_shadow = '0;
     irq_expected = '0;
@@ -419,6 +430,15 @@
     peak_pending = 0;
   endfunction
 
+  // A write of CTRL reaches the intake one clk edge after the reg_clk edge that takes it, so a first
+  // beat taken at that same edge keeps the old NEGATIVE.
+  function automatic bit negative_taken();
+    if (ctrl_write_ns == $realtime) begin
+      return ctrl_before[CTRL_NEGATIVE_BIT];
+    end
+    return ctrl_shadow[CTRL_NEGATIVE_BIT];
+  endfunction
+
   function automatic void take_object_beat();
     frame_model done;
     bit overflow_before;
@@ -427,8 +447,9 @@
     abort_before = intake.frame_abort;
     if (obj_tuser) begin
       frames_started++;
+      frame_start_ns = $realtime;
     end
-    done = intake.take(obj_tdata, obj_tlast, obj_tuser, frame_lines());
+    done = intake.take(obj_tdata, obj_tlast, obj_tuser, frame_lines(), negative_taken());
     if (done != null) begin
       expected_frames.push_back(done);
     end
@@ -542,6 +563,9 @@
       end
       line_failed = 1;
     end
+    if (pix_tdata === '1) begin
+      ones_beats++;
+    end
     if (pix_tlast !== expected_last || pix_tuser !== expected_user) begin
       fail($sformatf("frame %0d line %0d beat %0d: pix_tlast %b pix_tuser %b, expected %b %b",
                      frames_checked, pix_line, pix_beat, pix_tlast, pix_tuser, expected_last, expected_user));
@@ -689,7 +713,8 @@
     end
 
     // bitmap stream and neighbor
-    pix_tready <= armed && !pix_ready_low && $urandom_range(99) < pix_ready_percent;
+    pix_tready <= armed && !pix_ready_low && (pix_ready_alternate ? pix_tready !== 1'b1 :
+                                                                    $urandom_range(99) < pix_ready_percent);
     if (bus_toggle_all) begin
       bus_in_data <= ~bus_in_data ^ {224'd0, $urandom()};
       bus_in_valid <= ~bus_in_valid;
@@ -713,7 +738,7 @@
   endfunction
 
   function automatic logic [31:0] id_value();
-    return {16'h5249, 8'h01, 8'(lanes)};
+    return id_register(lanes);
   endfunction
 
   function automatic void reset_register_shadows();
@@ -736,7 +761,7 @@
         read_data = id_value();
         read_data_known = lanes_known;
       end
-      ADDRESS_CTRL[11:2]: read_data = {30'd0, ctrl_shadow};
+      ADDRESS_CTRL[11:2]: read_data = 32'(ctrl_shadow);
       ADDRESS_FRAME_BANDS[11:2]: read_data = {24'd0, frame_bands_shadow};
       ADDRESS_IRQ_ENABLE[11:2]: read_data = {27'd0, irq_enable_shadow};
       default: begin
@@ -752,7 +777,11 @@
     write_response = writable(reg_awaddr) ? OKAY : SLVERR;
     if (reg_wstrb[0]) begin
       case (reg_awaddr[11:2])
-        ADDRESS_CTRL[11:2]: ctrl_shadow = reg_wdata[1:0];
+        ADDRESS_CTRL[11:2]: begin
+          ctrl_before = ctrl_shadow;
+          ctrl_write_ns = $realtime;
+          ctrl_shadow = reg_wdata[CTRL_BITS-1:0];
+        end
         ADDRESS_FRAME_BANDS[11:2]: frame_bands_shadow = reg_wdata[7:0];
         ADDRESS_IRQ_ENABLE[11:2]: irq_enable_shadow = reg_wdata[4:0];
         ADDRESS_IRQ_STATUS[11:2]: irq_expected = irq_expected & ~reg_wdata[4:0];
@@ -1178,6 +1207,18 @@
     end
   endtask
 
+  task automatic wait_frame_start(int count, int limit);
+    longint start;
+    start = clk_cycle;
+    while (frames_started < count) begin
+      @(negedge clk);
+      if (clk_cycle - start > limit) begin
+        fail($sformatf("%0d frames started, waited for %0d", frames_started, count));
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_beats(int count, int limit);
     longint start;
     start = clk_cycle;
@@ -1216,14 +1257,19 @@
 
   // POWER AND RESET
 
+  // POWER and ENABLE as given, with NEGATIVE as it stands
+  function automatic logic [31:0] ctrl_keeping(logic [31:0] value);
+    return value | (ctrl_shadow[CTRL_NEGATIVE_BIT] ? CTRL_NEGATIVE : 32'd0);
+  endfunction
+
   task automatic power_up(int bands);
     write_register(ADDRESS_FRAME_BANDS, 32'(bands - 1));
-    write_register(ADDRESS_CTRL, CTRL_RUN);
+    write_register(ADDRESS_CTRL, ctrl_keeping(CTRL_RUN));
     wait_state(STATE_RUN, 400 + 2 * rail_rise_delay + 2 * rail_fall_delay);
   endtask
 
   task automatic power_down();
-    write_register(ADDRESS_CTRL, CTRL_DOWN);
+    write_register(ADDRESS_CTRL, ctrl_keeping(CTRL_DOWN));
     wait_state(STATE_OFF, 4000);
   endtask
 
@@ -1231,6 +1277,31 @@
     write_register(ADDRESS_FRAME_BANDS, 32'(bands - 1));
   endtask
 
+  task automatic set_negative(bit negative);
+    write_register(ADDRESS_CTRL, {29'd0, negative, ctrl_shadow[1:0]});
+  endtask
+
+  // Offers a frame whose first beat is taken at the reg_clk edge that takes a write of CTRL (offset 0),
+  // or one clk edge later (offset 1). The intake must be ready and the DMA without gaps.
+  task automatic frame_beside_ctrl_write(record_list_t records, logic [31:0] ctrl, int offset);
+    access_t access;
+    int started;
+    started = frames_started;
+    wait_clk_phase(offset == 0 ? 0 : 1);
+    if (obj_tready !== 1'b1 || dma_queue.size() != 0) begin
+      fail("intake not ready for a frame beside a write of CTRL");
+    end
+    send_frame(records);
+    if (offset == 0) begin
+      @(negedge clk);
+    end
+    write_access(ADDRESS_CTRL, ctrl, 4'hf, access, 1);
+    wait_frame_start(started + 1, 100);
+    check_value("reg_clk cycles to accept the write of CTRL beside a first beat", access.cycles, 1);
+    check_value("clk edges from the write of CTRL to the first beat",
+                $rtoi((frame_start_ns - ctrl_write_ns) / period_ns + 0.5), offset);
+  endtask
+
   // rst_n low for a number of clk cycles, from the falling clk edge where it is called.
   task automatic pulse_core_reset(int cycles);
     core_released = 0;
@@ -1261,7 +1332,7 @@
     reg_cycles(3);
 
     read_register(ADDRESS_ID, id);
-    if (id[31:8] !== 24'h5249_01 || (id[7:0] !== 8'd4 && id[7:0] !== 8'd8)) begin
+    if (id[31:8] !== {16'h5249, ID_VERSION} || (id[7:0] !== 8'd4 && id[7:0] !== 8'd8)) begin
       fail($sformatf("ID reads 0x%08h", id));
     end else begin
       lanes = int'(id[7:0]);
@@ -1285,6 +1356,15 @@
     write_register(ADDRESS_IRQ_STATUS, 32'h1f);
   endtask
 
+  // Polarity of the frame that the model last opened
+  function automatic void check_polarity(string what, bit negative);
+    if (intake.frame == null) begin
+      fail($sformatf("%s: no frame taken", what));
+    end else begin
+      check_value($sformatf("%s: NEGATIVE taken", what), intake.frame.negative, negative);
+    end
+  endfunction
+
   // WORKLOAD
   task automatic test_workload();
     record_list_t first;
@@ -1327,9 +1407,10 @@
     set_bands(2);
     first = random_scene(lines, 60);
     second = random_scene(lines, 80);
+    set_negative(1);
     start_traffic();
 
-    // reset while one frame streams and the next is taken in
+    // reset while one frame streams and the next is taken in, both negative
     send_frame(first);
     send_frame(second);
     wait_beats(2 * first.size() + 6, 60000);
@@ -1351,11 +1432,12 @@
       fail("no beat dropped after rst_n");
     end
     expect_register(ADDRESS_DROPPED_BEATS, intake.dropped_beats, "DROPPED_BEATS after rst_n");
-    expect_register(ADDRESS_CTRL, CTRL_RUN, "CTRL after rst_n");
+    expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL after rst_n");
     expect_register(ADDRESS_STATUS, STATE_RUN, "power state after rst_n", 32'h7);
     send_frame(second);
     wait_frames(200000);
     check_value("frames after rst_n", frames_done, 1);
+    check_polarity("frame after rst_n", 1);
     expect_register(ADDRESS_FRAME_COUNT, 1, "FRAME_COUNT after rst_n");
   endtask
 
@@ -1369,7 +1451,8 @@
     clear_irq();
     start_traffic();
 
-    // reset while a frame streams and register accesses run
+    // reset while a negative frame streams and register accesses run
+    set_negative(1);
     send_frame(scene);
     wait_line(lines / 3, 100000);
     pix_withdraw_allowed = 1;
@@ -1393,6 +1476,7 @@
     send_frame(scene);
     wait_frames(200000);
     check_value("frames after reg_rst_n", frames_done, 1);
+    check_polarity("frame after reg_rst_n", 0);
   endtask
 
   // RESETS AT MINIMUM LENGTH
@@ -1492,7 +1576,12 @@
     wait_frames(200000);
     check_value("frames after the held beat", frames_done, 1);
 
-    // commanded power-down while a line waits for pix_tready
+    // NEGATIVE from here on. It lies in the always-on registers, so every power cycle below keeps it,
+    // and each frame taken after a power-up is negative.
+    set_negative(1);
+    expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL with NEGATIVE set");
+
+    // commanded power-down while a line of a negative frame waits for pix_tready
     scene = random_scene(lines, 40);
     send_frame(scene);
     wait_line(5, 100000);
@@ -1501,7 +1590,7 @@
     end
     pix_ready_low = 1;
     line = pix_line;
-    write_register(ADDRESS_CTRL, CTRL_DOWN);
+    write_register(ADDRESS_CTRL, ctrl_keeping(CTRL_DOWN));
     reg_cycles(40);
     expect_register(ADDRESS_STATUS, STATE_DRAIN, "power state and idle while the line waits", 32'h17);
     check_value("pwr_rail_on while the line waits", pwr_rail_on, 1);
@@ -1510,16 +1599,19 @@
     wait_state(STATE_OFF, 4000);
     check_value("lines finished before the clamps closed", flushed_line, line + 1);
     check_value("beats of the next line before the clamps closed", flushed_beat, 0);
+    expect_register(ADDRESS_CTRL, CTRL_DOWN | CTRL_NEGATIVE, "CTRL while powered down");
     power_up(2);
+    expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL after power-up");
     send_frame(scene);
     wait_frames(200000);
     check_value("frames after the drain", frames_done, 1);
+    check_polarity("frame after power-up", 1);
 
     // quick power cycle with a slow pwr_rail_good
     rail_fall_delay = 80;
     rail_rise_delay = 40;
     power_down();
-    write_register(ADDRESS_CTRL, CTRL_RUN);
+    write_register(ADDRESS_CTRL, ctrl_keeping(CTRL_RUN));
     check_value("pwr_rail_good still high from the last power-on", pwr_rail_good, 1);
     reg_cycles(20);
     check_value("pwr_rail_on with a stale pwr_rail_good", pwr_rail_on, 0);
@@ -1563,11 +1655,14 @@
     send_frame(scene);
     wait_frames(200000);
     check_value("frames after the supply fault", frames_done, 1);
+    check_polarity("frame after the supply fault", 1);
+    expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL after the supply fault");
   endtask
 
   // BACK-PRESSURE
   task automatic test_backpressure();
     int lines;
+    int started;
     lines = lines_of(2);
     set_bands(2);
     pix_ready_percent = 50;
@@ -1611,6 +1706,28 @@
     wait_frames(100000);
     check_value("frames after a held last beat", frames_checked, 4);
     expect_register(ADDRESS_FRAME_COUNT, 4, "FRAME_COUNT after a held last beat");
+
+    // POLARITY
+    // pix_tready low on alternate cycles, so that every other beat passes the skid register, while a
+    // negative frame gives way to a positive one and that to a negative one. Each frame is taken in
+    // while the one before streams.
+    lines = lines_of(1);
+    set_bands(1);
+    pix_ready_alternate = 1;
+    for (int i = 0; i < 3; i++) begin
+      started = frames_started;
+      set_negative(i != 1);
+      send_frame(random_scene(lines, 40));
+      wait_frame_start(started + 1, 20000);
+      check_polarity($sformatf("frame %0d under alternate pix_tready", i), i != 1);
+      if (i > 0 && expected_frames.size() == 0) begin
+        fail($sformatf("frame %0d under alternate pix_tready taken after the one before had streamed", i));
+      end
+    end
+    wait_frames(100000);
+    pix_ready_alternate = 0;
+    set_negative(0);
+    check_value("frames of both polarities under alternate pix_tready", frames_checked, 7);
   endtask
 
   // OVERFLOW
@@ -1662,6 +1779,7 @@
       top = pick(0, lines - 1);
       filler.push_back(box(top, top + pick(0, 3), pick(0, 8000), pick(0, 8191), i % 5 != 4));
     end
+    set_negative(1);
     dma_gap_percent = 0;
     start = clk_cycle;
     send_frame(filler);
@@ -1669,6 +1787,8 @@
     $display("BENCH %s: 1200 beats taken in %0d cycles", test_name, clk_cycle - start);
     expect_register(ADDRESS_RECORD_COUNT, MAX_RECORDS, "RECORD_COUNT after 600 records");
     wait_frames(300000);
+    check_polarity("frame of 600 records", 1);
+    set_negative(0);
     check_irq("record overflow", 5'h1 << RECORD_OVERFLOW);
     clear_irq();
     send_frame(random_scene(lines, 10));
@@ -1788,6 +1908,28 @@
     check_value("frames of the edge cases", frames_checked, 2);
     check_value("overflow line of the long frame from the model", last_overflow_line, OVERFLOW_TEST_LINE);
     expect_register(ADDRESS_OVERFLOW_LINE, 32'h8000_0000 | OVERFLOW_TEST_LINE, "OVERFLOW_LINE of the long frame");
+
+    // Negative lines whose spans end on, start on or cover pixel 127 of the first beat. The last pixel
+    // of a beat before the complement seeds the next beat.
+    set_bands(1);
+    scene.delete();
+    scene.push_back(box(0, 0, 100, 128, 1));
+    scene.push_back(box(1, 1, 127, 129, 1));
+    scene.push_back(box(2, 2, 127, 128, 1));
+    scene.push_back(box(3, 3, 0, 128, 1));
+    scene.push_back(box(4, 4, 127, LINE_PIXELS, 1));
+    scene.push_back(box(5, 5, 0, LINE_PIXELS, 1));
+    scene.push_back(box(6, 6, 128, 300, 1));
+    scene.push_back(box(7, 9, 120, 8100, 1));
+    scene.push_back(box(8, 8, 127, 128, 0));
+    scene.push_back(trapezoid(10, 30, 1, 0, 200 * 256, 127 * 256 + 200, 4000 * 256));
+    scene = {scene, comb(31, 101, 64)};
+    set_negative(1);
+    send_frame(scene);
+    wait_frames(100000);
+    check_polarity("frame of pixel 127", 1);
+    set_negative(0);
+    check_value("frames of the edge cases and of pixel 127", frames_checked, 3);
   endtask
 
   // FRAMES
@@ -1796,6 +1938,7 @@
     record_list_t second;
     record_list_t scene;
     int lines;
+    int started;
     lines = lines_of(2);
     set_bands(2);
 
@@ -1847,6 +1990,66 @@
     send_frame(random_scene(lines, 20));
     wait_frames(100000);
     expect_register(ADDRESS_DROPPED_BEATS, 7, "DROPPED_BEATS before obj_tuser");
+
+    // POLARITY
+    // Frames of alternating polarity, each taken in while the one before streams
+    for (int i = 0; i < 4; i++) begin
+      started = frames_started;
+      set_negative(i % 2 == 0);
+      send_frame(random_scene(lines, 30));
+      wait_frame_start(started + 1, 20000);
+      check_polarity($sformatf("frame %0d of alternating polarity", i), i % 2 == 0);
+      if (i > 0 && expected_frames.size() == 0) begin
+        fail($sformatf("frame %0d of alternating polarity taken after the one before had streamed", i));
+      end
+    end
+    wait_frames(100000);
+    check_value("frames of alternating polarity", frames_checked, 12);
+
+    // Writes of CTRL while a frame is taken in and while it streams change only the frames taken after
+    set_negative(0);
+    started = frames_started;
+    dma_gap_percent = 60;
+    send_frame(random_scene(lines, 60));
+    wait_beats(beats_accepted + 41, 4000);
+    set_negative(1);
+    if (dma_queue.size() == 0) begin
+      fail("CTRL written after the last beat of the frame");
+    end
+    check_polarity("frame with CTRL written while it is taken in", 0);
+    dma_gap_percent = 0;
+    wait_line(4, 100000);
+    set_negative(0);
+    set_negative(1);
+    send_frame(random_scene(lines, 30));
+    wait_frame_start(started + 2, 20000);
+    check_polarity("frame after writes of CTRL in mid-frame", 1);
+    set_negative(0);
+    send_frame(random_scene(lines, 30));
+    wait_frame_start(started + 3, 20000);
+    check_polarity("frame after a write of CTRL while the one before streams", 0);
+    wait_frames(100000);
+    check_value("frames around writes of CTRL", frames_checked, 15);
+
+    // A first beat taken at the reg_clk edge that takes a write of CTRL keeps the old NEGATIVE, and one
+    // taken a clk edge later has the new one.
+    set_negative(1);
+    frame_beside_ctrl_write(random_scene(lines, 20), CTRL_RUN, 0);
+    check_polarity("first beat at the edge that takes the write", 1);
+    wait_frames(100000);
+    frame_beside_ctrl_write(random_scene(lines, 20), CTRL_RUN | CTRL_NEGATIVE, 1);
+    check_polarity("first beat one clk edge after the write", 1);
+    wait_frames(100000);
+
+    // an aborted negative frame, then a positive one
+    send_beats(random_scene(lines, 10), 9, 0);
+    wait_dma(4000);
+    set_negative(0);
+    send_frame(random_scene(lines, 20));
+    wait_frames(100000);
+    check_polarity("frame after an aborted negative frame", 0);
+    check_value("frames dropped by obj_tuser", intake.aborted_frames, 3);
+    check_value("frames of both polarities", frames_checked, 18);
   endtask
 
   // COMMANDS AND RESETS
@@ -1941,6 +2144,26 @@
     no_idle_check = 0;
     check_value("idle cycles inside the frame of one-line records", idle_cycles, 0);
     check_value("light frames", frames_checked, 2);
+
+    // A negative frame without spans, from a clear record and records that the intake drops, streams
+    // every beat of every line as all ones without an idle cycle.
+    lines = lines_of(2);
+    set_bands(2);
+    scene.delete();
+    scene.push_back(box(0, lines - 1, 0, LINE_PIXELS, 0));
+    scene.push_back(box(lines, lines + 3, 0, LINE_PIXELS, 1));
+    scene.push_back(box(9, 4, 0, LINE_PIXELS, 1));
+    set_negative(1);
+    ones_beats = 0;
+    no_idle_check = 1;
+    send_frame(scene);
+    wait_frames(100000);
+    no_idle_check = 0;
+    check_polarity("blank frame", 1);
+    set_negative(0);
+    check_value("idle cycles inside the blank negative frame", idle_cycles, 0);
+    check_value("beats of all ones in the blank negative frame", ones_beats, lines * LINE_BEATS);
+    check_value("light frames and the blank one", frames_checked, 3);
   endtask
 
   // REGISTERS
@@ -1999,6 +2222,19 @@
     expect_register(ADDRESS_CTRL, 0, "CTRL after a write without byte 0");
     check_value("reg_irq at reset", reg_irq, 0);
 
+    // version 2
+    expect_register(ADDRESS_ID, 32'h5249_0200 | lanes, "ID of version 2");
+
+    // NEGATIVE alone, which requests no power
+    write_register(ADDRESS_CTRL, CTRL_NEGATIVE, 4'b1110);
+    expect_register(ADDRESS_CTRL, 0, "CTRL after a write of NEGATIVE without byte 0");
+    write_register(ADDRESS_CTRL, CTRL_NEGATIVE);
+    expect_register(ADDRESS_CTRL, CTRL_NEGATIVE, "CTRL with NEGATIVE alone");
+    reg_cycles(20);
+    check_value("pwr_rail_on with NEGATIVE alone", pwr_rail_on, 0);
+    write_register(ADDRESS_CTRL, 32'hffff_fff8);
+    expect_register(ADDRESS_CTRL, 0, "CTRL after a write of its unused bits");
+
     // power-on
     power_up(2);
 
@@ -2014,6 +2250,19 @@
     expect_register(ADDRESS_FRAME_BANDS, 0, "FRAME_BANDS after the write");
     write_register(ADDRESS_FRAME_BANDS, 1);
 
+    // NEGATIVE beside POWER and ENABLE, and a read of CTRL in the cycle of its write
+    fork
+      write_access(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, 4'hf, access);
+      read_access(ADDRESS_CTRL, other);
+    join
+    check_value("CTRL read beside a write of NEGATIVE", other.data, CTRL_RUN);
+    if (access.cycles != 1 || other.cycles != 1) begin
+      fail("write and read of CTRL not accepted in the same cycle");
+    end
+    expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL with NEGATIVE set");
+    write_register(ADDRESS_CTRL, CTRL_RUN);
+    expect_register(ADDRESS_CTRL, CTRL_RUN, "CTRL with NEGATIVE cleared");
+
     // no second write or read while a response waits
     write_lock.get(1);
     read_lock.get(1);
