--- a/tb/epidote_rip_tb.sv
+++ b/tb/epidote_rip_tb.sv
@@ -28,6 +28,7 @@
   localparam int SPAN_OVERFLOW = 2;
   localparam int FRAME_ABORT = 3;
   localparam int SUPPLY_FAULT = 4;
+  localparam int BAND_LATE = 5;
 
   localparam int STATE_OFF = 0;
   localparam int STATE_RAIL_UP = 1;
@@ -232,6 +233,9 @@
   bit           peak_found;
   realtime      peak_from_ns;
   realtime      peak_to_ns;
+  bit           band_gap;                         // a band has ended, the frame's next not yet begun
+  bit           band_paused;                      // the stream has idled in that gap
+  int           pause_cycles;                     // idle cycles in the last such gap
   bit           no_idle_check;
   int           idle_cycles;
   int           frames_started;                   // object beats taken with obj_tuser
@@ -258,8 +262,8 @@
   logic [CTRL_BITS-1:0] ctrl_before;              // before the last write of CTRL
   realtime      ctrl_write_ns;                    // when that write was taken
   logic [7:0]   frame_bands_shadow;
-  logic [4:0]   irq_enable_shadow;
-  logic [4:0]   irq_expected;                     // IRQ_STATUS bits the bench knows are set
+  logic [5:0]   irq_enable_shadow;
+  logic [5:0]   irq_expected;                     // IRQ_STATUS bits the bench knows are set
 
   bit           write_pending;
   longint       write_accept_cycle;
@@ -366,6 +370,9 @@
     peak_found = 0;
     peak_from_ns = 0.0;
     peak_to_ns = 0.0;
+    band_gap = 0;
+    band_paused = 0;
+    pause_cycles = 0;
     no_idle_check = 0;
     idle_cycles = 0;
     frames_started = 0;
@@ -428,6 +435,8 @@
     frame_overflow_line = -1;
     last_overflow_line = -1;
     peak_pending = 0;
+    band_gap = 0;
+    band_paused = 0;
   endfunction
 
   // A write of CTRL reaches the intake one clk edge after the reg_clk edge that takes it, so a first
@@ -504,6 +513,8 @@
       peak_to_ns = peak_pending_to_ns;
     end
     peak_pending = 0;
+    band_gap = 0;
+    band_paused = 0;
     band_start_cycle = clk_cycle;
     band_start_ns = $realtime;
   endfunction
@@ -514,6 +525,10 @@
     peak_pending_cycle = clk_cycle;
     peak_pending_from_ns = band_start_ns;
     peak_pending_to_ns = $realtime + period_ns;
+    band_gap = pix_line + 1 < frame.lines;
+    if (band_gap) begin
+      pause_cycles = 0;
+    end
   endfunction
 
   function automatic void take_pixel_beat();
@@ -664,6 +679,14 @@
         end
       end
 
