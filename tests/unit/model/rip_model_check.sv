// Hand-worked cases for the reference model.
module rip_model_check;

  import rip_pkg::*;
  import rip_model_pkg::*;

  int failures = 0;
  int cases = 0;
  int no_spans[$];

  function automatic record_t make_record(int first_line, int last_line, bit dark,
                                          int x_left, int x_right,
                                          int slope_left = 0, int slope_right = 0);
    record_t record;
    record.first_line = 13'(first_line);
    record.last_line = 13'(last_line);
    record.dark = dark;
    record.x_left = 21'(x_left);
    record.x_right = 21'(x_right);
    record.slope_left = 22'(slope_left);
    record.slope_right = 22'(slope_right);
    return record;
  endfunction

  function automatic string span_text(pixel_span_t spans[$]);
    string text;
    text = "";
    foreach (spans[i]) begin
      text = {text, $sformatf("[%0d,%0d)", spans[i].start, spans[i].stop)};
    end
    return text;
  endfunction

  function automatic void expect_spans(string name, line_model line, int expected[$]);
    pixel_span_t wanted[$];
    bit same;
    cases++;
    for (int i = 0; i + 1 < expected.size(); i += 2) begin
      wanted.push_back('{expected[i], expected[i + 1]});
    end
    same = wanted.size() == line.spans.size();
    foreach (wanted[i]) begin
      if (same && (wanted[i].start != line.spans[i].start || wanted[i].stop != line.spans[i].stop)) begin
        same = 0;
      end
    end
    if (!same) begin
      failures++;
      $display("MODEL FAIL %s: expected %s, seen %s", name, span_text(wanted), span_text(line.spans));
    end
  endfunction

  function automatic void expect_value(string name, longint seen, longint expected);
    cases++;
    if (seen != expected) begin
      failures++;
      $display("MODEL FAIL %s: expected %0d, seen %0d", name, expected, seen);
    end
  endfunction

  function automatic line_model draw(record_t records[$], int line);
    frame_model frame;
    frame = new(8192);
    frame.records = records;
    return frame.render(line);
  endfunction

  // RIGHT EDGE
  task automatic check_right_edge();
    line_model line;
    line_bits_t bits;

    line = draw('{make_record(0, 0, 1, 0, EDGE_MAX)}, 0);
    expect_spans("dark to 8191.996 reaches 8192", line, '{0, 8192});
    bits = line.bits();
    expect_value("pixel 8191 lit", bits[8191], 1);

    line = draw('{make_record(0, 0, 1, 0, 8191 * 256)}, 0);
    expect_spans("dark to 8191.0 ends at 8191", line, '{0, 8191});

    line = draw('{make_record(0, 0, 1, 8000 * 256, 8191 * 256 + 128)}, 0);
    expect_spans("right edge on the last center", line, '{8000, 8191});

    line = draw('{make_record(0, 0, 1, 8000 * 256, 8191 * 256 + 129)}, 0);
    expect_spans("right edge past the last center", line, '{8000, 8192});

    line = draw('{make_record(0, 0, 1, 0, EDGE_MAX),
                  make_record(0, 0, 0, 8000 * 256, EDGE_MAX)}, 0);
    expect_spans("clear cut at the right edge", line, '{0, 8000});

    line = draw('{make_record(0, 0, 1, 0, EDGE_MAX),
                  make_record(0, 0, 0, 0, 100 * 256)}, 0);
    expect_spans("clear cut at the left edge", line, '{100, 8192});

    line = draw('{make_record(0, 0, 1, 0, EDGE_MAX),
                  make_record(0, 0, 0, 8191 * 256, EDGE_MAX)}, 0);
    expect_spans("clear of pixel 8191 alone", line, '{0, 8191});
  endtask

  // UNION AND SUBTRACTION
  task automatic check_merge();
    line_model line;

    line = draw('{make_record(0, 0, 1, 10 * 256, 20 * 256),
                  make_record(0, 0, 1, 30 * 256, 40 * 256),
                  make_record(0, 0, 1, 20 * 256, 30 * 256)}, 0);
    expect_spans("union joins touching spans", line, '{10, 40});

    line = draw('{make_record(0, 0, 1, 10 * 256, 20 * 256),
                  make_record(0, 0, 1, 21 * 256, 30 * 256)}, 0);
    expect_spans("one pixel apart stays two", line, '{10, 20, 21, 30});

    line = draw('{make_record(0, 0, 1, 100 * 256, 200 * 256),
                  make_record(0, 0, 0, 150 * 256, 160 * 256)}, 0);
    expect_spans("subtraction splits a span", line, '{100, 150, 160, 200});

    line = draw('{make_record(0, 0, 0, 150 * 256, 160 * 256),
                  make_record(0, 0, 1, 100 * 256, 200 * 256)}, 0);
    expect_spans("file order, clear first", line, '{100, 200});

    line = draw('{make_record(0, 0, 1, 10 * 256, 20 * 256),
                  make_record(0, 0, 1, 40 * 256, 50 * 256),
                  make_record(0, 0, 1, 70 * 256, 80 * 256),
                  make_record(0, 0, 0, 15 * 256, 75 * 256)}, 0);
    expect_spans("clear across three spans", line, '{10, 15, 75, 80});

    line = draw('{make_record(0, 0, 1, 10 * 256, 20 * 256),
                  make_record(0, 0, 1, 40 * 256, 50 * 256),
                  make_record(0, 0, 1, 5 * 256, 45 * 256)}, 0);
    expect_spans("union across two spans", line, '{5, 50});

    line = draw('{make_record(5, 2, 1, 10 * 256, 20 * 256)}, 3);
    expect_spans("last_line below first_line", line, no_spans);
  endtask

  // SLOPES AND SHIFT
  task automatic check_slopes();
    line_model line;
    record_t record;

    // -3 >>> 1 is -2, so XL = 128 and the start is pixel 0, where truncation gives 129 and pixel 1
    line = draw('{make_record(10, 12, 1, 130, 50 * 256, -3, 0)}, 11);
    expect_spans("shift rounds toward minus infinity", line, '{0, 50});

    // slope -200 with 9 fraction bits: XL = 1280 - 200 = 1080 on the third line
    line = draw('{make_record(10, 13, 1, 5 * 256, 50 * 256, -200, 0)}, 12);
    expect_spans("height 3 scales by one bit", line, '{4, 50});

    line = draw('{make_record(0, 9, 1, 2 * 256, 8000 * 256, -4096, 200000)}, 9);
    expect_spans("edges clamped to the line", line, '{0, 8192});

    // one third of a pixel per line over 3,000 lines, 11 extra fraction bits
    expect_value("shift of height 3000", slope_shift(13'd3000), 11);
    record = make_record(0, 3000, 1, 0, 8000 * 256, 174763, 0);
    line = draw('{record}, 3000);
    expect_spans("long edge at its end", line, '{1000, 8000});
    line = draw('{record}, 1500);
    expect_spans("long edge at its middle", line, '{500, 8000});
    line = draw('{record}, 3001);
    expect_spans("long edge past its last line", line, no_spans);
  endtask

  // SPAN LIMIT
  task automatic check_overflow();
    record_t records[$];
    line_model line;

    for (int k = 0; k < 65; k++) begin
      records.push_back(make_record(0, 0, 1, 2 * k * 256, (2 * k + 1) * 256));
    end
    line = draw(records, 0);
    expect_value("65 spans keep 64", line.spans.size(), 64);
    expect_value("overflow flagged", line.overflow, 1);
    expect_value("new highest span dropped", line.spans[63].start, 126);

    records.delete();
    for (int k = 0; k < 64; k++) begin
      records.push_back(make_record(0, 0, 1, (10 + 2 * k) * 256, (11 + 2 * k) * 256));
    end
    records.push_back(make_record(0, 0, 1, 0, 256));
    line = draw(records, 0);
    expect_value("low insert keeps it", line.spans[0].start, 0);
    expect_value("old highest span dropped", line.spans[63].start, 134);

    records.delete();
    records.push_back(make_record(0, 0, 1, 0, 3 * 256));
    for (int k = 1; k < 64; k++) begin
      records.push_back(make_record(0, 0, 1, 4 * k * 256, (4 * k + 2) * 256));
    end
    records.push_back(make_record(0, 0, 0, 256, 2 * 256));
    line = draw(records, 0);
    expect_value("split at the limit keeps 64", line.spans.size(), 64);
    expect_value("split flagged", line.overflow, 1);
    expect_value("split drops the highest", line.spans[63].start, 248);

    records.delete();
    for (int k = 0; k < 64; k++) begin
      records.push_back(make_record(0, 0, 1, 2 * k * 256, (2 * k + 1) * 256));
    end
    line = draw(records, 0);
    expect_value("64 spans fit", line.overflow, 0);
  endtask

  // INTAKE
  task automatic check_intake();
    intake_model intake;
    frame_model frame;
    record_t record;

    intake = new();
    record = make_record(3, 4, 1, 256, 512);
    void'(intake.take(64'h1, 0, 0, 64));
    void'(intake.take(64'h2, 1, 0, 64));
    expect_value("beats before the frame dropped", intake.dropped_beats, 2);

    void'(intake.take(record_beat(record, 0), 0, 1, 64));
    void'(intake.take(record_beat(record, 1), 0, 0, 64));
    void'(intake.take(record_beat(record, 0), 0, 1, 64));
    expect_value("first beat mid-frame aborts", intake.frame_abort, 1);
    void'(intake.take(record_beat(record, 1), 0, 0, 64));
    record.first_line = 13'd64;
    void'(intake.take(record_beat(record, 0), 0, 0, 64));
    frame = intake.take(record_beat(record, 1), 1, 0, 64);
    expect_value("frame ends on its last beat", frame != null, 1);
    expect_value("record below the frame not stored", frame.records.size(), 1);
    expect_value("abort held to the next frame", intake.frame_abort, 1);

    record.first_line = 13'd0;
    void'(intake.take(record_beat(record, 0), 0, 1, 64));
    expect_value("abort cleared by the next frame", intake.frame_abort, 0);
    void'(intake.take(record_beat(record, 1), 0, 0, 64));
    frame = intake.take(record_beat(record, 0), 1, 0, 64);
    expect_value("last beat on a first beat ends the frame", frame != null, 1);
    expect_value("half record dropped", frame.records.size(), 1);
    expect_value("half record aborts", intake.frame_abort, 1);

    void'(intake.take(record_beat(record, 0), 0, 1, 64));
    void'(intake.take(record_beat(record, 1), 0, 0, 64));
    for (int i = 1; i < 513; i++) begin
      void'(intake.take(record_beat(record, 0), 0, 0, 64));
      frame = intake.take(record_beat(record, 1), i == 512, 0, 64);
    end
    expect_value("store keeps 512", frame.records.size(), 512);
    expect_value("513th record overflows", intake.record_overflow, 1);
  endtask

  initial begin
    check_right_edge();
    check_merge();
    check_slopes();
    check_overflow();
    check_intake();
    if (failures == 0) begin
      $display("MODEL PASS %0d cases", cases);
    end else begin
      $error("MODEL FAIL %0d of %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
