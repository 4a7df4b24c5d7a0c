`timescale 1ns / 1ps

module tb_rip_lane;

  import rip_pkg::*;

  parameter int LANES = 8;
  parameter int LANE = 0;

  localparam int BAND_LINES = 4 * LANES;
  localparam int LINE_PIXELS = 8192;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        msg_push = 1'b0;
  lane_msg_t   msg = '0;
  logic        msg_ready;
  logic        exp_ready;
  logic [7:0]  exp_band;
  logic        exp_frame_last;
  logic [27:0] exp_count;
  logic        exp_ren = 1'b0;
  logic [7:0]  exp_addr = 8'd0;
  logic [31:0] exp_rdata;
  logic        exp_release = 1'b0;
  logic        overflow;
  logic        overflow_event;
  logic [12:0] overflow_line;
  logic        busy;

  always #5 clk = !clk;

  rip_lane #(
    .LANES (LANES),
    .LANE  (LANE)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .msg_push       (msg_push),
    .msg            (msg),
    .msg_ready      (msg_ready),
    .exp_ready      (exp_ready),
    .exp_band       (exp_band),
    .exp_frame_last (exp_frame_last),
    .exp_count      (exp_count),
    .exp_ren        (exp_ren),
    .exp_addr       (exp_addr),
    .exp_rdata      (exp_rdata),
    .exp_release    (exp_release),
    .overflow       (overflow),
    .overflow_event (overflow_event),
    .overflow_line  (overflow_line),
    .busy           (busy)
  );

  // BOOKKEEPING
  int errors = 0;
  longint cycle = 0;
  int records_sent = 0;
  int lines_merged = 0;
  int spans_dropped = 0;
  int bands_checked = 0;
  int spans_checked = 0;
  int costs_checked = 0;
  int flag_checks = 0;
  int event_checks = 0;
  int events_seen = 0;
  int resets_done = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // REFERENCE MODEL
  // Lines are kept as span lists and merged through a pixel map, which is
  // independent of the streaming merge in the RTL.
  class band_image;
    int band;
    bit frame_last;
    int span_start [4][$];
    int span_end [4][$];
  endclass

  int model_start [4][$];
  int model_end [4][$];
  bit pixels [LINE_PIXELS];
  bit frame_overflow = 0;
  int frame_overflow_line = 0;

  band_image expected_bands [$];
  longint expected_costs [$];
  longint band_cost = 0;

  function automatic int line_of(input int band, input int k);
    return band * BAND_LINES + LANE + LANES * k;
  endfunction

  function automatic int edge_pixel(input int x, input int slope, input int shift, input int d);
    longint position;
    longint pixel;
    position = longint'(x) + ((longint'(slope) * longint'(d)) >>> shift) + 127;
    pixel = position >>> 8;
    if (pixel < 0) begin
      return 0;
    end
    if (pixel > LINE_PIXELS) begin
      return LINE_PIXELS;
    end
    return int'(pixel);
  endfunction

  function automatic bit merge_model(input int k, input int start, input int stop, input bit dark);
    int p;
    int q;
    for (p = 0; p < LINE_PIXELS; p++) begin
      pixels[p] = 1'b0;
    end
    for (int i = 0; i < model_start[k].size(); i++) begin
      for (p = model_start[k][i]; p < model_end[k][i]; p++) begin
        pixels[p] = 1'b1;
      end
    end
    for (p = start; p < stop; p++) begin
      pixels[p] = dark;
    end
    model_start[k].delete();
    model_end[k].delete();
    p = 0;
    while (p < LINE_PIXELS) begin
      if (pixels[p]) begin
        q = p;
        while (q < LINE_PIXELS && pixels[q]) begin
          q++;
        end
        model_start[k].push_back(p);
        model_end[k].push_back(q);
        p = q;
      end else begin
        p++;
      end
    end
    if (model_start[k].size() > 64) begin
      void'(model_start[k].pop_back());
      void'(model_end[k].pop_back());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Applies one record to the model and adds its expected merge cost.
  function automatic void apply_record(input lane_msg_t m);
    int first_line;
    int last_line;
    int shift;
    int slope_left;
    int slope_right;
    int y;
    int start;
    int stop;
    first_line = int'(m.record.first_line);
    last_line = int'(m.record.last_line);
    shift = int'(m.shift);
    slope_left = int'($signed(m.record.slope_left));
    slope_right = int'($signed(m.record.slope_right));
    for (int k = 0; k < 4; k++) begin
      y = line_of(int'(m.band), k);
      if (y < first_line || y > last_line) begin
        band_cost += 1;
        continue;
      end
      start = edge_pixel(int'(m.record.x_left), slope_left, shift, y - first_line);
      stop = edge_pixel(int'(m.record.x_right), slope_right, shift, y - first_line);
      if (start >= stop) begin
        band_cost += 1;
        continue;
      end
      band_cost += model_start[k].size() + 4;
      lines_merged++;
      if (merge_model(k, start, stop, m.record.dark)) begin
        spans_dropped++;
        if (!frame_overflow || y < frame_overflow_line) begin
          frame_overflow_line = y;
        end
        frame_overflow = 1'b1;
      end
    end
  endfunction

  function automatic void close_model_band(input int band, input bit last);
    band_image image;
    image = new();
    image.band = band;
    image.frame_last = last;
    for (int k = 0; k < 4; k++) begin
      image.span_start[k] = model_start[k];
      image.span_end[k] = model_end[k];
      model_start[k].delete();
      model_end[k].delete();
    end
    expected_bands.push_back(image);
    expected_costs.push_back(band_cost);
    band_cost = 0;
  endfunction

  function automatic void clear_model();
    for (int k = 0; k < 4; k++) begin
      model_start[k].delete();
      model_end[k].delete();
    end
    expected_bands.delete();
    expected_costs.delete();
    band_cost = 0;
    frame_overflow = 1'b0;
    frame_overflow_line = 0;
  endfunction

  // STIMULUS
  int grid = 8;

  function automatic int pick_pixel();
    return grid * $urandom_range(0, (LINE_PIXELS + 64) / grid);
  endfunction

  // Builds a record for the band. Style 0 is mixed, 1 dense dark dots with
  // cutouts, 2 fully random fields.
  function automatic lane_msg_t make_record(input int band, input int style);
    lane_msg_t m;
    int band_first;
    int first_line;
    int last_line;
    int left;
    int right;
    int height;
    longint base;
    m = '0;
    band_first = band * BAND_LINES;
    m.band = 8'(band);

    // LINES
    if (style == 1 || $urandom_range(0, 3) == 0) begin
      first_line = band_first - $urandom_range(0, 40);
      last_line = band_first + BAND_LINES - 1 + $urandom_range(0, 40);
    end else begin
      first_line = band_first - 40 + $urandom_range(0, BAND_LINES + 39);
      last_line = first_line + $urandom_range(0, 60);
      if (last_line < band_first) begin
        last_line = band_first + $urandom_range(0, 3);
      end
    end
    if (first_line < 0) begin
      first_line = 0;
    end
    if ($urandom_range(0, 40) == 0) begin
      last_line = first_line - 1 - $urandom_range(0, 5);
    end
    m.record.first_line = 13'(first_line);
    m.record.last_line = 13'(last_line);
    height = last_line - first_line;
    m.shift = (height > 0) ? slope_shift(13'(height)) : 4'd0;

    // EDGES
    if (style == 2) begin
      m.record.dark = 1'($urandom);
      m.record.x_left = 21'($urandom);
      m.record.x_right = 21'($urandom);
      m.record.slope_left = 22'($urandom);
      m.record.slope_right = 22'($urandom);
    end else begin
      if (style == 1) begin
        m.record.dark = ($urandom_range(0, 4) != 0);
      end else begin
        m.record.dark = ($urandom_range(0, 2) != 0);
      end
      left = pick_pixel();
      case ((style == 1) ? 9 : $urandom_range(0, 9))
        0: right = left + grid * $urandom_range(40, 900);
        1: begin
          left = 0;
          right = LINE_PIXELS + $urandom_range(0, 20);
        end
        2: right = left - grid * $urandom_range(0, 2);
        default: right = left + grid * $urandom_range(1, 4);
      endcase
      if (style == 1 && !m.record.dark) begin
        right = left + grid * $urandom_range(1, 2);
      end
      m.record.x_left = 21'(left * 256 + $urandom_range(0, 1) * $urandom_range(0, 255) - 128);
      m.record.x_right = 21'(right * 256 + $urandom_range(0, 1) * $urandom_range(0, 255) - 128);
      if (left == 0) begin
        m.record.x_left = 21'($urandom_range(0, 300));
      end
      if (left * 256 > 21'h1fffff) begin
        m.record.x_left = 21'h1fffff;
      end
      if (right * 256 > 21'h1fffff) begin
        m.record.x_right = 21'h1fffff;
      end
      if ($urandom_range(0, 2) == 0) begin
        m.record.slope_left = 22'($signed($urandom_range(0, 4000)) - 2000);
        m.record.slope_right = 22'($signed($urandom_range(0, 4000)) - 2000);
      end
    end

    // DISPATCHER PRODUCTS
    base = longint'($signed(m.record.slope_left)) * longint'(band_first - first_line);
    m.base_left = 36'(base);
    base = longint'($signed(m.record.slope_right)) * longint'(band_first - first_line);
    m.base_right = 36'(base);
    return m;
  endfunction

  int push_gap_limit = 1;

  task automatic send(input lane_msg_t m);
    if ($urandom_range(0, 3) == 0) begin
      repeat ($urandom_range(0, push_gap_limit)) @(negedge clk);
    end
    while (!msg_ready) begin
      @(negedge clk);
    end
    msg_push = 1'b1;
    msg = m;
    @(negedge clk);
    msg_push = 1'b0;
    msg = lane_msg_t'({$bits(lane_msg_t){1'bx}});
  endtask

  task automatic send_band(input int band, input bit last, input int records, input int style);
    lane_msg_t m;
    for (int r = 0; r < records; r++) begin
      if (style == 0 && $urandom_range(0, 9) == 0) begin
        m = make_record(band, 2);
      end else begin
        m = make_record(band, style);
      end
      apply_record(m);
      send(m);
      records_sent++;
    end
    m = '0;
    m.band_end = 1'b1;
    m.frame_last = last;
    m.band = 8'(band);
    send(m);
    close_model_band(band, last);
  endtask

  // EXPANDER
  int        expand_state = 0;                      // 0 idle, 1 stall, 2 read, 3 release
  band_image expand_image;
  int        expand_wait = 0;
  int        read_line = 0;
  int        read_index = 0;
  longint    due_cycle [$];
  logic [31:0] due_value [$];
  int        stall_limit = 40;

  function automatic bit next_read();
    while (read_line < 4 && read_index >= expand_image.span_start[read_line].size()) begin
      read_line++;
      read_index = 0;
    end
    return (read_line < 4);
  endfunction

  always @(negedge clk) begin
    cycle++;
    exp_ren = 1'b0;
    exp_release = 1'b0;
    if (!rst_n) begin
      expand_state = 0;
      due_cycle.delete();
      due_value.delete();
    end else begin
      while (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
        if (exp_rdata !== due_value[0]) begin
          fail($sformatf("band %0d read data %h, expected %h", expand_image.band, exp_rdata, due_value[0]));
        end
        spans_checked++;
        void'(due_cycle.pop_front());
        void'(due_value.pop_front());
      end
      if (expand_state != 0 && (!exp_ready || exp_band != 8'(expand_image.band))) begin
        fail("expanding buffer changed before its release");
      end
      case (expand_state)
        0: begin
          if (exp_ready) begin
            if (expected_bands.size() == 0) begin
              fail($sformatf("unexpected band %0d offered", exp_band));
            end else begin
              expand_image = expected_bands.pop_front();
              if (exp_band != 8'(expand_image.band) || exp_frame_last != expand_image.frame_last) begin
                fail($sformatf("band %0d last %0d offered, expected band %0d last %0d", exp_band, exp_frame_last, expand_image.band, expand_image.frame_last));
              end
              for (int k = 0; k < 4; k++) begin
                if (int'(exp_count[7 * k +: 7]) != expand_image.span_start[k].size()) begin
                  fail($sformatf("band %0d line %0d count %0d, expected %0d", expand_image.band, k, exp_count[7 * k +: 7], expand_image.span_start[k].size()));
                end
              end
              bands_checked++;
              read_line = 0;
              read_index = 0;
              expand_wait = ($urandom_range(0, 3) == 0) ? $urandom_range(0, stall_limit) : 0;
              expand_state = 1;
            end
          end
        end
        1: begin
          if (expand_wait > 0) begin
            expand_wait--;
          end else begin
            expand_state = 2;
          end
        end
        default: ;
      endcase
      if (expand_state == 2 && $urandom_range(0, 3) != 0) begin
        if (next_read()) begin
          exp_ren = 1'b1;
          exp_addr = {2'(read_line), 6'(read_index)};
          due_cycle.push_back(cycle + 2);
          due_value.push_back({4'd0, 14'(expand_image.span_end[read_line][read_index]), 14'(expand_image.span_start[read_line][read_index])});
          read_index++;
        end
        if (!next_read()) begin
          expand_wait = $urandom_range(0, 4);
          expand_state = 3;
          if (expand_wait == 0) begin
            exp_release = 1'b1;
            expand_state = 0;
          end
        end
      end else if (expand_state == 3) begin
        if (expand_wait > 0) begin
          expand_wait--;
        end else begin
          exp_release = 1'b1;
          expand_state = 0;
        end
      end
    end
  end

  // MERGE COST
  // Cycles that the merge spends on a band's records, counted from the lane's
  // own take and step signals, must match the cost rule exactly. A band close
  // must cost two cycles beyond those spent waiting for the expander or for
  // the next message, and a message must reach the merge five cycles after
  // its push into an idle lane.
  longint occupied = 0;
  bit     closing = 0;
  longint close_cycle = 0;
  int     close_waits = 0;
  longint first_push_cycle = -1;
  int     close_checks = 0;
  int     latency_checks = 0;

  // Sampled on the rising edge, because the expander above drives its pulse
  // on the falling edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      closing = 0;
      first_push_cycle = -1;
    end else begin
      if (dut.job_take && closing) begin
        if (cycle - close_cycle != 2 + close_waits) begin
          fail($sformatf("band close took %0d cycles, expected %0d", cycle - close_cycle, 2 + close_waits));
        end
        close_checks++;
        closing = 0;
      end else if (closing) begin
        if (dut.build_closed ? (exp_ready && !exp_release) : !dut.job_valid) begin
          close_waits++;
        end
      end
      if (dut.job_take && dut.job_band_end) begin
        closing = 1;
        close_cycle = cycle;
        close_waits = 0;
      end
      if (msg_push && !busy && !dut.build_closed && first_push_cycle < 0) begin
        first_push_cycle = cycle;
      end
      if (dut.job_take && first_push_cycle >= 0) begin
        if (cycle - first_push_cycle != 5) begin
          fail($sformatf("first message taken %0d cycles after its push", cycle - first_push_cycle));
        end
        latency_checks++;
        first_push_cycle = -1;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      occupied = 0;
    end else if (dut.job_take && dut.job_band_end) begin
      if (expected_costs.size() == 0) begin
        fail("band closed with no expected cost");
      end else begin
        if (occupied != expected_costs[0]) begin
          fail($sformatf("band %0d took %0d merge cycles, expected %0d", dut.job_band, occupied, expected_costs[0]));
        end
        void'(expected_costs.pop_front());
        costs_checked++;
      end
      occupied = 0;
    end else if (dut.job_take || (dut.u_merge.merging && !dut.u_merge.final_step)) begin
      occupied++;
    end
  end

  // MERGE CASES SEEN
  int union_inserts = 0;
  int union_joins = 0;
  int splits = 0;
  int flush_inserts = 0;
  int late_releases = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_merge.data_valid && dut.u_merge.dark && dut.u_merge.second_valid) begin
        union_inserts++;
      end
      if (dut.u_merge.data_valid && dut.u_merge.dark && dut.u_merge.overlap) begin
        union_joins++;
      end
      if (dut.u_merge.data_valid && !dut.u_merge.dark && dut.u_merge.second_valid) begin
        splits++;
      end
      if (dut.u_merge.flush && dut.u_merge.first_valid) begin
        flush_inserts++;
      end
      if (exp_release && exp_ren) begin
        late_releases++;
      end
      if ($isunknown({msg_ready, exp_ready, exp_band, exp_frame_last, exp_count, overflow, overflow_event, overflow_line,
                      busy})) begin
        fail("unknown value on a control output");
      end
    end
  end

  // OVERFLOW EVENT
  // The event must pulse in the cycle in which the level rises and in no other, so a frame gives
  // one at most. Each frame's count is compared with the model when the lane starts the next frame.
  bit overflow_seen = 1'b0;                         // the level at the edge before
  bit frame_open = 1'b0;                            // the lane has started a frame since reset
  int frame_events = 0;
  int expected_events;
  bit expected_overflows [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen = 1'b0;
      frame_open = 1'b0;
      frame_events = 0;
      expected_overflows.delete();
    end else begin
      if (overflow_event !== (overflow && !overflow_seen)) begin
        fail($sformatf("overflow_event %b, expected %b with the level at %b after %b", overflow_event,
                       overflow && !overflow_seen, overflow, overflow_seen));
      end
      overflow_seen = overflow;
      frame_events += int'(overflow_event === 1'b1);
      events_seen += int'(overflow_event === 1'b1);
      if (dut.job_take && dut.job_frame_start) begin
        if (frame_open && expected_overflows.size() == 0) begin
          fail("frame started with no frame expected before it");
        end else if (frame_open) begin
          expected_events = int'(expected_overflows.pop_front());
          if (frame_events != expected_events) begin
            fail($sformatf("%0d overflow events in a frame, expected %0d", frame_events, expected_events));
          end
          event_checks++;
        end
        frame_open = 1'b1;
        frame_events = 0;
      end
    end
  end

  // QUIESCE AND FLAGS
  task automatic quiesce();
    int waited;
    waited = 0;
    while (busy || exp_ready || expand_state != 0 || expected_bands.size() != 0 || due_cycle.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        fail("lane did not go idle");
        $fatal(1, "FAIL: time-out");
      end
    end
  endtask

  task automatic check_flags();
    flag_checks++;
    if (overflow !== frame_overflow) begin
      fail($sformatf("overflow %0b, expected %0b", overflow, frame_overflow));
    end else if (frame_overflow && int'(overflow_line) != frame_overflow_line) begin
      fail($sformatf("overflow line %0d, expected %0d", overflow_line, frame_overflow_line));
    end
    if (frame_events != int'(frame_overflow)) begin
      fail($sformatf("%0d overflow events in the frame, expected %0d", frame_events, frame_overflow));
    end
  endtask

  task automatic reset_lane();
    msg_push = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    clear_model();
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || exp_ready || overflow || overflow_event || msg_ready !== 1'b1) begin
      fail("lane not idle after reset");
    end
    resets_done++;
  endtask

  // One frame of random bands. A reset can cut it short at a random record.
  // Sparse frames leave most bands empty so that they reach band 255 quickly.
  task automatic send_frame(input int bands, input int dense_percent, input int reset_band, input bit sparse);
    int records;
    int style;
    frame_overflow = 1'b0;
    frame_overflow_line = 0;
    for (int band = 0; band < bands; band++) begin
      grid = (1 << $urandom_range(0, 4));
      style = ($urandom_range(0, 99) < dense_percent) ? 1 : 0;
      if (sparse && $urandom_range(0, 31) != 0) begin
        records = 0;
      end else if (style == 1) begin
        records = $urandom_range(60, 130);
      end else if ($urandom_range(0, 5) == 0) begin
        records = 0;
      end else begin
        records = $urandom_range(1, 40);
      end
      if (band == reset_band) begin
        for (int r = 0; r < records / 2; r++) begin
          lane_msg_t m;
          m = make_record(band, style);
          send(m);
          records_sent++;
        end
        repeat ($urandom_range(0, 30)) @(negedge clk);
        reset_lane();
        return;
      end
      send_band(band, band == bands - 1, records, style);
    end
    expected_overflows.push_back(frame_overflow);
  endtask

  // RUN
  int frames = 24;

  initial begin
    int bands;
    int reset_band;
    bit sparse;
    void'($value$plusargs("frames=%d", frames));
    $display("LANES %0d, LANE %0d, %0d frames", LANES, LANE, frames);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      sparse = (frame % 8 == 5);
      bands = sparse ? 256 : $urandom_range(1, 6);
      push_gap_limit = ($urandom_range(0, 1) == 0) ? 1 : 12;
      stall_limit = (sparse || $urandom_range(0, 1) == 0) ? 40 : 3000;
      reset_band = (frame == 2 || $urandom_range(0, 7) == 0) ? $urandom_range(0, bands - 1) : -1;
      send_frame(bands, (frame % 3 == 1) ? 60 : 10, reset_band, sparse);
      if (reset_band >= 0) begin
        continue;
      end
      if ($urandom_range(0, 1) == 0 || frame == frames - 1) begin
        quiesce();
        check_flags();
      end
    end
    quiesce();
    $display("records %0d, merged lines %0d, dropped spans %0d, bands %0d, spans read %0d, flag checks %0d, event checks %0d with %0d events, resets %0d",
             records_sent, lines_merged, spans_dropped, bands_checked, spans_checked, flag_checks, event_checks, events_seen,
             resets_done);
    $display("band costs %0d, band closes %0d, first-message latencies %0d", costs_checked, close_checks, latency_checks);
    $display("union inserts %0d, union joins %0d, splits %0d, inserts at flush %0d, releases with the last read %0d",
             union_inserts, union_joins, splits, flush_inserts, late_releases);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    if (bands_checked == 0 || spans_checked == 0 || costs_checked == 0 || close_checks == 0 || latency_checks == 0 || flag_checks == 0 || spans_dropped == 0
        || event_checks == 0 || events_seen == 0) begin
      $fatal(1, "FAIL: a check never ran");
    end
    if (union_inserts == 0 || union_joins == 0 || splits == 0 || flush_inserts == 0 || late_releases == 0 || resets_done == 0) begin
      $fatal(1, "FAIL: a merge case was never reached");
    end
    $display("PASS");
    $finish;
  end

endmodule