+      // An idle cycle between two bands of a frame sets BAND_LATE. A drain and a supply fault stop the
+      // stream without a band wait, so their idle cycles are not counted.
+      if (band_gap && pix_tvalid !== 1'b1 && ctrl_shadow[0] && !pix_withdraw_allowed) begin
+        band_paused = 1;
+        pause_cycles++;
+        irq_expected[BAND_LATE] = 1'b1;
+      end
+
       // transfers
       handshake = obj_tvalid === 1'b1 && obj_tready === 1'b1;
       if (handshake) begin
@@ -763,7 +786,7 @@
       end
       ADDRESS_CTRL[11:2]: read_data = 32'(ctrl_shadow);
       ADDRESS_FRAME_BANDS[11:2]: read_data = {24'd0, frame_bands_shadow};
-      ADDRESS_IRQ_ENABLE[11:2]: read_data = {27'd0, irq_enable_shadow};
+      ADDRESS_IRQ_ENABLE[11:2]: read_data = {26'd0, irq_enable_shadow};
       default: begin
         read_data = '0;
         read_data_known = !mapped(reg_araddr);
@@ -783,8 +806,8 @@
           ctrl_shadow = reg_wdata[CTRL_BITS-1:0];
         end
         ADDRESS_FRAME_BANDS[11:2]: frame_bands_shadow = reg_wdata[7:0];
-        ADDRESS_IRQ_ENABLE[11:2]: irq_enable_shadow = reg_wdata[4:0];
-        ADDRESS_IRQ_STATUS[11:2]: irq_expected = irq_expected & ~reg_wdata[4:0];
+        ADDRESS_IRQ_ENABLE[11:2]: irq_enable_shadow = reg_wdata[5:0];
+        ADDRESS_IRQ_STATUS[11:2]: irq_expected = irq_expected & ~reg_wdata[5:0];
         default: ;
       endcase
     end
@@ -1231,6 +1254,18 @@
     end
   endtask
 
+  task automatic wait_band_pause(int limit);
+    longint start;
+    start = clk_cycle;
+    while (!band_paused) begin
+      @(negedge clk);
+      if (clk_cycle - start > limit) begin
+        fail($sformatf("no pause between bands after %0d cycles", limit));
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_state(int state, int limit);
     logic [31:0] status;
     longint start;
@@ -1344,16 +1379,20 @@
     end
   endtask
 
-  task automatic check_irq(input string what, input logic [4:0] mask = 5'h1f);
+  task automatic check_irq(input string what, input logic [5:0] mask = 6'h3f);
     logic [31:0] status;
     read_register(ADDRESS_IRQ_STATUS, status);
-    if ((status[4:0] & mask) !== (irq_expected & mask) || status[31:5] !== '0) begin
+    if ((status[5:0] & mask) !== (irq_expected & mask) || status[31:6] !== '0) begin
       fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x%02h in mask 0x%02h", what, status, irq_expected, mask));
     end
   endtask
 
   task automatic clear_irq();
-    write_register(ADDRESS_IRQ_STATUS, 32'h1f);
+    write_register(ADDRESS_IRQ_STATUS, 32'h3f);
+  endtask
+
+  task automatic expect_band_late(input string what, input bit set);
+    expect_register(ADDRESS_IRQ_STATUS, 32'(set) << BAND_LATE, what, 32'h1 << BAND_LATE);
   endtask
 
   // Polarity of the frame that the model last opened
@@ -1378,8 +1417,15 @@
     timing_on = 1;
     start_traffic();
 
+    // BAND_LATE after each frame, as the stream paused between its bands
     send_frame(first);
     send_frame(second);
+    for (int frame = 1; frame <= 2; frame++) begin
+      wait_frames_checked(frame, 600000);
+      check_value($sformatf("pause between the bands of workload frame %0d", frame), irq_expected[BAND_LATE], 1);
+      check_irq($sformatf("BAND_LATE of workload frame %0d", frame), 6'h1 << BAND_LATE);
+      write_register(ADDRESS_IRQ_STATUS, 32'h1 << BAND_LATE);
+    end
     wait_frames(600000);
     stop_traffic();
     timing_on = 0;
@@ -1395,6 +1441,11 @@
     end
     check_value("workload frames", frames_checked, 2);
     expect_register(ADDRESS_FRAME_COUNT, 2, "FRAME_COUNT after the workload");
+
+    // a light frame of as many bands streams without a pause
+    send_frame(light_scene(lines));
+    wait_frames(100000);
+    expect_band_late("BAND_LATE after a light frame", 0);
   endtask
 
   // RESETS ALONE
@@ -1582,6 +1633,7 @@
     expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL with NEGATIVE set");
 
     // commanded power-down while a line of a negative frame waits for pix_tready
+    clear_irq();
     scene = random_scene(lines, 40);
     send_frame(scene);
     wait_line(5, 100000);
@@ -1597,16 +1649,23 @@
     check_value("pix_tvalid while the line waits", pix_tvalid, 1);
     pix_ready_low = 0;
     wait_state(STATE_OFF, 4000);
+    expect_band_late("BAND_LATE after a drain in mid-frame", 0);
     check_value("lines finished before the clamps closed", flushed_line, line + 1);
     check_value("beats of the next line before the clamps closed", flushed_beat, 0);
     expect_register(ADDRESS_CTRL, CTRL_DOWN | CTRL_NEGATIVE, "CTRL while powered down");
     power_up(2);
+    expect_band_late("BAND_LATE after the power cycle", 0);
     expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL after power-up");
     send_frame(scene);
     wait_frames(200000);
     check_value("frames after the drain", frames_done, 1);
     check_polarity("frame after power-up", 1);
 
+    // BAND_LATE from a slow band, kept through a power cycle
+    send_frame(slow_band(lines_of(1), lines - 1, 40));
+    wait_frames(200000);
+    expect_band_late("BAND_LATE after a slow band", 1);
+
     // quick power cycle with a slow pwr_rail_good
     rail_fall_delay = 80;
     rail_rise_delay = 40;
@@ -1617,6 +1676,7 @@
     check_value("pwr_rail_on with a stale pwr_rail_good", pwr_rail_on, 0);
     expect_register(ADDRESS_STATUS, STATE_OFF, "power state with a stale pwr_rail_good", 32'h7);
     wait_state(STATE_RUN, 1000);
+    expect_band_late("BAND_LATE after the quick power cycle", 1);
     rail_fall_delay = 3;
     rail_rise_delay = 6;
     send_frame(scene);
@@ -1642,7 +1702,7 @@
     end
     reg_cycles(3);
     check_value("reg_irq after the supply fault", reg_irq, 1);
-    check_irq("supply fault", 5'h1 << SUPPLY_FAULT);
+    check_irq("supply fault", (6'h1 << SUPPLY_FAULT) | (6'h1 << BAND_LATE));
     read_register(ADDRESS_STATUS, data);
     if (data[2:0] > STATE_RAIL_UP) begin
       fail($sformatf("power state %0d after the supply fault", data[2:0]));
@@ -1657,12 +1717,45 @@
     check_value("frames after the supply fault", frames_done, 1);
     check_polarity("frame after the supply fault", 1);
     expect_register(ADDRESS_CTRL, CTRL_RUN | CTRL_NEGATIVE, "CTRL after the supply fault");
+
+    // A supply fault in a band pause, with a clear taken at the edge where pwr_rail_good is first seen
+    // low. The clamps are still open there, so only the mask on the port's level keeps the wait from
+    // setting BAND_LATE again.
+    clear_irq();
+    send_frame(slow_band(lines_of(1), lines - 1, 40));
+    wait_band_pause(20000);
+    pix_withdraw_allowed = 1;
+    write_lock.get(1);
+    reg_tick();
+    rail_fault = 1;
+    reg_tick();
+    reg_awaddr = ADDRESS_IRQ_STATUS;
+    reg_wdata = 32'h1 << BAND_LATE;
+    reg_wstrb = 4'hf;
+    reg_awvalid = 1'b1;
+    reg_wvalid = 1'b1;
+    if (reg_awready !== 1'b1 || reg_wready !== 1'b1) begin
+      fail("clear of BAND_LATE not accepted at once");
+    end
+    reg_tick();
+    reg_awvalid = 1'b0;
+    reg_wvalid = 1'b0;
+    write_lock.put(1);
+    irq_expected[SUPPLY_FAULT] = 1'b1;
+    reg_cycles(3);
+    check_irq("supply fault in a band pause", (6'h1 << SUPPLY_FAULT) | (6'h1 << BAND_LATE));
+    rail_fault = 0;
+    wait_state(STATE_RUN, 1000);
+    pix_withdraw_allowed = 0;
+    clear_irq();
   endtask
 
   // BACK-PRESSURE
   task automatic test_backpressure();
+    record_list_t scene;
     int lines;
     int started;
+    int pause;
     lines = lines_of(2);
     set_bands(2);
     pix_ready_percent = 50;
@@ -1713,6 +1806,7 @@
     // while the one before streams.
     lines = lines_of(1);
     set_bands(1);
+    clear_irq();
     pix_ready_alternate = 1;
     for (int i = 0; i < 3; i++) begin
       started = frames_started;
@@ -1727,7 +1821,40 @@
     wait_frames(100000);
     pix_ready_alternate = 0;
     set_negative(0);
+    expect_band_late("BAND_LATE after frames of one band under alternate pix_tready", 0);
     check_value("frames of both polarities under alternate pix_tready", frames_checked, 7);
+
+    // a light frame of four bands under back-pressure
+    set_bands(4);
+    pix_ready_percent = 40;
+    send_frame(light_scene(lines_of(4)));
+    wait_frames(100000);
+    pix_ready_percent = 100;
+    expect_band_late("BAND_LATE after a light frame under back-pressure", 0);
+    check_value("frames with the light one", frames_checked, 8);
+
+    // PAUSES OF ONE CYCLE
+    // A frame with a slow second band gives the length of its pause. pix_tready held low in the first
+    // band for one cycle less leaves a pause of one cycle, which reg_clk sees in only one of its two
+    // clk phases unless the wait is stretched. The frame is sent in each phase, with no gap in the DMA.
+    set_bands(2);
+    dma_gap_percent = 0;
+    scene = slow_band(lines_of(1), lines_of(2) - 1, 30);
+    send_frame(scene);
+    wait_frames(100000);
+    pause = pause_cycles;
+    for (int phase = 0; phase < 2; phase++) begin
+      clear_irq();
+      wait_clk_phase(phase);
+      send_frame(scene);
+      wait_line(8, 100000);
+      pix_ready_low = 1;
+      clk_cycles(pause - 1);
+      pix_ready_low = 0;
+      wait_frames(100000);
+      check_value($sformatf("idle cycles before the slow band, sent in clk phase %0d", phase), pause_cycles, 1);
+      expect_band_late($sformatf("BAND_LATE after a pause of one cycle, sent in clk phase %0d", phase), 1);
+    end
   endtask
 
   // OVERFLOW
@@ -2126,6 +2253,7 @@
     send_frame(light_scene(lines));
     wait_frames(200000);
     no_idle_check = 0;
+    expect_band_late("BAND_LATE after the light frame", 0);
     check_value("idle cycles inside the light frame", idle_cycles, 0);
     check_value("most cycles of a line", line_cycles_max, LINE_BEATS);
     check_value("light frames", frames_checked, 1);
@@ -2142,6 +2270,7 @@
     send_frame(scene);
     wait_frames(200000);
     no_idle_check = 0;
+    expect_band_late("BAND_LATE after the frame of one-line records", 0);
     check_value("idle cycles inside the frame of one-line records", idle_cycles, 0);
     check_value("light frames", frames_checked, 2);
 
@@ -2161,6 +2290,7 @@
     no_idle_check = 0;
     check_polarity("blank frame", 1);
     set_negative(0);
+    expect_band_late("BAND_LATE after the blank negative frame", 0);
     check_value("idle cycles inside the blank negative frame", idle_cycles, 0);
     check_value("beats of all ones in the blank negative frame", ones_beats, lines * LINE_BEATS);
     check_value("light frames and the blank one", frames_checked, 3);
@@ -2216,14 +2346,14 @@
     write_register(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, 4'b0000);
     expect_register(ADDRESS_IRQ_ENABLE, 0, "IRQ_ENABLE after a write without strobes");
     write_register(ADDRESS_IRQ_ENABLE, 32'hffff_ffff);
-    expect_register(ADDRESS_IRQ_ENABLE, 32'h1f, "IRQ_ENABLE after all ones");
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h3f, "IRQ_ENABLE after all ones");
     write_register(ADDRESS_IRQ_ENABLE, 0);
     write_register(ADDRESS_CTRL, 32'h3, 4'b1110);
     expect_register(ADDRESS_CTRL, 0, "CTRL after a write without byte 0");
     check_value("reg_irq at reset", reg_irq, 0);
 
-    // version 2
-    expect_register(ADDRESS_ID, 32'h5249_0200 | lanes, "ID of version 2");
+    // version 3
+    expect_register(ADDRESS_ID, 32'h5249_0300 | lanes, "ID of version 3");
 
     // NEGATIVE alone, which requests no power
     write_register(ADDRESS_CTRL, CTRL_NEGATIVE, 4'b1110);
@@ -2350,12 +2480,41 @@
 
     // a read and a W1C of IRQ_STATUS in the same cycle
     fork
-      write_access(ADDRESS_IRQ_STATUS, 32'h1f, 4'hf, access);
+      write_access(ADDRESS_IRQ_STATUS, 32'h3f, 4'hf, access);
       read_access(ADDRESS_IRQ_STATUS, other);
     join
     check_value("IRQ_STATUS read beside its clear", other.data, 32'h1 << FRAME_DONE);
     check_irq("after the clear");
 
+    // BAND_LATE in a pause: a clear leaves it set, and reg_irq follows it through IRQ_ENABLE bit 5 alone
+    write_register(ADDRESS_IRQ_ENABLE, 0);
+    send_frame(slow_band(lines_of(1), lines_of(2) - 1, 40));
+    wait_band_pause(20000);
+    reg_cycles(4);
+    check_value("reg_irq in a pause with IRQ_ENABLE at 0", reg_irq, 0);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1 << BAND_LATE);
+    expect_band_late("BAND_LATE after its clear in a pause", 1);
+    write_access(ADDRESS_IRQ_ENABLE, 32'h1 << BAND_LATE, 4'hf, access);
+    check_value("reg_irq in the cycle after enabling BAND_LATE", reg_irq, 0);
+    reg_tick();
+    check_value("reg_irq after enabling BAND_LATE", reg_irq, 1);
+    write_access(ADDRESS_IRQ_ENABLE, 32'h1f, 4'hf, access);
+    check_value("reg_irq in the cycle after disabling BAND_LATE", reg_irq, 1);
+    reg_tick();
+    if (!band_paused) begin
+      fail("pause over before BAND_LATE was disabled");
+    end
+    while (band_paused) begin
+      check_value("reg_irq in a pause with only BAND_LATE disabled", reg_irq, 0);
+      reg_tick();
+    end
+    wait_frames(100000);
+    check_irq("frame with a slow band");
+    write_register(ADDRESS_IRQ_STATUS, 32'h1 << BAND_LATE);
+    check_irq("BAND_LATE cleared alone");
+    expect_band_late("BAND_LATE cleared after its frame", 0);
+    clear_irq();
+
     // set wins over a clear in the same cycle
     write_register(ADDRESS_IRQ_ENABLE, 32'h1 << SUPPLY_FAULT);
     for (int trial = 0; trial < 3; trial++) begin
--- a/tb/rip_bench_pkg.sv
+++ b/tb/rip_bench_pkg.sv
@@ -134,6 +134,16 @@
     return records;
   endfunction
 
+  // Disjoint spans on every line from first to last. Forty of them over a band cost each of its lanes
+  // 3,760 cycles, so the stream pauses before that band.
+  function automatic record_list_t slow_band(int first_line, int last_line, int count);
+    record_list_t records;
+    for (int i = 0; i < count; i++) begin
+      records.push_back(box(first_line, last_line, 100 * i + 20, 100 * i + 70, 1));
+    end
+    return records;
+  endfunction
+
   // Mixed dark and clear shapes, some reaching beyond the frame or the line.
   function automatic record_list_t random_scene(int lines, int count);
     record_list_t records;
