module tb_intake;

  parameter int LANES = 8;

  localparam int BAND_LINES = 4 * LANES;
  localparam int BAND_SHIFT = $clog2(BAND_LINES);
  localparam int TIMEOUT_CYCLES = 2_000_000;

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
    logic [7:0]  bands_m1;                         // FRAME_BANDS shown with this beat
    logic        negative;                         // CTRL.NEGATIVE shown with this beat
  } beat_t;

  typedef struct {
    int          first_line;
    int          last_line;
    bit          dark;
    int          x_left;
    int          x_right;
    int          slope_left;
    int          slope_right;
  } record_in_t;

  typedef struct {
    int          records;
    int          overflows;                        // record overflow events since the last frame handed over
    int          aborts;                           // abort events since the last frame handed over
    int          bands_m1;
    bit          negative;
  } frame_info_t;

  // DUT
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [63:0]        obj_tdata = '0;
  logic               obj_tvalid = 1'b0;
  logic               obj_tready;
  logic               obj_tlast = 1'b0;
  logic               obj_tuser = 1'b0;
  logic               enable = 1'b1;
  logic               drain = 1'b0;
  logic [7:0]         frame_bands_m1 = 8'hFF;
  logic               negative = 1'b0;
  logic               frame_ready;
  logic [7:0]         frame_bands_m1_latched;
  logic               frame_negative_latched;
  logic [9:0]         frame_records;
  logic               store_free;
  logic               record_overflow_event;
  logic               frame_abort_event;
  logic               frame_end;
  logic [15:0]        dropped_beats;
  logic [9:0]         record_count;
  logic               msg_push;
  rip_pkg::lane_msg_t msg;
  logic               msg_negative;
  logic [LANES-1:0]   msg_ready = '0;
  logic               busy;

  logic               intake_record_write;
  logic [8:0]         intake_record_address;
  logic [63:0]        intake_record_beat0;
  logic [63:0]        intake_record_beat1;
  logic               intake_link_write;
  logic [8:0]         intake_link_address;
  logic [8:0]         intake_link_pointer;
  logic               intake_table_read;
  logic               intake_table_write;
  logic [7:0]         intake_table_band;
  logic [31:0]        intake_table_wdata;
  logic [31:0]        intake_table_wmask;
  logic [31:0]        table_rdata;
  logic               band_valid_clear;
  logic               band_valid_set;
  logic               intake_band_valid;
  logic               dispatch_record_read;
  logic [8:0]         dispatch_record_address;
  logic [63:0]        record_beat0;
  logic [63:0]        record_beat1;
  logic               dispatch_link_write;
  logic [8:0]         dispatch_link_address;
  logic [8:0]         dispatch_link_pointer;
  logic               dispatch_table_read;
  logic [7:0]         dispatch_table_band;
  logic               dispatch_band_valid;

  rip_intake #(.LANES(LANES)) u_intake (.*);
  rip_store u_store (.*);
  rip_dispatch #(.LANES(LANES)) u_dispatch (.*);

  always #5 clk = ~clk;

  // BENCH STATE
  beat_t              beats [$];
  rip_pkg::lane_msg_t expected [$];
  bit                 expected_negative [$];
  frame_info_t        frames [$];
  int                 junk_beats;
  int                 aborts_pending;              // frames left open, each aborted by the next frame
  int                 overflows_pending;
  int                 errors;
  int                 cycle;
  int                 messages_checked;
  int                 frames_checked;
  int                 gap_percent;
  int                 ready_percent;
  bit                 toggle_controls;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // MODEL
  function automatic logic [3:0] shift_of(input int height);
    logic [3:0] shift;
    shift = 4'd0;
    for (int bit_index = 1; bit_index < 13; bit_index++) begin
      if (height[bit_index]) begin
        shift = 4'(bit_index);
      end
    end
    return shift;
  endfunction

  function automatic logic [35:0] base_of(input int slope, input int offset);
    longint product;
    product = longint'(slope) * longint'(offset);
    return product[35:0];
  endfunction

  function automatic void expect_frame(input int bands_m1, input bit negative, input record_in_t stored [$]);
    int frame_last_line;
    int last_line;
    rip_pkg::lane_msg_t message;

    frame_last_line = (bands_m1 + 1) * BAND_LINES - 1;
    for (int band = 0; band <= bands_m1; band++) begin
      for (int index = 0; index < stored.size(); index++) begin
        last_line = (stored[index].last_line > frame_last_line) ? frame_last_line : stored[index].last_line;
        if ((stored[index].first_line >> BAND_SHIFT) <= band && (last_line >> BAND_SHIFT) >= band) begin
          message = '0;
          message.band = 8'(band);
          message.record.first_line = 13'(stored[index].first_line);
          message.record.last_line = 13'(last_line);
          message.record.dark = stored[index].dark;
          message.record.x_left = 21'(stored[index].x_left);
          message.record.x_right = 21'(stored[index].x_right);
          message.record.slope_left = 22'(stored[index].slope_left);
          message.record.slope_right = 22'(stored[index].slope_right);
          message.shift = shift_of(stored[index].last_line - stored[index].first_line);
          message.base_left = base_of(stored[index].slope_left, band * BAND_LINES - stored[index].first_line);
          message.base_right = base_of(stored[index].slope_right, band * BAND_LINES - stored[index].first_line);
          expected.push_back(message);
          expected_negative.push_back(negative);
        end
      end
      message = '0;
      message.band_end = 1'b1;
      message.frame_last = (band == bands_m1);
      message.band = 8'(band);
      expected.push_back(message);
      expected_negative.push_back(negative);
    end
  endfunction

  // STIMULUS
  function automatic logic [63:0] word0_of(input record_in_t record);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[12:0] = 13'(record.first_line);
    word[25:13] = 13'(record.last_line);
    word[26] = record.dark;
    word[48:27] = 22'(record.slope_left);
    return word;
  endfunction

  function automatic logic [63:0] word1_of(input record_in_t record);
    return {22'(record.slope_right), 21'(record.x_right), 21'(record.x_left)};
  endfunction

  function automatic record_in_t random_record(input int bands_m1);
    record_in_t record;
    int frame_lines;
    int pick;
    int length;

    frame_lines = (bands_m1 + 1) * BAND_LINES;
    pick = $urandom_range(99);
    if (pick < 80) begin
      record.first_line = $urandom_range(frame_lines - 1);
    end else if (pick < 86) begin
      record.first_line = frame_lines - 1;
    end else if (pick < 92 && frame_lines < 8192) begin
      record.first_line = $urandom_range(8191, frame_lines);
    end else begin
      record.first_line = $urandom_range(BAND_LINES - 1);
    end

    pick = $urandom_range(99);
    if (pick < 55) begin
      length = $urandom_range(2 * BAND_LINES);
    end else if (pick < 80) begin
      length = $urandom_range(8 * BAND_LINES);
    end else if (pick < 94) begin
      length = $urandom_range(8191);
    end else begin
      length = -$urandom_range(40, 1);
    end
    record.last_line = record.first_line + length;
    if (record.last_line > 8191) begin
      record.last_line = 8191;
    end
    if (record.last_line < 0) begin
      record.last_line = 0;
    end

    record.dark = 1'($urandom);
    record.x_left = $urandom_range(2 ** 21 - 1);
    record.x_right = $urandom_range(2 ** 21 - 1);
    record.slope_left = int'($signed(22'($urandom)));
    record.slope_right = int'($signed(22'($urandom)));
    return record;
  endfunction

  function automatic void add_junk(input int count);
    beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.data = {$urandom, $urandom};
      beat.user = 1'b0;
      beat.last = 1'($urandom);
      beat.bands_m1 = 8'($urandom);
      beat.negative = 1'($urandom);
      beats.push_back(beat);
    end
    junk_beats += count;
  endfunction

  // Cut: -1 completes the frame, otherwise the frame ends after that many whole records, with a
  // half record when half is set. A frame cut without half_last is left open and is aborted by the
  // next frame's first beat.
  function automatic void add_frame(input int bands_m1, input record_in_t records [$], input int cut,
                                    input bit half, input bit half_last);
    beat_t      beat;
    record_in_t stored [$];
    int         frame_last_line;
    int         sent;
    bit         closed;
    bit         overflow;
    bit         frame_negative;
    frame_info_t info;

    sent = (cut < 0) ? records.size() : cut;
    closed = (cut < 0) | half_last;
    frame_last_line = (bands_m1 + 1) * BAND_LINES - 1;
    overflow = 1'b0;
    frame_negative = 1'($urandom);
    beat.negative = frame_negative;

    for (int index = 0; index < sent; index++) begin
      beat.bands_m1 = 8'(bands_m1);
      beat.user = (index == 0);
      beat.last = 1'b0;
      beat.data = word0_of(records[index]);
      beats.push_back(beat);
      beat.user = 1'b0;
      beat.last = (cut < 0) && (index == sent - 1);
      beat.data = word1_of(records[index]);
      beats.push_back(beat);

      if (records[index].first_line <= frame_last_line && records[index].last_line >= records[index].first_line) begin
        if (stored.size() < 512) begin
          stored.push_back(records[index]);
        end else begin
          overflow = 1'b1;
        end
      end
    end

    if (half) begin
      beat.bands_m1 = 8'(bands_m1);
      beat.user = (sent == 0);
      beat.last = half_last;
      beat.data = word0_of(random_record(bands_m1));
      beats.push_back(beat);
    end

    // A first beat that also ends the frame drops the open frame and a half record at once, and
    // gives one event for both.
    if (sent == 0 && half && half_last && aborts_pending > 0) begin
      aborts_pending--;
    end
    if (sent > 0 || half) begin
      overflows_pending += int'(overflow);
      if (closed) begin
        info.records = stored.size();
        info.overflows = overflows_pending;
        info.aborts = aborts_pending + int'(half);
        info.bands_m1 = bands_m1;
        info.negative = frame_negative;
        frames.push_back(info);
        expect_frame(bands_m1, frame_negative, stored);
        aborts_pending = 0;
        overflows_pending = 0;
      end else begin
        aborts_pending++;
      end
    end
  endfunction

  function automatic void add_random_frame(input int bands_m1, input int count);
    record_in_t records [$];
    for (int index = 0; index < count; index++) begin
      records.push_back(random_record(bands_m1));
    end
    add_frame(bands_m1, records, -1, 1'b0, 1'b0);
  endfunction

  // DRIVER
  // The driver works on the falling edge, where obj_tready is settled, so a beat shown there with
  // obj_tready at 1 is taken at the next rising edge.
  task automatic drive_beats();
    beat_t beat;
    while (beats.size() > 0) begin
      beat = beats.pop_front();
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        obj_tvalid = 1'b0;
        obj_tdata = {$urandom, $urandom};
      end
      @(negedge clk);
      obj_tvalid = 1'b1;
      obj_tdata = beat.data;
      obj_tuser = beat.user;
      obj_tlast = beat.last;
      if (beat.user) begin
        frame_bands_m1 = beat.bands_m1;
        negative = beat.negative;
      end
      while (!obj_tready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    obj_tvalid = 1'b0;
    obj_tuser = 1'b0;
    obj_tlast = 1'b0;
  endtask

  task automatic wait_idle(input string phase);
    int start;
    start = cycle;
    while (beats.size() > 0 || expected.size() > 0 || frames.size() > 0 || busy || frame_ready) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("%s: time-out with %0d messages and %0d frames outstanding", phase, expected.size(), frames.size()));
        $fatal(1, "hang");
      end
    end
    repeat (4) @(posedge clk);
    if (dropped_beats != 16'(junk_beats)) begin
      fail($sformatf("%s: DROPPED_BEATS %0d, expected %0d", phase, dropped_beats, junk_beats));
    end
    $display("phase %s done at cycle %0d, %0d messages and %0d frames checked", phase, cycle, messages_checked, frames_checked);
  endtask

  task automatic run_phase(input string phase);
    fork
      drive_beats();
    join
    wait_idle(phase);
  endtask

  // LANES
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      msg_ready[lane] = ($urandom_range(99) < ready_percent);
    end
  end

  // CONTROLS
  always @(negedge clk) begin
    if (toggle_controls) begin
      if ($urandom_range(99) < 3) begin
        enable = ~enable;
      end
      if ($urandom_range(99) < 2) begin
        drain = ~drain;
      end
    end else begin
      enable = 1'b1;
      drain = 1'b0;
    end
  end

  // EVENT MODEL
  // The intake's frame state is rebuilt from the beats taken, and each event is expected at an exact
  // edge: frame_end one edge after the frame's last beat, an abort or the first overflow two edges
  // after the beat that causes it.
  bit   event_open;
  bit   event_second;
  bit   event_storable;
  bit   event_overflowed;
  int   event_stored;
  int   event_last_line;
  int   end_due [$];
  int   abort_due [$];
  int   overflow_due [$];
  int   ends_seen;                                 // events since the last frame handed over
  int   aborts_seen;
  int   overflows_seen;
  int   ends_checked;
  int   aborts_checked;
  int   overflows_checked;
  int   adjacent_aborts;                           // aborts in the cycle after another
  bit   abort_last;

  function automatic bit due_now(ref int due [$]);
    if (due.size() > 0 && due[0] == cycle) begin
      void'(due.pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void clear_events();
    event_open = 1'b0;
    event_second = 1'b0;
    event_overflowed = 1'b0;
    event_stored = 0;
    end_due.delete();
    abort_due.delete();
    overflow_due.delete();
    ends_seen = 0;
    aborts_seen = 0;
    overflows_seen = 0;
    abort_last = 1'b0;
  endfunction

  function automatic void check_events();
    bit end_expected;
    bit abort_expected;
    bit overflow_expected;

    end_expected = due_now(end_due);
    abort_expected = due_now(abort_due);
    overflow_expected = due_now(overflow_due);
    if (frame_end !== end_expected) begin
      fail($sformatf("frame_end %b, expected %b", frame_end, end_expected));
    end
    if (frame_abort_event !== abort_expected) begin
      fail($sformatf("frame_abort_event %b, expected %b", frame_abort_event, abort_expected));
    end
    if (record_overflow_event !== overflow_expected) begin
      fail($sformatf("record_overflow_event %b, expected %b", record_overflow_event, overflow_expected));
    end
    ends_seen += int'(frame_end === 1'b1);
    aborts_seen += int'(frame_abort_event === 1'b1);
    overflows_seen += int'(record_overflow_event === 1'b1);
    adjacent_aborts += int'(abort_expected && abort_last);
    abort_last = abort_expected;
    ends_checked += int'(end_expected);
    aborts_checked += int'(abort_expected);
    overflows_checked += int'(overflow_expected);
  endfunction

  function automatic void take_event_beat();
    bit abort;
    bit ends;

    abort = 1'b0;
    ends = 1'b0;
    if (obj_tuser) begin
      abort = event_open | obj_tlast;
      ends = obj_tlast;
      event_open = !obj_tlast;
      event_second = 1'b1;
      event_stored = 0;
      event_overflowed = 1'b0;
      event_last_line = (int'(frame_bands_m1) + 1) * BAND_LINES - 1;
      event_storable = int'(obj_tdata[12:0]) <= event_last_line && obj_tdata[25:13] >= obj_tdata[12:0];
    end else if (event_open && !event_second) begin
      abort = obj_tlast;
      ends = obj_tlast;
      event_open = !obj_tlast;
      event_second = 1'b1;
      event_storable = int'(obj_tdata[12:0]) <= event_last_line && obj_tdata[25:13] >= obj_tdata[12:0];
    end else if (event_open) begin
      ends = obj_tlast;
      event_open = !obj_tlast;
      event_second = 1'b0;
      if (event_storable && event_stored < 512) begin
        event_stored++;
      end else if (event_storable && !event_overflowed) begin
        event_overflowed = 1'b1;
        overflow_due.push_back(cycle + 2);
      end
    end
    if (ends) begin
      end_due.push_back(cycle + 1);
    end
    if (abort) begin
      abort_due.push_back(cycle + 2);
    end
  endfunction

  // MONITOR
  bit   in_frame;
  bit   store_owed;
  bit   frame_ready_seen;
  int   tready_low;
  bit   allowed;                                   // enable and no drain at the previous edge
  bit   lanes_ready;                               // every lane ready at the previous edge
  rip_pkg::lane_msg_t want;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      in_frame = 1'b0;
      store_owed = 1'b0;
      frame_ready_seen = 1'b0;
      tready_low = 0;
      clear_events();
    end else begin
      // Known control outputs
      if ($isunknown({obj_tready, msg_push, busy, frame_ready, frame_records, frame_bands_m1_latched,
                      frame_negative_latched, store_free,
                      record_overflow_event, frame_abort_event, frame_end, dropped_beats, record_count})) begin
        fail("control output unknown");
      end

      // Events
      check_events();
      if (obj_tvalid && obj_tready) begin
        take_event_beat();
      end
      if (msg_push && $isunknown({msg, msg_negative})) begin
        fail("message with unknown bits");
      end

      // Message order and contents
      // The push is registered on its way to the lanes, so it follows a cycle in which all were ready.
      if (msg_push) begin
        if (!lanes_ready) begin
          fail("msg_push without every lane ready in the cycle before");
        end
        if (expected.size() == 0) begin
          fail($sformatf("unexpected message band %0d band_end %0d first_line %0d", msg.band, msg.band_end, msg.record.first_line));
        end else begin
          want = expected.pop_front();
          if (msg_negative !== expected_negative.pop_front()) begin
            fail($sformatf("message in band %0d with msg_negative %b", msg.band, msg_negative));
          end
          if (want.band_end != msg.band_end || want.band != msg.band || want.frame_last != msg.frame_last) begin
            fail($sformatf("message kind: band %0d end %0d last %0d, expected band %0d end %0d last %0d",
                           msg.band, msg.band_end, msg.frame_last, want.band, want.band_end, want.frame_last));
          end else if (!want.band_end && msg != want) begin
            fail($sformatf("record in band %0d: got first %0d last %0d shift %0d base %0h/%0h, expected first %0d last %0d shift %0d base %0h/%0h",
                           msg.band, msg.record.first_line, msg.record.last_line, msg.shift, msg.base_left, msg.base_right,
                           want.record.first_line, want.record.last_line, want.shift, want.base_left, want.base_right));
          end
          messages_checked++;
        end
      end

      // Frame status when a frame is handed over
      if (frame_ready && !frame_ready_seen) begin
        if (frames.size() == 0) begin
          fail("frame_ready with no frame expected");
        end else begin
          frame_info_t info;
          info = frames.pop_front();
          if (frame_records != 10'(info.records) || record_count != 10'(info.records)) begin
            fail($sformatf("frame_records %0d, expected %0d", frame_records, info.records));
          end
          if (ends_seen != 1) begin
            fail($sformatf("%0d frame_end pulses for the frame, expected 1", ends_seen));
          end
          if (overflows_seen != info.overflows) begin
            fail($sformatf("%0d record_overflow_event pulses for the frame, expected %0d", overflows_seen, info.overflows));
          end
          if (aborts_seen != info.aborts) begin
            fail($sformatf("%0d frame_abort_event pulses for the frame, expected %0d", aborts_seen, info.aborts));
          end
          ends_seen = 0;
          overflows_seen = 0;
          aborts_seen = 0;
          if (frame_bands_m1_latched != 8'(info.bands_m1)) begin
            fail($sformatf("frame_bands_m1_latched %0d, expected %0d", frame_bands_m1_latched, info.bands_m1));
          end
          if (frame_negative_latched !== info.negative) begin
            fail($sformatf("frame_negative_latched %b, expected %b", frame_negative_latched, info.negative));
          end
          frames_checked++;
        end
      end
      frame_ready_seen = frame_ready;

      // Stream rules
      if (obj_tvalid && obj_tready) begin
        if (store_owed) begin
          fail("beat accepted while a complete frame waits for the store");
        end
        if (!allowed) begin
          fail("beat accepted while disabled or draining");
        end
        if (obj_tuser) begin
          in_frame = !obj_tlast;
        end
        if (obj_tlast && in_frame) begin
          in_frame = 1'b0;
          store_owed = 1'b1;
        end else if (obj_tlast && obj_tuser) begin
          store_owed = 1'b1;
        end
      end
      if (store_free) begin
        if (!store_owed) begin
          fail("store_free with no frame in the store");
        end
        store_owed = 1'b0;
      end

      if (in_frame && !store_owed && !obj_tready && allowed) begin
        tready_low++;
        if (tready_low > 2) begin
          fail("obj_tready low for more than two cycles inside a frame");
        end
      end else begin
        tready_low = 0;
      end
    end

    allowed = enable && !drain;
    lanes_ready = &msg_ready;
  end

  // THROUGHPUT
  int first_handshake;
  int last_handshake;
  int handshakes;
  int first_push;
  int last_push;
  int pushes;
  bit measure;

  always @(posedge clk) begin
    if (measure && obj_tvalid && obj_tready) begin
      if (handshakes == 0) begin
        first_handshake = cycle;
      end
      last_handshake = cycle;
      handshakes++;
    end
    if (measure && msg_push) begin
      if (pushes == 0) begin
        first_push = cycle;
      end
      last_push = cycle;
      pushes++;
    end
  end

  // PHASES
  task automatic reset_core(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    if (obj_tready || msg_push || busy || frame_ready || store_free || record_overflow_event || frame_abort_event || frame_end
        || dropped_beats != 0 || record_count != 0) begin
      fail("outputs not at their reset values during reset");
    end
    expected.delete();
    expected_negative.delete();
    frames.delete();
    beats.delete();
    junk_beats = 0;
    aborts_pending = 0;
    overflows_pending = 0;
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  initial begin
    int seed;
    record_in_t records [$];
    record_in_t record;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("LANES %0d, seed %0d", LANES, seed);
    gap_percent = 20;
    ready_percent = 70;

    reset_core(8);

    // Directed frames
    add_junk(5);
    add_random_frame(3, 20);
    add_junk(3);
    records.delete();
    for (int index = 0; index < 8; index++) begin
      records.push_back(random_record(2));
    end
    add_frame(2, records, 5, 1'b1, 1'b0);
    add_random_frame(5, 30);
    add_frame(1, records, 4, 1'b0, 1'b0);
    add_random_frame(0, 10);
    add_frame(2, records, 5, 1'b1, 1'b1);
    add_frame(1, records, 0, 1'b1, 1'b1);
    add_junk(2);
    records.delete();
    record = random_record(3);
    record.first_line = 4 * BAND_LINES - 1;
    record.last_line = 4 * BAND_LINES + 7;
    records.push_back(record);
    record.first_line = 4 * BAND_LINES;
    records.push_back(record);
    record.first_line = 0;
    record.last_line = 8191;
    records.push_back(record);
    record.first_line = BAND_LINES - 1;
    record.last_line = BAND_LINES;
    records.push_back(record);
    add_frame(3, records, -1, 1'b0, 1'b0);
    run_phase("directed");

    // Aborts
    // Without gaps the first beats below are taken in consecutive cycles, so their aborts are too.
    gap_percent = 0;
    records.delete();
    for (int index = 0; index < 8; index++) begin
      records.push_back(random_record(2));
    end
    add_frame(2, records, 0, 1'b1, 1'b0);
    add_frame(1, records, 0, 1'b1, 1'b0);
    add_frame(3, records, 0, 1'b1, 1'b0);
    add_random_frame(2, 6);
    add_frame(2, records, 3, 1'b0, 1'b0);
    add_frame(1, records, 0, 1'b1, 1'b1);
    add_frame(2, records, 3, 1'b1, 1'b0);
    add_frame(2, records, 4, 1'b1, 1'b1);
    add_frame(2, records, 5, 1'b1, 1'b1);
    add_frame(0, records, 2, 1'b1, 1'b1);
    add_random_frame(1, 4);
    run_phase("aborts");
    gap_percent = 20;

    // Random frames
    for (int index = 0; index < 40; index++) begin
      if ($urandom_range(3) == 0) begin
        add_junk($urandom_range(3));
      end
      add_random_frame($urandom_range(20), $urandom_range(60, 1));
    end
    run_phase("random");

    // Enable and drain toggling
    toggle_controls = 1'b1;
    for (int index = 0; index < 10; index++) begin
      add_random_frame($urandom_range(6), $urandom_range(30, 1));
    end
    run_phase("controls");
    toggle_controls = 1'b0;

    // Record overflow
    records.delete();
    for (int index = 0; index < 600; index++) begin
      record = random_record(7);
      record.first_line = $urandom_range(8 * BAND_LINES - 1);
      record.last_line = record.first_line + $urandom_range(3 * BAND_LINES);
      records.push_back(record);
    end
    add_frame(7, records, -1, 1'b0, 1'b0);
    add_frame(7, records, -1, 1'b0, 1'b0);
    add_frame(7, records, 560, 1'b0, 1'b0);
    add_frame(7, records, -1, 1'b0, 1'b0);
    add_random_frame(2, 5);
    run_phase("overflow");

    // Full-height frame
    ready_percent = 90;
    add_random_frame(255, 120);
    run_phase("full");

    // Reset in mid-dispatch
    add_random_frame(30, 80);
    fork
      drive_beats();
    join
    while (!busy) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    reset_core(8);
    add_junk(4);
    add_random_frame(4, 25);
    run_phase("reset");

    // Throughput with no gaps and ready lanes
    gap_percent = 0;
    ready_percent = 100;
    records.delete();
    for (int index = 0; index < 512; index++) begin
      record = random_record(15);
      record.first_line = (index * 16 * BAND_LINES) / 512;
      record.last_line = record.first_line;
      records.push_back(record);
    end
    measure = 1'b1;
    add_frame(15, records, -1, 1'b0, 1'b0);
    run_phase("throughput");
    measure = 1'b0;
    $display("FIGURE intake_cycles_per_record %0.2f", real'(last_handshake - first_handshake + 1) / (real'(handshakes) / 2.0));
    $display("FIGURE dispatch_cycles_per_message %0.2f", real'(last_push - first_push + 1) / real'(pushes));

    if (errors != 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    if (ends_checked == 0 || aborts_checked == 0 || overflows_checked == 0 || adjacent_aborts == 0) begin
      $fatal(1, "FAIL: an event was never expected");
    end
    $display("events: %0d frame ends, %0d aborts (%0d in the cycle after another) and %0d record overflows checked",
             ends_checked, aborts_checked, adjacent_aborts, overflows_checked);
    $display("PASS: %0d messages and %0d frames checked in %0d cycles", messages_checked, frames_checked, cycle);
    $finish;
  end

endmodule
