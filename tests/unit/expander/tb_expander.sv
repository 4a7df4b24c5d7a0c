module tb_expander;

  import rip_pkg::*;

  parameter int LANES = 8;

  localparam int BAND_LINES = 4 * LANES;
  localparam int PLAN_BANDS = 96;
  localparam int MAX_LINES = PLAN_BANDS * BAND_LINES;
  localparam int SHOWN_ERRORS = 20;

  // LINE KINDS
  localparam int EMPTY = 0;
  localparam int DENSE_LOW = 1;                         // 64 one-pixel spans at x = 0, 2, ..., 126
  localparam int DENSE_HIGH = 2;                        // the same in the last beat
  localparam int FULL = 3;
  localparam int EDGES = 4;
  localparam int SPREAD = 5;                            // one span starting in every beat
  localparam int WIDE = 6;                              // beat 0 to beat 63 in one span
  localparam int RANDOM = 7;
  localparam int CLUSTER = 8;
  localparam int CROWDED = 9;                           // 64 spans at random
  localparam int LIGHT = 10;
  localparam int KINDS = 11;

  // DESIGN UNDER TEST
  logic                   clk;
  logic                   rst_n = 1'b1;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][7:0]  lane_band;
  logic [LANES-1:0]       lane_frame_last;
  logic [LANES-1:0][27:0] lane_count;
  logic [LANES-1:0]       lane_ren;
  logic [7:0]             lane_addr;
  logic [LANES-1:0][31:0] lane_rdata;
  logic [LANES-1:0]       lane_release;
  logic [127:0]           pix_tdata;
  logic                   pix_tvalid;
  logic                   pix_tready;
  logic                   pix_tlast;
  logic                   pix_tuser;
  logic                   drain_req;
  logic                   idle;
  logic [15:0]            frame_count;
  logic                   streaming;

  rip_expander #(
    .LANES (LANES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .lane_ready      (lane_ready),
    .lane_band       (lane_band),
    .lane_frame_last (lane_frame_last),
    .lane_count      (lane_count),
    .lane_ren        (lane_ren),
    .lane_addr       (lane_addr),
    .lane_rdata      (lane_rdata),
    .lane_release    (lane_release),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .drain_req       (drain_req),
    .idle            (idle),
    .frame_count     (frame_count),
    .streaming       (streaming)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Checks start with the first reset, since the flops start at random values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // PLAN
  int unsigned  plan_bands;
  int unsigned  plan_lines;
  int unsigned  plan_frames;
  logic [7:0]   band_number [PLAN_BANDS];
  logic         band_frame_last [PLAN_BANDS];
  int unsigned  span_total [MAX_LINES];
  logic [31:0]  span_list [MAX_LINES][64];
  logic [127:0] expected [MAX_LINES][64];
  bit           taken [8193];

  function automatic int random_below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  function automatic void add_span(int line, int start, int stop);
    span_t span;
    span.unused = 4'd0;
    span.span_start = 14'(start);
    span.span_end = 14'(stop);
    span_list[line][span_total[line]] = span;
    span_total[line]++;
    for (int x = start; x < stop; x++) begin
      expected[line][x / 128][x % 128] = 1'b1;
    end
  endfunction

  // Picks 2 * count distinct edges in low..high and pairs them into spans.
  function automatic void add_random_spans(int line, int count, int low, int high);
    int picked;
    int previous;
    for (int x = 0; x <= 8192; x++) begin
      taken[x] = 1'b0;
    end
    picked = 0;
    while (picked < 2 * count) begin
      int x;
      x = low + random_below(high - low + 1);
      if (!taken[x]) begin
        taken[x] = 1'b1;
        picked++;
      end
    end
    previous = -1;
    for (int x = low; x <= high; x++) begin
      if (taken[x]) begin
        if (previous < 0) begin
          previous = x;
        end else begin
          add_span(line, previous, x);
          previous = -1;
        end
      end
    end
  endfunction

  function automatic void make_line(int line, int kind);
    int count;
    int width;
    int low;
    span_total[line] = 0;
    for (int beat = 0; beat < 64; beat++) begin
      expected[line][beat] = '0;
    end
    case (kind)
      DENSE_LOW: begin
        for (int i = 0; i < 64; i++) begin
          add_span(line, 2 * i, 2 * i + 1);
        end
      end
      DENSE_HIGH: begin
        for (int i = 0; i < 64; i++) begin
          add_span(line, 8064 + 2 * i, 8065 + 2 * i);
        end
      end
      FULL: begin
        add_span(line, 0, 8192);
      end
      EDGES: begin
        add_span(line, 0, 1);
        add_span(line, 127, 129);
        add_span(line, 4095, 4097);
        add_span(line, 8191, 8192);
      end
      SPREAD: begin
        for (int i = 0; i < 64; i++) begin
          add_span(line, 128 * i + random_below(64), 128 * i + 64 + random_below(64));
        end
      end
      WIDE: begin
        add_span(line, random_below(128), 8064 + random_below(128));
      end
      RANDOM: begin
        add_random_spans(line, random_below(65), 0, 8192);
      end
      CLUSTER: begin
        count = 1 + random_below(64);
        width = 2 * count + random_below(512);
        low = random_below(8193 - width);
        add_random_spans(line, count, low, low + width - 1);
      end
      CROWDED: begin
        add_random_spans(line, 64, 0, 8192);
      end
      LIGHT: begin
        add_random_spans(line, random_below(5), 0, 8192);
      end
      default: begin
      end
    endcase
  endfunction

  int scale = 1;                                        // frames of every phase, times this

  // Builds frames of 1 to max_bands bands. Every line takes the given kind,
  // or with a kind below 0 the pattern in turn, or a random kind.
  function automatic void make_plan(int frames, int max_bands, int kind, int pattern[$]);
    int band;
    plan_bands = 0;
    plan_frames = frames * scale;
    if (plan_frames * max_bands > PLAN_BANDS) begin
      $fatal(1, "plan of %0d frames of up to %0d bands does not fit", plan_frames, max_bands);
    end
    for (int frame = 0; frame < int'(plan_frames); frame++) begin
      band = 0;
      do begin
        band_number[plan_bands] = 8'(band);
        band_frame_last[plan_bands] = 1'b0;
        plan_bands++;
        band++;
      end while (band < max_bands && random_below(3) != 0);
      band_frame_last[plan_bands - 1] = 1'b1;
    end
    plan_lines = plan_bands * BAND_LINES;
    for (int line = 0; line < int'(plan_lines); line++) begin
      if (kind >= 0) begin
        make_line(line, kind);
      end else if (pattern.size() > 0) begin
        make_line(line, pattern[line % pattern.size()]);
      end else begin
        make_line(line, random_below(KINDS));
      end
    end
  endfunction

  // PHASE SETTINGS
  int  ready_percent;                                   // pix_tready high in this share of cycles
  int  lane_delay;                                      // most cycles before a lane shows its next band
  bit  drain_mode;
  bit  gapless;                                         // no idle cycle from first to last beat

  // LANE STAND-INS
  int          lane_band_index [LANES];
  int          lane_wait [LANES];
  int          lane_next_read [LANES][4];
  logic [31:0] lane_stage [LANES];

  function automatic int lane_line_of(int lane, int band_index, int k);
    return band_index * BAND_LINES + lane + LANES * k;
  endfunction

  function automatic logic [27:0] lane_counts(int lane, int band_index);
    logic [27:0] counts;
    for (int k = 0; k < 4; k++) begin
      counts[7 * k +: 7] = 7'(span_total[lane_line_of(lane, band_index, k)]);
    end
    return counts;
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_band_index[lane] <= 0;
        lane_wait[lane] <= random_below(lane_delay + 1);
        lane_ready[lane] <= 1'b0;
        lane_band[lane] <= 8'($urandom);
        lane_frame_last[lane] <= 1'($urandom);
        lane_count[lane] <= 28'($urandom);
        lane_rdata[lane] <= $urandom;
        for (int k = 0; k < 4; k++) begin
          lane_next_read[lane][k] <= 0;
        end
      end else if (reset_seen) begin
        // read port
        if (lane_ren[lane]) begin
          int k;
          int index;
          int line;
          k = int'(lane_addr[7:6]);
          index = int'(lane_addr[5:0]);
          line = lane_line_of(lane, lane_band_index[lane], k);
          if (!lane_ready[lane]) begin
            fail($sformatf("lane %0d read while not ready", lane));
          end else if (index != lane_next_read[lane][k] || index >= int'(span_total[line])) begin
            fail($sformatf("lane %0d line %0d read index %0d, expected %0d of %0d", lane, k, index, lane_next_read[lane][k], span_total[line]));
          end
          lane_next_read[lane][k] <= index + 1;
          lane_stage[lane] <= span_list[line][index];
        end else begin
          lane_stage[lane] <= $urandom;
        end
        lane_rdata[lane] <= lane_stage[lane];

        // band presentation
        if (lane_release[lane]) begin
          if (!lane_ready[lane]) begin
            fail($sformatf("lane %0d released while not ready", lane));
          end
          for (int k = 0; k < 4; k++) begin
            if (lane_next_read[lane][k] != int'(span_total[lane_line_of(lane, lane_band_index[lane], k)])) begin
              fail($sformatf("lane %0d released with line %0d unread", lane, k));
            end
            lane_next_read[lane][k] <= 0;
          end
          lane_band_index[lane] <= lane_band_index[lane] + 1;
          lane_wait[lane] <= random_below(lane_delay + 1);
          if (lane_delay == 0 && lane_band_index[lane] + 1 < int'(plan_bands)) begin
            lane_ready[lane] <= 1'b1;
            lane_band[lane] <= band_number[lane_band_index[lane] + 1];
            lane_frame_last[lane] <= band_frame_last[lane_band_index[lane] + 1];
            lane_count[lane] <= lane_counts(lane, lane_band_index[lane] + 1);
          end else begin
            lane_ready[lane] <= 1'b0;
          end
        end else if (!lane_ready[lane]) begin
          if (lane_band_index[lane] < int'(plan_bands) && lane_wait[lane] == 0) begin
            lane_ready[lane] <= 1'b1;
            lane_band[lane] <= band_number[lane_band_index[lane]];
            lane_frame_last[lane] <= band_frame_last[lane_band_index[lane]];
            lane_count[lane] <= lane_counts(lane, lane_band_index[lane]);
          end else begin
            lane_wait[lane] <= (lane_wait[lane] > 0) ? lane_wait[lane] - 1 : 0;
            lane_band[lane] <= 8'($urandom);
            lane_frame_last[lane] <= 1'($urandom);
            lane_count[lane] <= 28'($urandom);
          end
        end
      end
    end
  end

  // STREAM DRIVERS
  int drain_timer;

  always @(posedge clk) begin
    pix_tready <= (random_below(100) < ready_percent);
    if (!rst_n || !drain_mode) begin
      drain_req <= 1'b0;
      drain_timer <= 200 + random_below(400);
    end else if (drain_timer == 0) begin
      drain_req <= !drain_req;
      drain_timer <= drain_req ? 100 + random_below(600) : random_below(300);
    end else begin
      drain_timer <= drain_timer - 1;
    end
  end

  // STREAM CHECKER
  longint       cycle = 0;
  int unsigned  out_line;
  int           out_beat;
  int unsigned  frames_done;
  longint       line_start;
  bit           line_ready_run;
  int           line_cycles_max;
  int           lines_timed;
  longint       first_transfer;
  longint       last_transfer;
  longint       idle_cycles;
  bit           held;
  logic [127:0] held_data;
  logic         held_last;
  logic         held_user;
  logic         drain_before;
  int           drain_high_cycles;
  int           lines_in_drain;
  bit           drained;
  bit           last_was_tlast;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (pix_tvalid !== 1'b0) begin
        fail($sformatf("pix_tvalid high during reset (%b) cycle %0d", pix_tvalid, cycle));
      end
      out_line <= 0;
      out_beat <= 0;
      frames_done <= 0;
      line_cycles_max <= 0;
      lines_timed <= 0;
      first_transfer <= -1;
      last_transfer <= -1;
      idle_cycles <= 0;
      held <= 1'b0;
      drain_before <= 1'b0;
      drain_high_cycles <= 0;
      lines_in_drain <= 0;
      drained <= 1'b0;
      last_was_tlast <= 1'b1;
    end else if (reset_seen) begin
      if ($isunknown({pix_tvalid, pix_tdata, pix_tlast, pix_tuser, idle, streaming, frame_count})) begin
        fail("unknown value on the bitmap stream or status");
      end

      // AXI4-Stream hold
      if (held && (!pix_tvalid || pix_tdata !== held_data || pix_tlast !== held_last || pix_tuser !== held_user)) begin
        fail("beat withdrawn or changed before it was accepted");
      end
      held <= pix_tvalid && !pix_tready;
      held_data <= pix_tdata;
      held_last <= pix_tlast;
      held_user <= pix_tuser;

      // beats
      if (pix_tvalid && pix_tready) begin
        if (out_line >= plan_lines) begin
          fail("beat beyond the plan");
        end else begin
          if (pix_tdata !== expected[out_line][out_beat]) begin
            fail($sformatf("line %0d beat %0d: got %h expected %h", out_line, out_beat, pix_tdata, expected[out_line][out_beat]));
          end
          if (pix_tlast !== (out_beat == 63)) begin
            fail($sformatf("line %0d beat %0d: pix_tlast %b", out_line, out_beat, pix_tlast));
          end
          if (pix_tuser !== (out_beat == 0 && band_number[out_line / BAND_LINES] == 8'd0 && out_line % BAND_LINES == 0)) begin
            fail($sformatf("line %0d beat %0d: pix_tuser %b", out_line, out_beat, pix_tuser));
          end
        end
        if (first_transfer < 0) begin
          first_transfer <= cycle;
        end else if (cycle != last_transfer + 1) begin
          idle_cycles <= idle_cycles + (cycle - last_transfer - 1);
        end
        last_transfer <= cycle;
        if (out_beat == 0) begin
          line_start <= cycle;
          line_ready_run <= 1'b1;
          if (drain_req && drain_before) begin
            lines_in_drain <= lines_in_drain + 1;
            if (lines_in_drain >= 1) begin
              fail("more than one line started during a drain");
            end
          end
        end
        if (out_beat == 63) begin
          if (line_ready_run) begin
            lines_timed <= lines_timed + 1;
            if (cycle - line_start + 1 > longint'(line_cycles_max)) begin
              line_cycles_max <= int'(cycle - line_start + 1);
            end
            if (cycle - line_start + 1 != 64) begin
              fail($sformatf("line %0d took %0d cycles with pix_tready high", out_line, cycle - line_start + 1));
            end
          end
          if (out_line % BAND_LINES == BAND_LINES - 1 && band_frame_last[out_line / BAND_LINES]) begin
            frames_done <= frames_done + 1;
          end
          out_line <= out_line + 1;
          out_beat <= 0;
        end else begin
          out_beat <= out_beat + 1;
        end
        last_was_tlast <= pix_tlast;
      end
      if (!pix_tready && out_beat != 0) begin
        line_ready_run <= 1'b0;
      end

      // status
      if (frame_count !== 16'(frames_done)) begin
        fail($sformatf("frame_count %0d, expected %0d", frame_count, frames_done));
      end
      if (streaming && out_line >= plan_lines) begin
        fail("streaming after the last frame was sent");
      end
      if (!streaming && pix_tvalid) begin
        fail("beat sent while streaming is low");
      end
      if (idle && pix_tvalid) begin
        fail("idle while pix_tvalid is high");
      end

      // drain
      drain_before <= drain_req;
      if (!drain_req) begin
        lines_in_drain <= 0;
        drain_high_cycles <= 0;
        drained <= 1'b0;
      end else begin
        drain_high_cycles <= drain_high_cycles + 1;
        if (idle) begin
          drained <= 1'b1;
          if (!last_was_tlast) begin
            fail("drain stopped inside a line");
          end
        end
        if (drained && pix_tvalid) begin
          fail("beat sent after the drain reached idle");
        end
        if (drain_high_cycles == 80 && !idle && ready_percent == 100) begin
          fail("drain not idle 80 cycles after the request");
        end
      end
    end
  end

  // PHASES
  int unsigned total_lines = 0;
  int          worst_line_cycles = 0;

  // The plan is rebuilt while the design is held in reset, so the checker
  // never compares a beat of the old plan against the new one.
  bit hold_reset = 1'b1;

  always @(posedge clk) begin
    rst_n <= !hold_reset;
  end

  task automatic enter_reset();
    hold_reset = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic run_phase(string name, int abort_after);
    longint start;
    longint limit;
    repeat (8) @(posedge clk);
    hold_reset = 1'b0;
    @(posedge clk);
    start = cycle;
    limit = longint'(plan_lines) * 64 * 400 / longint'(ready_percent) + 4000 + 4 * longint'(lane_delay) * longint'(plan_bands);
    while (out_line < plan_lines && cycle - start < limit && (abort_after == 0 || cycle - start < longint'(abort_after))) begin
      @(posedge clk);
    end
    if (abort_after != 0) begin
      $display("%s: aborted after %0d cycles at line %0d beat %0d", name, cycle - start, out_line, out_beat);
      return;
    end
    if (out_line < plan_lines) begin
      fail($sformatf("%s: timed out at line %0d of %0d", name, out_line, plan_lines));
    end
    repeat (20) @(posedge clk);
    if (!idle || streaming || frame_count != 16'(plan_frames)) begin
      fail($sformatf("%s: at the end idle %b streaming %b frame_count %0d of %0d", name, idle, streaming, frame_count, plan_frames));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_band_index[lane] != int'(plan_bands)) begin
        fail($sformatf("%s: lane %0d released %0d of %0d bands", name, lane, lane_band_index[lane], plan_bands));
      end
    end
    if (gapless && idle_cycles != 0) begin
      fail($sformatf("%s: %0d idle cycles between first and last beat", name, idle_cycles));
    end
    if (line_cycles_max > worst_line_cycles) begin
      worst_line_cycles = line_cycles_max;
    end
    total_lines += plan_lines;
    $display("%s: %0d frames, %0d bands, %0d lines, %0d timed, longest line %0d cycles, %0d idle cycles between beats",
             name, plan_frames, plan_bands, plan_lines, lines_timed, line_cycles_max, idle_cycles);
  endtask

  initial begin
    int dense[$];
    int none[$];
    pix_tready = 1'b0;
    drain_req = 1'b0;
    ready_percent = 100;
    lane_delay = 0;
    drain_mode = 1'b0;
    gapless = 1'b0;
    plan_bands = 0;
    plan_lines = 0;
    void'($value$plusargs("scale=%d", scale));
    dense = '{DENSE_LOW, DENSE_HIGH, DENSE_HIGH, DENSE_HIGH, DENSE_LOW, DENSE_LOW, FULL, WIDE,
              SPREAD, DENSE_HIGH, DENSE_LOW, CROWDED, EMPTY, DENSE_LOW, EDGES, DENSE_HIGH};

    // every band ready ahead, pix_tready high
    enter_reset();
    gapless = 1'b1;
    make_plan(2, 3, -1, dense);
    run_phase("dense", 0);

    enter_reset();
    make_plan(4, 3, CROWDED, none);
    run_phase("crowded", 0);

    enter_reset();
    make_plan(4, 4, LIGHT, none);
    run_phase("light", 0);

    enter_reset();
    make_plan(3, 1, -1, none);
    run_phase("oneband", 0);

    enter_reset();
    make_plan(6, 3, -1, none);
    run_phase("mixed", 0);

    // back-pressure and late lanes
    enter_reset();
    gapless = 1'b0;
    ready_percent = 70;
    lane_delay = 300;
    make_plan(6, 3, -1, none);
    run_phase("random", 0);

    enter_reset();
    ready_percent = 95;
    lane_delay = 40;
    make_plan(6, 2, CLUSTER, none);
    run_phase("cluster", 0);

    // drain requests
    enter_reset();
    drain_mode = 1'b1;
    ready_percent = 100;
    lane_delay = 0;
    make_plan(3, 3, -1, none);
    run_phase("drain", 0);

    enter_reset();
    ready_percent = 60;
    lane_delay = 100;
    make_plan(3, 3, -1, none);
    run_phase("drainwait", 0);

    // reset in mid-traffic, then a full run from the state it leaves
    for (int trial = 0; trial < 4; trial++) begin
      enter_reset();
      drain_mode = 1'b0;
      ready_percent = 50 + random_below(51);
      lane_delay = random_below(50);
      make_plan(2, 2, -1, none);
      run_phase("abort", 200 + random_below(4000));
    end

    enter_reset();
    ready_percent = 100;
    lane_delay = 0;
    gapless = 1'b1;
    make_plan(2, 2, -1, dense);
    run_phase("reset", 0);

    if (errors == 0) begin
      $display("PASS LANES=%0d: %0d lines checked, longest line %0d cycles", LANES, total_lines, worst_line_cycles);
    end else begin
      $display("FAIL LANES=%0d: %0d errors", LANES, errors);
      $fatal(1, "expander unit test failed");
    end
    $finish;
  end

endmodule
