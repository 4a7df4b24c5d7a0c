module tb_expander;

  import rip_pkg::*;
  import rip_model_pkg::*;

  parameter int LANES = 8;

  parameter int SWEEP_FIRST = -14;                      // late lane shown from this cycle before the last beat
  parameter int SWEEP_LAST = 0;

  localparam int BAND_LINES = 4 * LANES;
  localparam int GATE_DELAYS = 7;
  localparam int SWEEP_STEPS = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int SWEEP_BANDS = GATE_DELAYS * SWEEP_STEPS;
  localparam int SWEEP_LANES = LANES;                  // sweep phase i holds lane i late
  localparam int PLAN_BANDS = (SWEEP_BANDS + 4 > 96) ? SWEEP_BANDS + 4 : 96;
  localparam int MAX_LINES = PLAN_BANDS * BAND_LINES;
  localparam int SHOWN_ERRORS = 20;
  localparam int LAST_WORD = LINE_BEATS - 1;

  // LINE KINDS
  localparam int EMPTY = 0;
  localparam int FULL = 1;
  localparam int EDGES = 2;                             // one-pixel spans at 0 and 8191, pairs across word ends
  localparam int WIDE = 3;
  localparam int SPREAD = 4;                            // one span in every word
  localparam int RANDOM = 5;
  localparam int CLUSTER = 6;
  localparam int CROWDED = 7;                           // 127 or 128 edges anywhere
  localparam int LIGHT = 8;
  localparam int DENSE_FIRST = 9;                       // 64 one-pixel spans in word 0
  localparam int DENSE_MIDDLE = 10;
  localparam int DENSE_LAST = 11;
  localparam int DENSE_OPEN = 12;                       // 64 one-pixel spans in word 63, the last ending at 8192
  localparam int DENSE_TAIL_RUN = 13;                   // six dense words at the end
  localparam int DENSE_HEAD_RUN = 14;                   // six dense words at the start
  localparam int TWO_PER_WORD = 15;
  localparam int EXACT_17 = 16;
  localparam int EXACT_18 = 17;
  localparam int EXACT_19 = 18;
  localparam int EXACT_20 = 19;
  localparam int BOUNDARY_MIX = 20;                     // adjacent words of 17 to 20 edges
  localparam int SPARSE_TAIL = 21;                      // 128 edges in words 56 to 63, at most 18 each
  localparam int DENSE_TAIL = 22;                       // six words of 18 and a dense word 63
  localparam int SPARSE_HEAD = 23;                      // 128 edges in words 0 to 7, at most 18 each
  localparam int ALIGNED = 24;                          // edges on word boundaries only
  localparam int OPEN_END = 25;                         // odd edge count, last span ends at 8192
  localparam int ANY_COUNTS = 26;
  localparam int SEVEN_TAIL = 27;                       // 128 slots in words 57 to 63, dense words of 19
  localparam int KINDS = 28;

  function automatic string kind_name(int kind);
    case (kind)
      EMPTY:          return "empty";
      FULL:           return "full";
      EDGES:          return "edges";
      WIDE:           return "wide";
      SPREAD:         return "spread";
      RANDOM:         return "random";
      CLUSTER:        return "cluster";
      CROWDED:        return "crowded";
      LIGHT:          return "light";
      DENSE_FIRST:    return "dense_first";
      DENSE_MIDDLE:   return "dense_middle";
      DENSE_LAST:     return "dense_last";
      DENSE_OPEN:     return "dense_open";
      DENSE_TAIL_RUN: return "dense_tail_run";
      DENSE_HEAD_RUN: return "dense_head_run";
      TWO_PER_WORD:   return "two_per_word";
      EXACT_17:       return "exact_17";
      EXACT_18:       return "exact_18";
      EXACT_19:       return "exact_19";
      EXACT_20:       return "exact_20";
      BOUNDARY_MIX:   return "boundary_mix";
      SPARSE_TAIL:    return "sparse_tail";
      DENSE_TAIL:     return "dense_tail";
      SPARSE_HEAD:    return "sparse_head";
      ALIGNED:        return "aligned";
      OPEN_END:       return "open_end";
      ANY_COUNTS:     return "any_counts";
      SEVEN_TAIL:     return "seven_tail";
      default:        return "?";
    endcase
  endfunction

  // DESIGN UNDER TEST
  logic                   clk;
  logic                   rst_n = 1'b1;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][7:0]  lane_band;
  logic [LANES-1:0]       lane_frame_last;
  logic [LANES-1:0]       lane_negative;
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
  logic                   band_wait;
  logic                   frame_sent;

  // With +drain_delay=n the design sees drain_req n cycles late, which
  // stands in for a design that lets a line start after the request.
  int          drain_delay = 0;
  logic [15:0] drain_delayed = '0;
  logic        dut_drain_req;

  always @(posedge clk) begin
    drain_delayed <= {drain_delayed[14:0], drain_req};
  end
  assign dut_drain_req = (drain_delay == 0) ? drain_req : drain_delayed[drain_delay - 1];

  rip_expander #(
    .LANES (LANES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .lane_ready      (lane_ready),
    .lane_band       (lane_band),
    .lane_frame_last (lane_frame_last),
    .lane_negative   (lane_negative[0]),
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
    .drain_req       (dut_drain_req),
    .idle            (idle),
    .frame_count     (frame_count),
    .streaming       (streaming),
    .band_wait       (band_wait),
    .frame_sent      (frame_sent)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Checks start with the first reset, since the flops start unknown or at random values.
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

  function automatic int random_below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // PLAN
  int unsigned  plan_bands;
  int unsigned  plan_lines;
  int unsigned  plan_frames;
  logic [7:0]   band_number [PLAN_BANDS];
  logic         band_frame_last [PLAN_BANDS];
  logic         band_negative [PLAN_BANDS];
  int unsigned  span_total [MAX_LINES];
  logic [31:0]  span_list [MAX_LINES][64];
  logic [127:0] expected [MAX_LINES][64];
  int           line_kind [MAX_LINES];
  longint       line_last_read [MAX_LINES];

  // Words of one line by edge count: 17, 18, 19, 20, dense, dense with bit 126 or 127 set.
  localparam int WORD_CLASSES = 6;
  int           line_words [MAX_LINES][WORD_CLASSES];

  // EDGES OF THE LINE BEING BUILT
  bit taken [LINE_PIXELS];

  function automatic void clear_edges();
    for (int x = 0; x < LINE_PIXELS; x++) begin
      taken[x] = 1'b0;
    end
  endfunction

  function automatic void add_span(int start, int stop);
    taken[start] = 1'b1;
    if (stop < LINE_PIXELS) begin
      taken[stop] = 1'b1;
    end
  endfunction

  function automatic int edges_in_word(int word);
    int count = 0;
    for (int offset = 0; offset < BEAT_PIXELS; offset++) begin
      count += int'(taken[BEAT_PIXELS * word + offset]);
    end
    return count;
  endfunction

  // Sets count more edges in a word. The top two offsets are taken in half
  // the words, because a window one slot short loses exactly those bits.
  function automatic void add_word_edges(int word, int count);
    int base = BEAT_PIXELS * word;
    int placed = 0;
    if (count >= 2 && random_below(2) == 0) begin
      for (int offset = BEAT_PIXELS - 2; offset < BEAT_PIXELS; offset++) begin
        if (!taken[base + offset]) begin
          taken[base + offset] = 1'b1;
          placed++;
        end
      end
    end
    if (count >= 3 && random_below(3) == 0 && !taken[base]) begin
      taken[base] = 1'b1;
      placed++;
    end
    while (placed < count) begin
      int x = base + random_below(BEAT_PIXELS);
      if (!taken[x]) begin
        taken[x] = 1'b1;
        placed++;
      end
    end
  endfunction

  function automatic void add_random_edges(int count, int low, int high);
    int placed = 0;
    while (placed < count) begin
      int x = low + random_below(high - low + 1);
      if (!taken[x]) begin
        taken[x] = 1'b1;
        placed++;
      end
    end
  endfunction

  function automatic void shuffle_counts(ref int counts[$]);
    for (int i = counts.size() - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = counts[i];
      counts[i] = counts[j];
      counts[j] = swap;
    end
  endfunction

  // Pairs the edges into spans. An odd edge count leaves the last span open to 8,192.
  function automatic line_model spans_of_edges();
    line_model   model = new();
    pixel_span_t span;
    int          start = -1;
    for (int x = 0; x < LINE_PIXELS; x++) begin
      if (taken[x]) begin
        if (start < 0) begin
          start = x;
        end else begin
          span.start = start;
          span.stop = x;
          model.merge(span, 1'b1);
          start = -1;
        end
      end
    end
    if (start >= 0) begin
      span.start = start;
      span.stop = LINE_PIXELS;
      model.merge(span, 1'b1);
    end
    return model;
  endfunction

  function automatic void store_line(int line, int kind);
    line_model  model;
    line_bits_t bits;
    int         edge_count = 0;
    model = spans_of_edges();
    for (int x = 0; x < LINE_PIXELS; x++) begin
      edge_count += int'(taken[x]);
    end
    if (model.overflow || model.spans.size() != (edge_count + 1) / 2) begin
      $fatal(1, "line %0d of kind %s: %0d edges gave %s", line, kind_name(kind), edge_count, model.describe());
    end

    line_kind[line] = kind;
    line_last_read[line] = -1;
    span_total[line] = model.spans.size();
    foreach (model.spans[i]) begin
      span_t span;
      span.unused = 4'd0;
      span.span_start = 14'(model.spans[i].start);
      span.span_end = 14'(model.spans[i].stop);
      span_list[line][i] = span;
    end
    bits = model.bits();
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      expected[line][beat] = bits[BEAT_PIXELS * beat +: BEAT_PIXELS];
    end

    // word classes
    for (int c = 0; c < WORD_CLASSES; c++) begin
      line_words[line][c] = 0;
    end
    for (int word = 0; word < LINE_BEATS; word++) begin
      int count = edges_in_word(word);
      if (count >= 17 && count <= 20) begin
        line_words[line][count - 17]++;
      end
      if (count >= 19) begin
        line_words[line][4]++;
        if (taken[BEAT_PIXELS * word + 126] || taken[BEAT_PIXELS * word + 127]) begin
          line_words[line][5]++;
        end
      end
    end
  endfunction

  // Words of exactly count edges, as many as fit in 128 edges, at random
  // positions. The rest go to one other word.
  function automatic void exact_words(int count);
    int words[$];
    int rest;
    for (int word = 0; word < LINE_BEATS; word++) begin
      words.push_back(word);
    end
    shuffle_counts(words);
    for (int i = 0; i < 128 / count; i++) begin
      add_word_edges(words[i], count);
    end
    rest = random_below(128 % count + 1);
    add_word_edges(words[128 / count], rest);
  endfunction

  // The 128 slots of the line lie in its last seven words. Two to six of
  // them are dense with exactly 19 edges, the others hold at most 18, and
  // one line in two is words 57 to 61 of 18 and words 62 and 63 of 19.
  function automatic void seven_tail();
    int counts[$];
    int dense = 2 + random_below(5);
    int excess;
    for (int i = 0; i < 7; i++) begin
      counts.push_back((i < dense) ? 19 : 18);
    end
    excess = 19 * dense + 18 * (7 - dense) - 128;
    while (excess > 0) begin
      int i = dense + random_below(7 - dense);
      if (counts[i] > 1) begin
        counts[i]--;
        excess--;
      end
    end
    if (random_below(2) == 0) begin
      counts = '{18, 18, 18, 18, 18, 19, 19};
    end else begin
      shuffle_counts(counts);
    end
    for (int i = 0; i < 7; i++) begin
      add_word_edges(LINE_BEATS - 7 + i, counts[i]);
    end
  endfunction

  function automatic void make_line(int line, int kind);
    int counts[$];
    int total;
    int word;
    int low;
    int width;
    clear_edges();
    case (kind)
      FULL: begin
        add_span(0, LINE_PIXELS);
      end
      EDGES: begin
        add_span(0, 1);
        add_span(127, 129);
        add_span(255, 256);
        add_span(4095, 4097);
        add_span(8191, LINE_PIXELS);
      end
      WIDE: begin
        add_span(random_below(128), 8064 + random_below(129));
      end
      SPREAD: begin
        for (int i = 0; i < LINE_BEATS; i++) begin
          add_span(BEAT_PIXELS * i + random_below(64), BEAT_PIXELS * i + 64 + random_below(64));
        end
      end
      RANDOM: begin
        add_random_edges(random_below(129), 0, LINE_PIXELS - 1);
      end
      CLUSTER: begin
        total = 1 + random_below(128);
        width = total + random_below(512);
        low = random_below(LINE_PIXELS - width + 1);
        add_random_edges(total, low, low + width - 1);
      end
      CROWDED: begin
        add_random_edges(127 + random_below(2), 0, LINE_PIXELS - 1);
      end
      LIGHT: begin
        add_random_edges(random_below(9), 0, LINE_PIXELS - 1);
      end
      DENSE_FIRST: begin
        add_word_edges(0, BEAT_PIXELS);
      end
      DENSE_MIDDLE: begin
        add_word_edges(1 + random_below(LINE_BEATS - 2), BEAT_PIXELS);
      end
      DENSE_LAST: begin
        add_word_edges(LAST_WORD, BEAT_PIXELS);
      end
      DENSE_OPEN: begin
        for (int offset = 1; offset < BEAT_PIXELS; offset++) begin
          taken[BEAT_PIXELS * LAST_WORD + offset] = 1'b1;
        end
      end
      DENSE_TAIL_RUN, DENSE_HEAD_RUN: begin
        counts = '{19, 19, 19, 19, 19, 33};
        shuffle_counts(counts);
        for (int i = 0; i < 6; i++) begin
          add_word_edges((kind == DENSE_TAIL_RUN) ? LINE_BEATS - 6 + i : i, counts[i]);
        end
      end
      TWO_PER_WORD: begin
        for (int i = 0; i < LINE_BEATS; i++) begin
          add_word_edges(i, 2);
        end
      end
      EXACT_17: exact_words(17);
      EXACT_18: exact_words(18);
      EXACT_19: exact_words(19);
      EXACT_20: exact_words(20);
      BOUNDARY_MIX: begin
        word = random_below(LINE_BEATS - 7);
        total = 0;
        for (int i = 0; i < 7; i++) begin
          int count = (i % 2 == 0) ? 17 + random_below(2) : 19 + random_below(2);
          if (total + count <= 128) begin
            add_word_edges(word + i, count);
            total += count;
          end
        end
      end
      SPARSE_TAIL: begin
        counts = '{16, 16, 16, 16, 16, 16, 16, 16};
        for (int move = 0; move < 12; move++) begin
          int from = random_below(8);
          int to = random_below(8);
          if (counts[to] < 18 && counts[from] > 2) begin
            counts[to]++;
            counts[from]--;
          end
        end
        for (int i = 0; i < 8; i++) begin
          add_word_edges(LINE_BEATS - 8 + i, counts[i]);
        end
      end
      DENSE_TAIL: begin
        for (int i = 0; i < 6; i++) begin
          add_word_edges(LINE_BEATS - 7 + i, 18);
        end
        add_word_edges(LAST_WORD, 20);
      end
      SEVEN_TAIL: begin
        seven_tail();
      end
      SPARSE_HEAD: begin
        counts = '{18, 18, 18, 18, 18, 18, 18, 2};
        shuffle_counts(counts);
        for (int i = 0; i < 8; i++) begin
          add_word_edges(i, counts[i]);
        end
      end
      ALIGNED: begin
        taken[0] = 1'b1;
        total = 1 + random_below(40);
        for (int i = 0; i < total; i++) begin
          taken[BEAT_PIXELS * (1 + random_below(LINE_BEATS - 1))] = 1'b1;
        end
      end
      OPEN_END: begin
        add_random_edges(2 * random_below(64), 0, LINE_PIXELS - 4);
        taken[LINE_PIXELS - 1 - random_below(3)] = 1'b1;
      end
      ANY_COUNTS: begin
        total = 0;
        for (int busy = 1 + random_below(10); busy > 0; busy--) begin
          int pick = random_below(8);
          int count = (pick < 3) ? 1 + random_below(5) :
                      (pick < 6) ? 16 + random_below(6) :
                      (pick < 7) ? 38 : 64;
          word = random_below(LINE_BEATS);
          if (edges_in_word(word) == 0 && total + count <= 128) begin
            add_word_edges(word, count);
            total += count;
          end
        end
      end
      default: begin
      end
    endcase
    store_line(line, kind);
  endfunction

  int scale = 1;                                        // frames of every phase, times this

  // LINE SETS
  localparam int MIXED = 0;
  localparam int DENSE = 1;
  localparam int BOUNDARY = 2;
  localparam int RELEASE = 3;
  localparam int EDGE = 4;
  localparam int SEVEN = 5;
  localparam int GATE_SHORT = 6;                        // bands of lines of 64 spans after an empty or light line 0
  localparam int GATE_HEAVY = 7;                        // bands of lines of 64 spans only
  localparam int GATE_SWEEP = 8;                        // as GATE_SHORT, one lane late at swept times
  localparam int POWERUP = 9;                           // light lines, then the release set
  localparam int POLARITY = 10;                         // blank, full and dense lines at the ends of each band
  localparam int WAIT_ONE = 11;                         // as GATE_SHORT with line 0 empty, frames of five bands

  int dense_set[$];
  int boundary_set[$];
  int release_set[$];
  int edge_set[$];
  int seven_set[$];
  int powerup_set[$];

  // Lines L and L + 2 share a half of the store, so the release orders are
  // written as pairs of equal kinds: the pair after a pair is its successor
  // in the same half. Random lines shift the ring start between the orders.
  function automatic void add_order(ref int set[$], input int first, int second);
    set.push_back(first);
    set.push_back(first);
    set.push_back(second);
    set.push_back(second);
  endfunction

  // With a light line between them, the writer is free to start the second
  // line as soon as the readout of the first begins, so only the release
  // rules hold it back.
  function automatic void add_through(ref int set[$], input int first, int between, int second);
    set.push_back(first);
    set.push_back(between);
    set.push_back(second);
    set.push_back(between);
  endfunction

  function automatic void make_sets();
    dense_set = '{DENSE_FIRST, DENSE_MIDDLE, DENSE_LAST, DENSE_FIRST, DENSE_OPEN, DENSE_HEAD_RUN,
                  DENSE_TAIL_RUN, DENSE_HEAD_RUN, DENSE_TAIL_RUN, DENSE_TAIL_RUN, TWO_PER_WORD, DENSE_LAST,
                  SPARSE_HEAD, DENSE_FIRST, DENSE_FIRST, CROWDED, DENSE_MIDDLE, EMPTY, DENSE_LAST, SPREAD};
    boundary_set = '{EXACT_17, EXACT_18, EXACT_19, EXACT_20, BOUNDARY_MIX, EXACT_18, DENSE_FIRST, EXACT_19,
                     TWO_PER_WORD, EXACT_20, EXACT_17, BOUNDARY_MIX, DENSE_TAIL, SPARSE_HEAD, EXACT_19, EXACT_18};
    edge_set = '{ALIGNED, OPEN_END, FULL, EDGES, WIDE, EMPTY, ALIGNED, DENSE_OPEN, OPEN_END, LIGHT, SPREAD, FULL};

    release_set.delete();
    add_order(release_set, SPARSE_TAIL, SPARSE_HEAD);
    add_order(release_set, SEVEN_TAIL, TWO_PER_WORD);
    add_through(release_set, SEVEN_TAIL, EMPTY, SPARSE_HEAD);
    add_order(release_set, SPARSE_TAIL, TWO_PER_WORD);
    add_order(release_set, SPARSE_TAIL, DENSE_FIRST);
    add_order(release_set, DENSE_TAIL, SPARSE_HEAD);
    add_order(release_set, DENSE_TAIL, TWO_PER_WORD);
    add_order(release_set, RANDOM, RANDOM);
    add_order(release_set, SPARSE_HEAD, SPARSE_TAIL);
    add_order(release_set, TWO_PER_WORD, TWO_PER_WORD);
    add_order(release_set, SPARSE_TAIL, SPARSE_TAIL);
    add_order(release_set, ANY_COUNTS, CROWDED);
    add_order(release_set, SPARSE_TAIL, SPARSE_HEAD);
    add_order(release_set, DENSE_TAIL_RUN, SPARSE_HEAD);
    add_order(release_set, SPARSE_HEAD, SPARSE_HEAD);
    add_order(release_set, LIGHT, SPARSE_TAIL);
    add_order(release_set, EMPTY, SPARSE_HEAD);
    add_order(release_set, SPARSE_TAIL, DENSE_HEAD_RUN);
    add_through(release_set, SPARSE_TAIL, EMPTY, SPARSE_HEAD);
    add_through(release_set, SPARSE_TAIL, LIGHT, TWO_PER_WORD);
    add_through(release_set, DENSE_TAIL, EMPTY, SPARSE_HEAD);
    add_through(release_set, SPARSE_TAIL, EMPTY, DENSE_FIRST);
    release_set.push_back(SPARSE_TAIL);
    release_set.push_back(SPARSE_HEAD);
    release_set.push_back(SPARSE_TAIL);
    release_set.push_back(SPARSE_HEAD);

    // seven-word tails, each two lines before a line of 64 spans from word 0
    seven_set.delete();
    add_order(seven_set, SEVEN_TAIL, TWO_PER_WORD);
    add_through(seven_set, SEVEN_TAIL, EMPTY, TWO_PER_WORD);
    add_order(seven_set, SEVEN_TAIL, SPARSE_HEAD);
    seven_set.push_back(RANDOM);
    add_through(seven_set, SEVEN_TAIL, LIGHT, SPARSE_HEAD);
    add_order(seven_set, SEVEN_TAIL, SPREAD);
    add_order(seven_set, SEVEN_TAIL, SEVEN_TAIL);
    add_through(seven_set, SEVEN_TAIL, SEVEN_TAIL, TWO_PER_WORD);
    seven_set.push_back(LIGHT);

    // After power-up the ring fills a few slots a line, so the windows of the
    // first lines reach slots never written since power-up.
    powerup_set = '{LIGHT, EMPTY, LIGHT, EDGES, LIGHT, ALIGNED, EDGES, LIGHT, DENSE_FIRST, LIGHT, OPEN_END, DENSE_LAST,
                    ALIGNED, CLUSTER, LIGHT, DENSE_MIDDLE, EXACT_19, LIGHT, SPREAD, TWO_PER_WORD};
  endfunction

  int heavy_kinds[5] = '{TWO_PER_WORD, DENSE_FIRST, SPREAD, SPARSE_HEAD, DENSE_HEAD_RUN};    // 64 spans from word 0

  // Band n ends with band_last_kinds[n % 3] and starts with band_first_kinds[n % 3], so it meets
  // band n + 1 blank to blank, dense to dense or blank to full. The kinds repeat every three bands
  // and the polarity every four, so 13 frames of one band give each meeting a change both ways.
  int band_last_kinds[3] = '{EMPTY, DENSE_LAST, EMPTY};
  int band_first_kinds[3] = '{FULL, EMPTY, DENSE_FIRST};

  function automatic int kind_of(int set, int line);
    case (set)
      DENSE:    return dense_set[line % dense_set.size()];
      BOUNDARY: return boundary_set[line % boundary_set.size()];
      RELEASE:  return release_set[line % release_set.size()];
      EDGE:     return edge_set[line % edge_set.size()];
      SEVEN:    return seven_set[line % seven_set.size()];
      POWERUP:  return (line < powerup_set.size()) ? powerup_set[line] : release_set[(line - powerup_set.size()) % release_set.size()];
      POLARITY: begin
        if (line % BAND_LINES == 0) begin
          return band_first_kinds[(line / BAND_LINES) % 3];
        end
        if (line % BAND_LINES == BAND_LINES - 1) begin
          return band_last_kinds[(line / BAND_LINES) % 3];
        end
        return random_below(KINDS);
      end
      WAIT_ONE: begin
        return (line % BAND_LINES == 0) ? EMPTY : heavy_kinds[random_below(5)];
      end
      GATE_SHORT, GATE_HEAVY, GATE_SWEEP: begin
        if (line % BAND_LINES == 0 && set != GATE_HEAVY) begin
          return (random_below(2) == 0) ? EMPTY : LIGHT;
        end
        return heavy_kinds[random_below(5)];
      end
      default:  return random_below(KINDS);
    endcase
  endfunction

  // BAND GATE
  // Every lane shows band n at one common cycle after all lanes released
  // band n - 1, except one lane, which shows it a few cycles later. The
  // plan steps through every late lane, lateness and wait in turn.
  localparam int GATE_LANES = 3;
  localparam int GATE_WAITS = 3;                        // none, readout on the last lines, readout idle
  localparam int GATE_COMBINATIONS = GATE_LANES * GATE_DELAYS * GATE_WAITS;
  localparam int GATE_LATE_LANES[GATE_LANES] = '{1, LANES / 2, LANES - 1};
  localparam int GATE_LATENESS[GATE_DELAYS] = '{2, 3, 4, 5, 8, 13, 20};

  int gate_combination [PLAN_BANDS];
  int gate_lane [PLAN_BANDS];
  int gate_lateness [PLAN_BANDS];
  int gate_wait [PLAN_BANDS];
  int gate_checked [2][GATE_COMBINATIONS] = '{default: '{default: 0}};    // bands checked at full rate, by line 0 short or heavy

  // In a sweep, one lane shows each band at a set cycle from the last beat
  // of the band before, for every lateness. The range brackets 11 to 6
  // cycles before that beat, where a late lane 1 has left idle cycles
  // between lines 0 and 1. Each sweep phase takes one of the swept lanes.
  int  gate_arrival [PLAN_BANDS];                       // cycles from the last beat of the band before
  bit  gate_aligned [PLAN_BANDS];
  localparam int SWEPT = 1;
  localparam int SWEPT_GAP = 2;                         // idle cycle inside the band
  localparam int SWEPT_AFTER_GAP = 3;                   // time missed, the band before had an idle cycle
  int  gate_swept [SWEEP_LANES][GATE_DELAYS][SWEEP_STEPS] = '{default: '{default: '{default: 0}}};
  int  sweep_index = 0;                                 // late lane of this sweep phase

  // ONE-CYCLE WAITS
  // Each frame has five bands and takes one late lane and lateness. Its bands 1 to 4 are timed from
  // the last beat of the band before, as in a sweep, so that the band becomes ready one cycle before,
  // at, at and one cycle after the edge where the readout ends the band before. The two waits of one
  // cycle start at clk edges of either parity, since a band and a pause take 2,049 cycles. The first
  // band of a frame is shown 200 to 300 cycles after the release, so the readout waits for it.
  localparam int WAIT_FRAME_BANDS = 5;
  localparam int WAIT_DELAYS = 3;
  localparam int WAIT_LATENESS[WAIT_DELAYS] = '{2, 5, 13};
  localparam int WAIT_COMBINATIONS = GATE_LANES * WAIT_DELAYS;
  localparam int WAIT_ARRIVAL = -13;                    // late lane shown this many cycles before the last beat
  localparam int WAIT_OFFSETS[WAIT_FRAME_BANDS - 1] = '{-1, 0, 0, 1};

  function automatic void plan_wait();
    int frame = -1;
    for (int band = 0; band < PLAN_BANDS; band++) begin
      int combination;
      frame += int'(band_number[band] == 8'd0);
      combination = frame % WAIT_COMBINATIONS;
      gate_aligned[band] = band_number[band] != 8'd0;
      gate_combination[band] = combination;
      gate_lane[band] = GATE_LATE_LANES[combination % GATE_LANES];
      gate_lateness[band] = WAIT_LATENESS[combination / GATE_LANES];
      gate_arrival[band] = gate_aligned[band] ? WAIT_ARRIVAL + WAIT_OFFSETS[band_number[band] - 1] : 0;
      gate_wait[band] = gate_aligned[band] ? 0 : 200 + random_below(100);
    end
  endfunction

  function automatic void plan_gate(int set);
    if (set == WAIT_ONE) begin
      plan_wait();
      return;
    end
    for (int band = 0; band < PLAN_BANDS; band++) begin
      int combination = band % GATE_COMBINATIONS;
      int wait_class = combination % GATE_WAITS;
      int step = (band - 1) % SWEEP_BANDS;
      gate_aligned[band] = set == GATE_SWEEP && band > 0;
      gate_combination[band] = combination;
      if (gate_aligned[band]) begin
        gate_lane[band] = sweep_index;
        gate_lateness[band] = GATE_LATENESS[step % GATE_DELAYS];
        gate_arrival[band] = SWEEP_FIRST + step / GATE_DELAYS;
        gate_wait[band] = 0;
      end else begin
        gate_lane[band] = GATE_LATE_LANES[(combination / GATE_WAITS) % GATE_LANES];
        gate_lateness[band] = GATE_LATENESS[combination / (GATE_WAITS * GATE_LANES)];
        gate_wait[band] = (wait_class == 0) ? 0 : (wait_class == 1) ? 20 + random_below(100) : 200 + random_below(100);
      end
    end
  endfunction

  // Builds frames of 1 to max_bands bands, with the lines of a set in turn,
  // and more frames until the plan holds min_lines. The frames are positive,
  // negative, negative and positive in turn from polarity_start. No polarity
  // is drawn at random, so the phases before the polarity phases keep the
  // lines and timing that they had before the polarity bit.
  function automatic void make_plan(int frames, int max_bands, int set, int min_lines, int polarity_start);
    int band;
    int step;
    plan_bands = 0;
    plan_frames = 0;
    while (plan_frames < frames * scale || plan_bands * BAND_LINES < min_lines) begin
      if (plan_bands + max_bands > PLAN_BANDS) begin
        $fatal(1, "plan of %0d frames of up to %0d bands and %0d lines does not fit", frames * scale, max_bands, min_lines);
      end
      band = 0;
      do begin
        band_number[plan_bands] = 8'(band);
        band_frame_last[plan_bands] = 1'b0;
        step = (polarity_start + plan_frames) % 4;
        band_negative[plan_bands] = step == 1 || step == 2;
        plan_bands++;
        band++;
      end while (band < max_bands && (set == WAIT_ONE || random_below(3) != 0));
      band_frame_last[plan_bands - 1] = 1'b1;
      plan_frames++;
    end
    plan_lines = plan_bands * BAND_LINES;
    plan_gate(set);
    for (int line = 0; line < int'(plan_lines); line++) begin
      make_line(line, kind_of(set, line));
    end
  endfunction

  // PHASE SETTINGS
  longint cycle = 0;
  int  ready_percent;                                   // pix_tready high in this share of cycles
  bit  long_stalls;                                     // pix_tready also low for long stretches
  int  lane_delay;                                      // most cycles before a lane shows its next band
  bit  drain_mode;
  bit  band_gate;                                       // lanes show each band together, one lane late
  bit  wait_phase;                                      // one-cycle waits between the bands of a frame
  bit  alternate_ready;                                 // pix_tready low in every other cycle

  // LANE STAND-INS
  // Reads may come in any order and may repeat. A read outside the line's
  // list returns random data, which the design must not use. lane_negative
  // carries the frame's polarity with every band and is unknown while the
  // lane shows no band.
  int          lane_band_index [LANES];
  int          lane_wait [LANES];
  logic [63:0] lane_read_mask [LANES][4];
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

  // band gate, opened by the last lane to release the band before
  int     gate_band;                                    // bands released by every lane
  longint gate_open;
  longint gate_opened [PLAN_BANDS];

  function automatic bit gate_shows(int lane);
    int band = lane_band_index[lane];
    return gate_band == band && cycle >= gate_open + ((lane == gate_lane[band]) ? longint'(gate_lateness[band]) : 0);
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_band_index[lane] <= 0;
        lane_wait[lane] <= random_below(lane_delay + 1);
        lane_ready[lane] <= 1'b0;
        lane_band[lane] <= 8'($urandom);
        lane_frame_last[lane] <= 1'($urandom);
        lane_negative[lane] <= 1'bx;
        lane_count[lane] <= 28'($urandom);
        lane_rdata[lane] <= $urandom;
        for (int k = 0; k < 4; k++) begin
          lane_read_mask[lane][k] <= '0;
        end
      end else if (reset_seen) begin
        // read port, two cycles of latency
        lane_stage[lane] <= $urandom;
        if (lane_ren[lane]) begin
          int k;
          int index;
          int line;
          k = int'(lane_addr[7:6]);
          index = int'(lane_addr[5:0]);
          line = lane_line_of(lane, lane_band_index[lane], k);
          if (!lane_ready[lane]) begin
            fail($sformatf("lane %0d read while not ready", lane));
          end else if (index < int'(span_total[line])) begin
            lane_read_mask[lane][k][index] <= 1'b1;
            lane_stage[lane] <= span_list[line][index];
            line_last_read[line] <= cycle;
          end
        end
        lane_rdata[lane] <= lane_stage[lane];

        // band presentation
        if (lane_release[lane]) begin
          if (!lane_ready[lane]) begin
            fail($sformatf("lane %0d released while not ready", lane));
          end
          for (int k = 0; k < 4; k++) begin
            int line;
            int unread;
            line = lane_line_of(lane, lane_band_index[lane], k);
            unread = 0;
            for (int index = 0; index < int'(span_total[line]); index++) begin
              unread += int'(!lane_read_mask[lane][k][index]);
            end
            if (unread != 0) begin
              fail($sformatf("lane %0d released line %0d with %0d of %0d spans unread", lane, line, unread, span_total[line]));
            end
            lane_read_mask[lane][k] <= '0;
          end
          lane_band_index[lane] <= lane_band_index[lane] + 1;
          lane_wait[lane] <= random_below(lane_delay + 1);
          if (lane_delay == 0 && !band_gate && lane_band_index[lane] + 1 < int'(plan_bands)) begin
            lane_ready[lane] <= 1'b1;
            lane_band[lane] <= band_number[lane_band_index[lane] + 1];
            lane_frame_last[lane] <= band_frame_last[lane_band_index[lane] + 1];
            lane_negative[lane] <= band_negative[lane_band_index[lane] + 1];
            lane_count[lane] <= lane_counts(lane, lane_band_index[lane] + 1);
          end else begin
            lane_ready[lane] <= 1'b0;
          end
        end else if (!lane_ready[lane]) begin
          if (lane_band_index[lane] < int'(plan_bands) && (band_gate ? gate_shows(lane) : lane_wait[lane] == 0)) begin
            lane_ready[lane] <= 1'b1;
            lane_band[lane] <= band_number[lane_band_index[lane]];
            lane_frame_last[lane] <= band_frame_last[lane_band_index[lane]];
            lane_negative[lane] <= band_negative[lane_band_index[lane]];
            lane_count[lane] <= lane_counts(lane, lane_band_index[lane]);
          end else begin
            lane_wait[lane] <= (lane_wait[lane] > 0) ? lane_wait[lane] - 1 : 0;
            lane_band[lane] <= 8'($urandom);
            lane_frame_last[lane] <= 1'($urandom);
            lane_negative[lane] <= 1'bx;
            lane_count[lane] <= 28'($urandom);
          end
        end
      end
    end
  end

  // STREAM CHECKER
  int unsigned  out_line;
  int           out_beat;
  int unsigned  frames_done;
  int unsigned  frames_sent;                      // frame_sent pulses checked
  longint       frames_changed;
  longint       line_start;
  bit           line_ready_run;
  bit           line_stalled;
  int           line_cycles_max;
  int           lines_timed;
  longint       first_transfer;
  longint       last_transfer;
  longint       idle_cycles;
  int           bubbles;
  bit           held;
  logic [127:0] held_data;
  logic         held_last;
  logic         held_user;
  bit           last_was_tlast;

  // Every line kind must be seen at full rate and behind stalls.
  int           kind_timed [KINDS] = '{default: 0};
  int           kind_stalled [KINDS] = '{default: 0};

  // POLARITY COVERAGE
  // A change counts as back to back when the first beat of the new frame
  // follows the last beat of the old one in the next cycle at full rate, so
  // the readout was already fetching the new frame.
  int           kind_negative [KINDS] = '{default: 0};
  int           blank_negative = 0;                     // lines without spans in negative frames
  int           changes_back_to_back [2] = '{default: 0};    // to positive, to negative
  int           changes_alternate [2] = '{default: 0};

  function automatic logic [127:0] expected_beat(int line, int beat);
    return expected[line][beat] ^ {128{band_negative[line / BAND_LINES]}};
  endfunction

  function automatic string line_name(int line);
    return $sformatf("%s, %s", kind_name(line_kind[line]), band_negative[line / BAND_LINES] ? "negative" : "positive");
  endfunction

  // Fetch margin, from the last span read of a line to its first beat, in
  // steady streaming at full rate. Reported, not checked.
  int           kind_margin [KINDS] = '{default: 1 << 30};
  int           release_margin [2] = '{default: 1 << 30};    // line between them heavy, light

  function automatic bit heavy_kind(int kind);
    foreach (heavy_kinds[i]) begin
      if (kind == heavy_kinds[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit release_order(int line);
    return (line_kind[line - 2] == SPARSE_TAIL || line_kind[line - 2] == DENSE_TAIL || line_kind[line - 2] == SEVEN_TAIL)
           && heavy_kind(line_kind[line]);
  endfunction
  longint       words_checked [WORD_CLASSES] = '{default: 0};
  int           seven_checked = 0;                      // lines of 64 spans two after a seven-word tail, without a bubble
  int           band_gaps;
  longint       band_last_beat;                         // cycle of the last beat of the band before
  bit           band_gapped [PLAN_BANDS];

  // DRAIN CHECKS
  // The line shown when a request arrives must end, and one more line may
  // start only for a request in its last five beats. A request between lines
  // lets a line start only if idle was low and the first beat is shown
  // within six cycles, since the readout runs six beats ahead of the stream.
  localparam int DRAIN_BEATS = 6;
  localparam int DRAIN_LATE_BEATS = 5;
  localparam int DRAIN_IDLE_CYCLES = 75;
  localparam int BETWEEN = LINE_BEATS;                  // drain position with no beat shown

  bit           drain_seen;
  bit           drain_idle;
  longint       drain_start;
  int           drain_position;                         // beat shown or in progress when the request arrived
  int unsigned  drain_line;
  bit           drain_from_idle;
  int           drains_done = 0;
  int           drains_at_full_rate [LINE_BEATS + 1] = '{default: 0};
  int           drains_at [LINE_BEATS + 1] = '{default: 0};
  int           drains_with_next_line [LINE_BEATS + 1] = '{default: 0};
  int           drains_while_idle = 0;
  int           drain_latency_max = 0;
  int           drains_missed = 0;

  // GATE OPENING
  // The sweep times its lane from the last beat of the band before, as
  // predicted from the beats still to come when every lane has released it.
  always @(posedge clk) begin
    int released;
    released = lane_band_index[0];
    for (int lane = 1; lane < LANES; lane++) begin
      released = (lane_band_index[lane] < released) ? lane_band_index[lane] : released;
    end
    if (!rst_n) begin
      gate_band <= 0;
      gate_open <= cycle + longint'(gate_wait[0]);
    end else if (released > gate_band && released < PLAN_BANDS) begin
      longint open;
      open = cycle + longint'(gate_wait[released]);
      if (gate_aligned[released]) begin
        open = last_transfer + longint'(released) * BAND_LINES * LINE_BEATS - (longint'(out_line) * LINE_BEATS + out_beat)
               + longint'(gate_arrival[released] - gate_lateness[released] - 1);
        open = (open > cycle) ? open : cycle;
      end
      gate_band <= released;
      gate_open <= open;
      gate_opened[released] <= open;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic bit bubble_rule();
    return lane_delay == 0 && !band_gate && !drain_mode;
  endfunction

  function automatic bit full_rate();
    return ready_percent == 100 && !long_stalls;
  endfunction

  function automatic bit band_rule();
    return full_rate() && !drain_mode;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (pix_tvalid !== 1'b0) begin
        fail($sformatf("pix_tvalid high during reset (%b) cycle %0d", pix_tvalid, cycle));
      end
      out_line <= 0;
      out_beat <= 0;
      frames_done <= 0;
      frames_changed <= 0;
      line_cycles_max <= 0;
      lines_timed <= 0;
      first_transfer <= -1;
      last_transfer <= -1;
      idle_cycles <= 0;
      bubbles <= 0;
      band_gaps <= 0;
      held <= 1'b0;
      last_was_tlast <= 1'b1;
    end else if (reset_seen) begin
      if ($isunknown({pix_tvalid, pix_tdata, pix_tlast, pix_tuser})) begin
        fail($sformatf("unknown value on the bitmap stream at line %0d beat %0d: pix_tvalid %b pix_tlast %b pix_tuser %b pix_tdata %h",
                       out_line, out_beat, pix_tvalid, pix_tlast, pix_tuser, pix_tdata));
      end
      if ($isunknown({idle, streaming, frame_count, frame_sent})) begin
        fail($sformatf("unknown value on the status: idle %b streaming %b frame_count %h frame_sent %b", idle, streaming,
                       frame_count, frame_sent));
      end

      // frame_sent marks the handshake of a frame's last beat, in its own cycle
      if (frame_sent !== (pix_tvalid && pix_tready && out_beat == LINE_BEATS - 1 && out_line < plan_lines
                          && out_line % BAND_LINES == BAND_LINES - 1 && band_frame_last[out_line / BAND_LINES])) begin
        fail($sformatf("frame_sent %b at line %0d beat %0d, pix_tvalid %b pix_tready %b", frame_sent, out_line, out_beat,
                       pix_tvalid, pix_tready));
      end
      if (frame_sent === 1'b1) begin
        frames_sent <= frames_sent + 1;
      end
      if ($isunknown({lane_ren, lane_addr, lane_release})) begin
        fail($sformatf("unknown value on the lane ports: lane_ren %b lane_addr %h lane_release %b", lane_ren, lane_addr, lane_release));
      end

      // AXI4-Stream hold
      if (held && (!pix_tvalid || pix_tdata !== held_data || pix_tlast !== held_last || pix_tuser !== held_user)) begin
        fail("beat withdrawn or changed before it was accepted");
      end
      held <= pix_tvalid && !pix_tready;
      held_data <= pix_tdata;
      held_last <= pix_tlast;
      held_user <= pix_tuser;

      // beats against the model
      if (pix_tvalid && pix_tready) begin
        if (out_line >= plan_lines) begin
          fail("beat beyond the plan");
        end else begin
          if (pix_tdata !== expected_beat(out_line, out_beat)) begin
            fail($sformatf("line %0d (%s) beat %0d: got %h expected %h", out_line, line_name(out_line),
                           out_beat, pix_tdata, expected_beat(out_line, out_beat)));
          end
          if (pix_tlast !== (out_beat == LINE_BEATS - 1)) begin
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
          if (out_line > 0 && out_line < plan_lines && out_line % BAND_LINES == 0 && band_number[out_line / BAND_LINES] == 8'd0
              && band_negative[out_line / BAND_LINES] != band_negative[out_line / BAND_LINES - 1]) begin
            if (full_rate() && cycle == last_transfer + 1) begin
              changes_back_to_back[band_negative[out_line / BAND_LINES]]++;
            end
            if (alternate_ready) begin
              changes_alternate[band_negative[out_line / BAND_LINES]]++;
            end
          end
          if (out_line % BAND_LINES == 0 && out_line < plan_lines) begin
            band_gapped[out_line / BAND_LINES] <= 1'b0;
          end
          if (out_line >= 2 && out_line < plan_lines && line_last_read[out_line] >= 0 && bubble_rule() && ready_percent == 100
              && !long_stalls && cycle - first_transfer == longint'(out_line) * LINE_BEATS) begin
            if (cycle - line_last_read[out_line] < longint'(kind_margin[line_kind[out_line]])) begin
              kind_margin[line_kind[out_line]] = int'(cycle - line_last_read[out_line]);
            end
            if (release_order(out_line) && cycle - line_last_read[out_line] < longint'(release_margin[span_total[out_line - 1] <= 8])) begin
              release_margin[span_total[out_line - 1] <= 8] = int'(cycle - line_last_read[out_line]);
            end
          end
          line_ready_run <= 1'b1;
          line_stalled <= 1'b0;
        end

        // line timing
        if (out_beat == LINE_BEATS - 1) begin
          if (line_ready_run) begin
            lines_timed <= lines_timed + 1;
            if (cycle - line_start + 1 > longint'(line_cycles_max)) begin
              line_cycles_max <= int'(cycle - line_start + 1);
            end
            if (cycle - line_start + 1 != LINE_BEATS) begin
              fail($sformatf("line %0d (%s) took %0d cycles with pix_tready high", out_line,
                             kind_name(line_kind[out_line]), cycle - line_start + 1));
            end
          end
          if (out_line < plan_lines) begin
            if (line_ready_run) begin
              kind_timed[line_kind[out_line]]++;
            end
            if (line_ready_run && bubble_rule() && out_line >= 2 && line_kind[out_line - 2] == SEVEN_TAIL
                && heavy_kind(line_kind[out_line])) begin
              seven_checked++;
            end
            if (band_gate && band_rule() && out_line % BAND_LINES == BAND_LINES - 1) begin
              int band;
              band = out_line / BAND_LINES;
              if (wait_phase) begin
                if (gate_aligned[band] && gate_opened[band] + gate_lateness[band] + 1 - band_last_beat != longint'(gate_arrival[band])) begin
                  fail($sformatf("band %0d: lane %0d showed %0d cycles from the last beat before, planned %0d", band, gate_lane[band],
                                 gate_opened[band] + gate_lateness[band] + 1 - band_last_beat, gate_arrival[band]));
                end
              end else if (!gate_aligned[band]) begin
                gate_checked[heavy_kind(line_kind[out_line - BAND_LINES + 1])][gate_combination[band]]++;
              end else if (gate_opened[band] + gate_lateness[band] + 1 - band_last_beat == longint'(gate_arrival[band])) begin
                gate_swept[sweep_index][(band - 1) % SWEEP_BANDS % GATE_DELAYS][gate_arrival[band] - SWEEP_FIRST] = band_gapped[band] ? SWEPT_GAP : SWEPT;
              end else if (band_gapped[band - 1]) begin
                gate_swept[sweep_index][(band - 1) % SWEEP_BANDS % GATE_DELAYS][gate_arrival[band] - SWEEP_FIRST] = SWEPT_AFTER_GAP;
              end else begin
                fail($sformatf("band %0d: lane %0d showed %0d cycles from the last beat before, planned %0d", band, gate_lane[band],
                               gate_opened[band] + gate_lateness[band] + 1 - band_last_beat, gate_arrival[band]));
              end
            end
            if (line_stalled) begin
              kind_stalled[line_kind[out_line]]++;
            end
            if (band_negative[out_line / BAND_LINES]) begin
              kind_negative[line_kind[out_line]]++;
              blank_negative += int'(span_total[out_line] == 0);
            end
            for (int c = 0; c < WORD_CLASSES; c++) begin
              words_checked[c] += longint'(line_words[out_line][c]);
            end
          end
          if (out_line % BAND_LINES == BAND_LINES - 1) begin
            band_last_beat <= cycle;
          end
          if (out_line % BAND_LINES == BAND_LINES - 1 && band_frame_last[out_line / BAND_LINES]) begin
            frames_done <= frames_done + 1;
            frames_changed <= cycle;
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
        line_stalled <= 1'b1;
      end

      // No bubble while the lanes keep up and the consumer takes every beat.
      // With late lanes, a pause is allowed only between bands.
      if (first_transfer >= 0 && out_line < plan_lines && pix_tready && !pix_tvalid) begin
        if (bubble_rule()) begin
          bubbles <= bubbles + 1;
          if (bubbles < 3) begin
            fail($sformatf("bubble before line %0d beat %0d with pix_tready high", out_line, out_beat));
          end
        end else if (band_rule() && (out_beat != 0 || out_line % BAND_LINES != 0)) begin
          band_gaps <= band_gaps + 1;
          band_gapped[out_line / BAND_LINES] <= 1'b1;
          if (band_gaps < 3) begin
            if (band_gate) begin
              fail($sformatf("idle cycle inside band %0d before line %0d beat %0d with pix_tready held high, lane %0d %0d cycles late, band shown %0d cycles after the last beat before",
                             out_line / BAND_LINES, out_line, out_beat, gate_lane[out_line / BAND_LINES],
                             gate_lateness[out_line / BAND_LINES], gate_opened[out_line / BAND_LINES] + 1 - band_last_beat));
            end else begin
              fail($sformatf("idle cycle inside band %0d before line %0d beat %0d with pix_tready held high",
                             out_line / BAND_LINES, out_line, out_beat));
            end
          end
        end
      end

      // status, which may trail the last beat of a frame by two cycles
      if (frame_count !== 16'(frames_done) && !(frame_count == 16'(frames_done - 1) && cycle - frames_changed <= 2)) begin
        fail($sformatf("frame_count %0d, expected %0d", frame_count, frames_done));
      end
      if (streaming && out_line >= plan_lines && cycle - last_transfer > 2) begin
        fail("streaming after the last frame was sent");
      end
      if (!streaming && pix_tvalid) begin
        fail("beat sent while streaming is low");
      end
      if (idle && pix_tvalid) begin
        fail("idle while pix_tvalid is high");
      end

      // drain
      if (!drain_req) begin
        drain_seen <= 1'b0;
        drain_idle <= 1'b0;
      end else if (!drain_seen) begin
        drain_seen <= 1'b1;
        drain_start <= cycle;
        drain_line <= out_line;
        drain_from_idle <= idle;
        drain_position <= (pix_tvalid || out_beat != 0) ? out_beat : BETWEEN;
        drains_at[(pix_tvalid || out_beat != 0) ? out_beat : BETWEEN]++;
        drains_while_idle += int'(idle);
        if (full_rate()) begin
          drains_at_full_rate[(pix_tvalid || out_beat != 0) ? out_beat : BETWEEN]++;
        end
      end else begin
        if (pix_tvalid && !held && out_beat == 0) begin
          if (drain_position >= LINE_BEATS - DRAIN_LATE_BEATS && drain_position < LINE_BEATS && out_line == drain_line + 1
              || drain_position == BETWEEN && !drain_from_idle && out_line == drain_line && cycle - drain_start <= DRAIN_BEATS) begin
            drains_with_next_line[drain_position]++;
          end else begin
            fail($sformatf("line %0d started %0d cycles after a drain request at %s of line %0d", out_line,
                           cycle - drain_start, (drain_position == BETWEEN) ? "no beat" : $sformatf("beat %0d", drain_position),
                           drain_line));
          end
        end
        if (idle && !drain_idle) begin
          drain_idle <= 1'b1;
          if (full_rate() && cycle - drain_start > longint'(drain_latency_max)) begin
            drain_latency_max <= int'(cycle - drain_start);
          end
        end
        if (idle && !last_was_tlast) begin
          fail("drain reached idle inside a line");
        end
        if (drain_idle && pix_tvalid) begin
          fail("beat sent after the drain reached idle");
        end
        if (!idle && !drain_idle && full_rate() && cycle - drain_start == DRAIN_IDLE_CYCLES) begin
          fail($sformatf("drain not idle %0d cycles after a request at %s of line %0d", DRAIN_IDLE_CYCLES,
                         (drain_position == BETWEEN) ? "no beat" : $sformatf("beat %0d", drain_position), drain_line));
        end
      end
    end
  end

  // STREAM DRIVERS
  int  stall_timer;
  bit  stall_low;

  always @(posedge clk) begin
    if (long_stalls) begin
      if (stall_timer == 0) begin
        stall_low <= !stall_low;
        stall_timer <= stall_low ? 100 + random_below(1200) : 50 + random_below(1500);
      end else begin
        stall_timer <= stall_timer - 1;
      end
    end else begin
      stall_low <= 1'b0;
      stall_timer <= random_below(200);
    end
    if (alternate_ready) begin
      pix_tready <= !pix_tready;
    end else begin
      pix_tready <= !stall_low && random_below(100) < ready_percent;
    end
  end

  // DRAIN REQUESTS
  // Requests go in turn after beat 0 to 63 of a line is accepted, or while
  // no beat is shown, and are held until idle. A position not met within
  // the wait is passed over and counted. At full rate with lanes on time the
  // stream shows no beat only just after a drain, so a request between
  // lines follows the previous drain by 0 to 3 cycles there. With the band
  // gate, every request is made between lines, mostly while the stream
  // waits for a band.
  int drain_target = 0;
  int drain_timer;
  int drain_wait;
  int drain_hold;

  always @(posedge clk) begin
    if (!rst_n || !drain_mode) begin
      drain_req <= 1'b0;
      drain_timer <= 100 + random_below(200);
      drain_wait <= 0;
    end else if (!drain_req) begin
      if (drain_timer > 0) begin
        drain_timer <= drain_timer - 1;
      end else if (out_line < plan_lines && first_transfer >= 0
                   && (drain_target == BETWEEN || band_gate ? !pix_tvalid && out_beat == 0
                                                            : pix_tvalid && pix_tready && out_beat == drain_target)) begin
        drain_req <= 1'b1;
        drain_hold <= random_below(60);
        drain_wait <= 0;
        drain_target <= (drain_target + 1) % (LINE_BEATS + 1);
      end else if (drain_wait == ((drain_target == BETWEEN && full_rate() && !band_gate) ? 200 : 4000)) begin
        drains_missed++;
        drain_wait <= 0;
        drain_target <= (drain_target + 1) % (LINE_BEATS + 1);
      end else begin
        drain_wait <= drain_wait + 1;
      end
    end else if (drain_idle) begin
      if (drain_hold == 0) begin
        drain_req <= 1'b0;
        drains_done <= drains_done + 1;
        drain_timer <= (drain_target == BETWEEN && full_rate() && !band_gate) ? random_below(4) : random_below(100);
      end else begin
        drain_hold <= drain_hold - 1;
      end
    end else if (drain_seen && cycle - drain_start > 40000) begin
      fail("drain never reached idle");
      drain_req <= 1'b0;
    end
  end

  // BAND WAIT
  // band_wait may be high only while the readout idles between two bands of one frame, that is within
  // the readout's lead of the first beat of a band other than a frame's first. It must stay low while
  // a drain is held, and in phases whose lanes are never late, where only back-pressure holds the
  // readout. At full rate without drains, a pause of n cycles between two bands of a frame must show
  // as exactly n + 1 cycles of band_wait in one run, seen by reg_clk edges at even and odd clk edges.
  //
  // The readout restarts one cycle after a drain ends. A drain clears read_in_frame, so band_wait must
  // stay low in that cycle too.
  localparam int WAIT_LEAD_BEATS = DRAIN_BEATS;

  int  wait_cycles;                                     // band_wait high since the last band started
  int  wait_runs;
  bit  wait_seen [2];                                   // at even and odd clk edges
  int  wait_parity;                                     // of the edge that first saw the run
  bit  wait_before;
  bit  drain_before;
  int  since_drain;                                     // edges since drain_req fell
  bit  ending;                                          // the readout ended a band's last line at the last edge
  bit  ending_ready;
  bit  ready_at_end;                                    // band_ready rose at that edge

  int  pauses_checked = 0;                              // between bands of a frame, at full rate
  int  pauses_one = 0;
  int  bands_without_pause = 0;
  int  frame_pauses = 0;                                // before a frame's first band, at full rate
  int  one_cycle [WAIT_COMBINATIONS][2] = '{default: '{default: 0}};    // band_ready rose as the line ended, by parity
  int  wait_gap [WAIT_COMBINATIONS][WAIT_FRAME_BANDS - 1] = '{default: '{default: -1}};
  longint reset_idle_cycles = 0;                        // after a reset, before the first beat
  longint drain_cycles = 0;
  longint drain_boundary_cycles = 0;                    // of those, at a band boundary inside a frame
  longint stalled_boundary_cycles = 0;                  // lanes on time, beat held at such a boundary
  int  drain_restarts = 0;                              // band_wait high as the readout restarted after a drain
  int  drains_ended = 0;

  function automatic bit inside_frame_boundary();
    longint position;
    longint band_beats;
    longint band;
    position = longint'(out_line) * LINE_BEATS + out_beat;
    band_beats = BAND_LINES * LINE_BEATS;
    band = (position + band_beats - 1) / band_beats;
    return band > 0 && band < longint'(plan_bands) && band_number[band] != 8'd0
           && band * band_beats - position <= WAIT_LEAD_BEATS;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (band_wait !== 1'b0) begin
        fail($sformatf("band_wait %b during reset", band_wait));
      end
      wait_cycles = 0;
      wait_runs = 0;
      wait_seen = '{default: 1'b0};
      wait_before = 1'b0;
      drain_before = 1'b0;
      since_drain = 1 << 20;
      ending = 1'b0;
      ready_at_end = 1'b0;
    end else if (reset_seen) begin
      if (drain_before && !dut_drain_req) begin
        since_drain = 1;
        drains_ended++;
      end else if (since_drain < (1 << 20)) begin
        since_drain++;
      end
      if ($isunknown(band_wait)) begin
        fail($sformatf("band_wait %b at line %0d beat %0d", band_wait, out_line, out_beat));
      end else if (band_wait) begin
        if (dut_drain_req && drain_before) begin
          fail($sformatf("band_wait high during a drain, line %0d beat %0d", out_line, out_beat));
        end else if (!inside_frame_boundary() && since_drain <= 2) begin
          drain_restarts += int'(!wait_before);
          fail($sformatf("band_wait high as the readout restarts after a drain, line %0d beat %0d", out_line, out_beat));
        end else if (!inside_frame_boundary()) begin
          fail($sformatf("band_wait high at line %0d beat %0d, not between two bands of a frame", out_line, out_beat));
        end else if (bubble_rule()) begin
          fail($sformatf("band_wait high at line %0d beat %0d with every lane on time, pix_tready %b", out_line, out_beat,
                         pix_tready));
        end
        if (!wait_before) begin
          wait_runs++;
          wait_parity = int'(cycle % 2);
        end
        wait_cycles++;
        wait_seen[cycle % 2] = 1'b1;
      end
      wait_before = band_wait === 1'b1;

      // cases of a low band_wait
      if (first_transfer < 0) begin
        reset_idle_cycles++;
      end
      if (dut_drain_req && drain_before) begin
        drain_cycles++;
        drain_boundary_cycles += longint'(inside_frame_boundary());
      end
      if (bubble_rule() && pix_tvalid && !pix_tready && inside_frame_boundary()) begin
        stalled_boundary_cycles++;
      end
      drain_before = dut_drain_req;

      // band_ready at the edge where the readout ends a band's last line
      if (ending) begin
        ready_at_end = !ending_ready && u_dut.band_ready;
      end
      ending = u_dut.line_end && out_line % BAND_LINES == BAND_LINES - 1;
      ending_ready = u_dut.band_ready;

      // the pause before each band
      if (pix_tvalid && pix_tready && out_beat == 0 && out_line % BAND_LINES == 0 && out_line < plan_lines) begin
        if (out_line > 0 && band_rule()) begin
          int  band;
          int  gap;
          int  expected;
          bit  in_frame;
          band = out_line / BAND_LINES;
          gap = int'(cycle - last_transfer - 1);
          in_frame = band_number[band] != 8'd0;
          expected = (in_frame && gap > 0) ? gap + 1 : 0;
          if (wait_cycles != expected || (expected > 0 && wait_runs != 1)) begin
            fail($sformatf("band %0d (%s): band_wait high for %0d cycles in %0d runs over a pause of %0d cycles, expected %0d",
                           band, in_frame ? "inside a frame" : "first of a frame", wait_cycles, wait_runs, gap, expected));
          end
          for (int half = 0; half < 2; half++) begin
            if (expected > 0 && !wait_seen[half]) begin
              fail($sformatf("band %0d: a reg_clk edge at %s clk edges misses the pause of %0d cycles before it",
                             band, (half == 0) ? "even" : "odd", gap));
            end
          end
          if (in_frame) begin
            pauses_checked++;
            pauses_one += int'(gap == 1);
            bands_without_pause += int'(gap == 0);
          end else begin
            frame_pauses += int'(gap > 0);
          end
          if (wait_phase && in_frame) begin
            wait_gap[gate_combination[band]][band_number[band] - 1] = gap;
            if (gap == 1 && ready_at_end) begin
              one_cycle[gate_combination[band]][wait_parity]++;
            end
          end
        end
        wait_cycles = 0;
        wait_runs = 0;
        wait_seen = '{default: 1'b0};
        ready_at_end = 1'b0;
      end
    end
  end

  // POWER-UP STATE
  // A four-state run (+start=unknown) must begin the powerup phase with every
  // slot of the line store unknown, and read windows that hold such slots. A
  // run from random values (+start=random) must have no slot unknown.
  localparam int SLOT_BITS = 2 * 128 * 7;

  string start_state = "";
  bit    powerup_only = 1'b0;
  bit    polarity_only = 1'b0;                          // the powerup phase and the polarity phases
  bit    wait_only = 1'b0;                              // the powerup phase and the wait phase
  int    phase_index = -1;
  int    unknown_slot_bits = -1;
  int    unknown_windows = 0;                           // powerup beats with an unknown slot in the window

  always @(posedge clk) begin
    if (phase_index == 0 && rst_n && u_dut.window_valid && $isunknown(u_dut.window_mask)) begin
      unknown_windows <= unknown_windows + 1;
    end
  end

  // PHASE RUNNER
  int unsigned total_lines = 0;
  int          worst_line_cycles = 0;
  int          mid_line_resets = 0;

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

  task automatic set_traffic(int percent, bit stalls, int delay, bit drains, bit gate, bit alternate = 1'b0);
    ready_percent = percent;
    alternate_ready = alternate;
    long_stalls = stalls;
    lane_delay = delay;
    drain_mode = drains;
    band_gate = gate;
  endtask

  // With abort_after set, the phase ends in mid-line after at least that many
  // cycles and the next reset cuts the line.
  task automatic run_phase(string name, int abort_after);
    longint start;
    longint limit;
    int     drains_before;
    int     errors_before;
    repeat (8) @(posedge clk);
    drains_before = drains_done;
    errors_before = errors;
    hold_reset = 1'b0;
    @(posedge clk);
    start = cycle;
    limit = longint'(plan_lines) * 64 * 400 / longint'(ready_percent) + 4000 + 4 * longint'(lane_delay) * longint'(plan_bands);
    if (long_stalls) begin
      limit = limit * 12;
    end
    if (drain_mode) begin
      limit = limit * 3;
    end
    if (band_gate) begin
      limit += 400 * longint'(plan_bands);
    end
    while (out_line < plan_lines && cycle - start < limit) begin
      if (abort_after != 0 && cycle - start >= longint'(abort_after) && out_beat >= 1 && out_beat <= 62) begin
        break;
      end
      @(posedge clk);
    end
    if (abort_after != 0) begin
      if (out_line < plan_lines && out_beat >= 1 && out_beat <= 62) begin
        mid_line_resets++;
      end
      $display("%s: reset after %0d cycles at line %0d beat %0d", name, cycle - start, out_line, out_beat);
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
    if (drain_mode && drains_done == drains_before) begin
      fail($sformatf("%s: no drain was completed", name));
    end
    if (line_cycles_max > worst_line_cycles) begin
      worst_line_cycles = line_cycles_max;
    end
    total_lines += plan_lines;
    $display("%-18s %3d frames %3d bands %5d lines, %5d timed, longest %2d cycles, %6d idle cycles, %0d inside bands, %0d drains, %0d errors",
             name, plan_frames, plan_bands, plan_lines, lines_timed, line_cycles_max, idle_cycles, band_gaps,
             drains_done - drains_before, errors - errors_before);
  endtask

  // PHASES
  typedef struct {
    string name;
    int    set;
    int    frames;
    int    max_bands;
    int    percent;
    bit    stalls;
    int    delay;
    bit    drains;
    int    abort_after;
    int    min_lines;
    bit    gate;
    int    sweep;
    bit    alternate;
  } phase_t;

  phase_t phases[$];

  function automatic void add_phase(string name, int set, int frames, int max_bands, int percent, bit stalls,
                                    int delay, bit drains, int abort_after, int min_lines = 0, bit gate = 1'b0,
                                    int sweep = 0, bit alternate = 1'b0);
    phase_t phase;
    phase.name = name;
    phase.set = set;
    phase.frames = frames;
    phase.max_bands = max_bands;
    phase.percent = percent;
    phase.stalls = stalls;
    phase.delay = delay;
    phase.drains = drains;
    phase.abort_after = abort_after;
    phase.min_lines = min_lines;
    phase.gate = gate;
    phase.sweep = sweep;
    phase.alternate = alternate;
    phases.push_back(phase);
  endfunction

  function automatic void make_phases();
    string modes[3] = '{"full", "random", "long"};
    int    percents[3] = '{100, 70, 97};

    // The first phase runs on the store as it powered up.
    add_phase("powerup", POWERUP, 1, 3, 100, 1'b0, 0, 1'b0, 0, powerup_set.size() + 32);

    for (int mode = 0; mode < 3; mode++) begin
      add_phase({"dense/", modes[mode]}, DENSE, 2, 3, percents[mode], mode == 2, 0, 1'b0, 0);
      add_phase({"boundary/", modes[mode]}, BOUNDARY, 2, 3, percents[mode], mode == 2, 0, 1'b0, 0);
      add_phase({"release/", modes[mode]}, RELEASE, 2, 3, percents[mode], mode == 2, 0, 1'b0, 0);
      add_phase({"edges/", modes[mode]}, EDGE, 2, 2, percents[mode], mode == 2, 0, 1'b0, 0);
      add_phase({"mixed/", modes[mode]}, MIXED, 3, 3, percents[mode], mode == 2, 0, 1'b0, 0);
    end

    add_phase("late/random", MIXED, 4, 3, 80, 1'b0, 300, 1'b0, 0);
    add_phase("late/release", RELEASE, 3, 3, 100, 1'b0, 60, 1'b0, 0);

    // every combination of late lane, lateness and wait in each gate phase
    add_phase("gate/short", GATE_SHORT, 1, 3, 100, 1'b0, 0, 1'b0, 0, GATE_COMBINATIONS * BAND_LINES, 1'b1);
    add_phase("gate/heavy", GATE_HEAVY, 1, 3, 100, 1'b0, 0, 1'b0, 0, GATE_COMBINATIONS * BAND_LINES, 1'b1);
    for (int i = 0; i < SWEEP_LANES; i++) begin
      add_phase($sformatf("gate/sweep%0d", i), GATE_SWEEP, 1, 1, 100, 1'b0, 0, 1'b0, 0,
                (SWEEP_BANDS + 1) * BAND_LINES, 1'b1, i);
    end
    add_phase("seven/full", SEVEN, 2, 3, 100, 1'b0, 0, 1'b0, 0);

    // Each run of drains at full rate must meet all 65 positions.
    add_phase("drain/full", DENSE, 3, 3, 100, 1'b0, 0, 1'b1, 0, 256);
    add_phase("drain/random", MIXED, 3, 3, 60, 1'b0, 0, 1'b1, 0);
    add_phase("drain/long", RELEASE, 3, 3, 95, 1'b1, 40, 1'b1, 0);
    add_phase("drain/gate", GATE_HEAVY, 1, 3, 100, 1'b0, 0, 1'b1, 0, 8 * BAND_LINES, 1'b1);

    // resets in mid-line, each followed by a full run from the state it leaves
    for (int trial = 0; trial < 4; trial++) begin
      add_phase("reset/abort", (trial % 2 == 0) ? RELEASE : MIXED, 2, 2, 50 + random_below(51), 1'b0,
                random_below(50), 1'b0, 200 + random_below(4000));
      add_phase("reset/after", (trial % 2 == 0) ? DENSE : RELEASE, 1, 2, 100, 1'b0, 0, 1'b0, 0);
    end

    // frames of one band, back to back, then through the skid register on every beat
    add_phase("polarity/full", POLARITY, 16, 1, 100, 1'b0, 0, 1'b0, 0);
    add_phase("polarity/alternate", POLARITY, 16, 1, 50, 1'b0, 0, 1'b0, 0, 0, 1'b0, 0, 1'b1);

    // one-cycle waits between the bands of a frame
    add_phase("wait/one", WAIT_ONE, 1, WAIT_FRAME_BANDS, 100, 1'b0, 0, 1'b0, 0,
              WAIT_COMBINATIONS * WAIT_FRAME_BANDS * BAND_LINES, 1'b1);
  endfunction

  initial begin
    pix_tready = 1'b0;
    drain_req = 1'b0;
    set_traffic(100, 1'b0, 0, 1'b0, 1'b0);
    plan_bands = 0;
    plan_lines = 0;
    void'($value$plusargs("scale=%d", scale));
    void'($value$plusargs("drain_delay=%d", drain_delay));
    void'($value$plusargs("start=%s", start_state));
    powerup_only = $test$plusargs("powerup_only");
    polarity_only = $test$plusargs("polarity_only");
    wait_only = $test$plusargs("wait_only");
    if (start_state != "unknown" && start_state != "random") begin
      $fatal(1, "+start=unknown or +start=random is required");
    end
    make_sets();
    make_phases();
    if (powerup_only) begin
      phases = phases[0:0];
    end else if (polarity_only) begin
      phase_t kept[$];
      foreach (phases[i]) begin
        if (i == 0 || phases[i].set == POLARITY) begin
          kept.push_back(phases[i]);
        end
      end
      phases = kept;
    end else if (wait_only) begin
      phase_t kept[$];
      foreach (phases[i]) begin
        if (i == 0 || phases[i].set == WAIT_ONE) begin
          kept.push_back(phases[i]);
        end
      end
      phases = kept;
    end

    foreach (phases[i]) begin
      enter_reset();
      if (i == 0) begin
        unknown_slot_bits = $countbits(u_dut.u_store.slots, 1'bx);
      end
      phase_index = i;
      sweep_index = phases[i].sweep;
      wait_phase = phases[i].set == WAIT_ONE;
      set_traffic(phases[i].percent, phases[i].stalls, phases[i].delay, phases[i].drains, phases[i].gate,
                  phases[i].alternate);
      make_plan(phases[i].frames, phases[i].max_bands, phases[i].set, phases[i].min_lines, i);
      run_phase(phases[i].name, phases[i].abort_after);
    end

    // start state
    $display("powerup from %s values: %0d of %0d slot bits unknown after the first reset, %0d beats read with an unknown slot in the window",
             start_state, unknown_slot_bits, SLOT_BITS, unknown_windows);
    if (start_state == "unknown" && (unknown_slot_bits != SLOT_BITS || unknown_windows == 0)) begin
      fail("the powerup phase did not read a line store that started unknown");
    end
    if (start_state == "random" && unknown_slot_bits != 0) begin
      fail("the line store did not start from known values");
    end
    if (powerup_only) begin
      if (errors == 0) begin
        $display("PASS LANES=%0d: powerup phase only, %0d lines checked", LANES, total_lines);
        $finish;
      end
      $display("FAIL LANES=%0d: %0d errors", LANES, errors);
      $fatal(1, "expander unit test failed");
    end

    // band waits
    if (!polarity_only) begin
      for (int combination = 0; combination < WAIT_COMBINATIONS; combination++) begin
        $display("wait, lane %0d %2d cycles late, shown %0d, %0d, %0d and %0d cycles before the last beat: pauses of %0d, %0d, %0d and %0d cycles",
                 GATE_LATE_LANES[combination % GATE_LANES], WAIT_LATENESS[combination / GATE_LANES],
                 -WAIT_ARRIVAL - WAIT_OFFSETS[0], -WAIT_ARRIVAL - WAIT_OFFSETS[1], -WAIT_ARRIVAL - WAIT_OFFSETS[2],
                 -WAIT_ARRIVAL - WAIT_OFFSETS[3], wait_gap[combination][0], wait_gap[combination][1],
                 wait_gap[combination][2], wait_gap[combination][3]);
        for (int half = 0; half < 2; half++) begin
          if (one_cycle[combination][half] == 0) begin
            fail($sformatf("no one-cycle pause from an %s clk edge, with band_ready rising as the band's last line ended, was checked with lane %0d %0d cycles late",
                           (half == 0) ? "even" : "odd", GATE_LATE_LANES[combination % GATE_LANES],
                           WAIT_LATENESS[combination / GATE_LANES]));
          end
        end
      end
      if (frame_pauses == 0 || reset_idle_cycles == 0) begin
        fail($sformatf("band_wait was checked in %0d pauses before a frame's first band and %0d cycles after a reset",
                       frame_pauses, reset_idle_cycles));
      end
      if (!wait_only && (drain_boundary_cycles == 0 || stalled_boundary_cycles == 0)) begin
        fail($sformatf("band_wait was checked in %0d drain cycles between two bands of a frame and %0d cycles of a beat held there with every lane on time",
                       drain_boundary_cycles, stalled_boundary_cycles));
      end
      $display("band waits at full rate: %0d bands inside frames, %0d without a pause, %0d after a pause of one cycle",
               pauses_checked, bands_without_pause, pauses_one);
      $display("band_wait low in %0d pauses before a frame's first band at full rate, %0d cycles after resets, %0d drain cycles (%0d between two bands of a frame), %0d cycles of a beat held between two bands with every lane on time",
               frame_pauses, reset_idle_cycles, drain_cycles, drain_boundary_cycles, stalled_boundary_cycles);
      $display("band_wait low as the readout restarted after %0d drains, high after %0d", drains_ended - drain_restarts,
               drain_restarts);
    end
    if (wait_only) begin
      if (errors == 0) begin
        $display("PASS LANES=%0d: powerup and wait phases only, %0d lines checked", LANES, total_lines);
        $finish;
      end
      $display("FAIL LANES=%0d: %0d errors", LANES, errors);
      $fatal(1, "expander unit test failed");
    end

    // polarity changes
    for (int negative = 0; negative < 2; negative++) begin
      if (changes_back_to_back[negative] == 0) begin
        fail($sformatf("no change to %s polarity was checked with the frames back to back at full rate",
                       negative ? "negative" : "positive"));
      end
      if (changes_alternate[negative] == 0) begin
        fail($sformatf("no change to %s polarity was checked with pix_tready low in alternate cycles",
                       negative ? "negative" : "positive"));
      end
    end
    $display("polarity changes checked back to back at full rate: %0d to negative, %0d to positive; with pix_tready low in alternate cycles: %0d and %0d",
             changes_back_to_back[1], changes_back_to_back[0], changes_alternate[1], changes_alternate[0]);
    if (polarity_only) begin
      if (errors == 0) begin
        $display("PASS LANES=%0d: powerup and polarity phases only, %0d lines checked", LANES, total_lines);
        $finish;
      end
      $display("FAIL LANES=%0d: %0d errors", LANES, errors);
      $fatal(1, "expander unit test failed");
    end

    // coverage of the cases
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_timed[kind] == 0 || kind_stalled[kind] == 0) begin
        fail($sformatf("line kind %s checked %0d times at full rate and %0d times behind stalls",
                       kind_name(kind), kind_timed[kind], kind_stalled[kind]));
      end
      if (kind_negative[kind] == 0) begin
        fail($sformatf("line kind %s was not checked in a negative frame", kind_name(kind)));
      end
    end
    if (blank_negative == 0) begin
      fail("no blank line was checked in a negative frame");
    end
    for (int c = 0; c < WORD_CLASSES; c++) begin
      if (words_checked[c] == 0) begin
        fail($sformatf("no word of class %0d was checked", c));
      end
    end
    if (mid_line_resets == 0) begin
      fail("no reset landed in mid-line");
    end
    if (seven_checked == 0) begin
      fail("no line of 64 spans was checked two lines after a seven-word tail at full rate");
    end
    for (int heavy = 0; heavy < 2; heavy++) begin
      for (int k = 0; k < GATE_COMBINATIONS; k++) begin
        if (gate_checked[heavy][k] == 0) begin
          fail($sformatf("no band with a %s line 0, lane %0d late by %0d cycles and wait class %0d was checked",
                         heavy ? "heavy" : "short", GATE_LATE_LANES[(k / GATE_WAITS) % GATE_LANES],
                         GATE_LATENESS[k / (GATE_WAITS * GATE_LANES)], k % GATE_WAITS));
        end
      end
    end
    if (drains_while_idle == 0) begin
      fail("no drain request arrived while the stream waited for a band");
    end
    for (int index = 0; index < SWEEP_LANES; index++) begin
      for (int delay = 0; delay < GATE_DELAYS; delay++) begin
        string gaps;
        string missed;
        gaps = "";
        missed = "";
        for (int step = 0; step < SWEEP_STEPS; step++) begin
          if (gate_swept[index][delay][step] == 0) begin
            fail($sformatf("no band with lane %0d %0d cycles late showing it %0d cycles from the last beat before was checked",
                           index, GATE_LATENESS[delay], SWEEP_FIRST + step));
          end
          if (gate_swept[index][delay][step] == SWEPT_GAP) begin
            gaps = {gaps, $sformatf(" %0d", SWEEP_FIRST + step)};
          end
          if (gate_swept[index][delay][step] == SWEPT_AFTER_GAP) begin
            missed = {missed, $sformatf(" %0d", SWEEP_FIRST + step)};
          end
        end
        $display("sweep, lane %0d %2d cycles late: idle inside the band when shown at%s, not timed after such a band at%s",
                 index, GATE_LATENESS[delay], (gaps == "") ? " none" : gaps, (missed == "") ? " none" : missed);
      end
    end
    for (int position = 0; position <= BETWEEN; position++) begin
      if (drains_at_full_rate[position] == 0) begin
        fail($sformatf("no drain request at full rate arrived at %s", (position == BETWEEN) ? "no beat" : $sformatf("beat %0d", position)));
      end
    end
    $display("words checked: %0d of 17 edges, %0d of 18, %0d of 19, %0d of 20, %0d dense, %0d dense with bit 126 or 127",
             words_checked[0], words_checked[1], words_checked[2], words_checked[3], words_checked[4], words_checked[5]);
    $display("drains completed %0d, positions passed over %0d, resets in mid-line %0d", drains_done, drains_missed, mid_line_resets);
    $display("longest time from a drain request to idle at full rate %0d cycles, requests while idle %0d", drain_latency_max,
             drains_while_idle);
    for (int position = LINE_BEATS - 2 * DRAIN_BEATS; position <= BETWEEN; position++) begin
      $display("drain requests at %-8s %4d, of which %4d let one more line start", (position == BETWEEN) ? "no beat" :
               $sformatf("beat %0d", position), drains_at[position], drains_with_next_line[position]);
    end
    $display("lines of 64 spans after a seven-word tail, checked at full rate: %0d", seven_checked);
    $display("blank lines checked in negative frames: %0d", blank_negative);
    $display("least fetch margin after a tail line, %0d cycles with a heavy line between, %0d with a light one",
             release_margin[0], release_margin[1]);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_margin[kind] < (1 << 30)) begin
        $display("least fetch margin %-14s %4d cycles", kind_name(kind), kind_margin[kind]);
      end
    end

    $display("frame ends checked on frame_sent: %0d", frames_sent);
    if (frames_sent == 0) begin
      fail("no frame_sent pulse was checked");
    end

    if (errors == 0) begin
      $display("PASS LANES=%0d: %0d lines checked, longest line %0d cycles", LANES, total_lines, worst_line_cycles);
    end else begin
      $display("FAIL LANES=%0d: %0d errors", LANES, errors);
      $fatal(1, "expander unit test failed");
    end
    $finish;
  end

endmodule
