// Merges one span into a stored line, one stored span per cycle.
module rip_lane_merge #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  // LINE JOBS
  input  logic        job_valid,
  output logic        job_take,
  input  logic        job_band_end,
  input  logic        job_frame_start,
  input  logic [7:0]  job_band,
  input  logic [1:0]  job_line,
  input  logic        job_dark,
  input  logic        job_covered,
  input  logic [13:0] job_start,
  input  logic [13:0] job_end,
  input  logic        build_closed,                 // hold jobs until the swap
  // SPAN COUNTS OF THE BUILDING BUFFER
  input  logic [27:0] line_counts,
  output logic        count_write,
  output logic [1:0]  count_line,
  output logic [6:0]  count_value,
  // BUILDING BUFFER
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  rip_pkg::span_t read_data,                 // two cycles after read_enable
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output rip_pkg::span_t write_data,
  // STATUS
  output logic        overflow,
  output logic        overflow_event,                 // pulse: the frame's first span dropped here
  output logic [12:0] overflow_line,
  output logic        busy
);

  logic        starts_merge;
  logic        first_read;
  logic [6:0]  job_count;

  logic        merging;
  logic        issuing;
  logic        reading;
  logic        issue_end;
  logic        data_valid_1;
  logic        compare_valid;                       // stored span on read_data
  logic        data_valid;                          // its compare results registered
  logic        flush_1;
  logic        flush_2;
  logic        flush;
  logic        final_step;

  logic [1:0]  line;
  logic [12:0] line_number;
  logic        dark;
  logic [13:0] new_start;
  logic [13:0] new_end;
  logic [13:0] left_limit;
  logic [13:0] right_limit;
  logic [5:0]  read_index;
  logic [5:0]  last_index;

  logic [13:0] read_start;
  logic [13:0] read_end;
  logic [13:0] stored_start;
  logic [13:0] stored_end;
  logic        clear_left;
  logic        clear_right;
  logic        starts_before;
  logic        ends_after;
  logic        overlap;

  logic [13:0] merged_start;
  logic [13:0] merged_end;
  logic        inserted;                            // merged span already written out

  logic        first_valid;
  logic [27:0] first_span;
  logic        second_valid;
  logic [27:0] second_span;
  logic        hold_valid;
  logic [27:0] hold_span;
  logic        out_valid;
  logic [27:0] out_span;
  logic [6:0]  write_index;

  // JOB ACCEPT
  assign job_take = job_valid && !build_closed && (!merging || final_step);
  assign job_count = line_counts[7 * job_line +: 7];
  assign starts_merge = job_take && !job_band_end && job_covered && (job_start < job_end);

  // The first stored span is read in the cycle of the take, before the span is known to be
  // non-empty, so that the compare can have a stage of its own at the same cost per record. A
  // read for a job that does not merge is not marked valid and is never used.
  assign first_read = job_take && !job_band_end && job_covered;

  // The count written in a final step is never the one read here for the next
  // job, because consecutive line jobs always differ in line.
  // The job's values load on every take, so that the span compare stays off
  // their enables. After a take that does not merge, nothing reads them.
  always_ff @(posedge clk) begin
    if (job_take) begin
      line <= job_line;
      line_number <= 13'(job_band) * 13'(4 * LANES) + 13'(LANE + LANES * job_line);
      dark <= job_dark;
      new_start <= job_start;
      new_end <= job_end;
      last_index <= 6'(job_count - 7'd1);
    end
  end

  // The limits are first compared two cycles after the take.
  always_ff @(posedge clk) begin
    left_limit <= dark ? new_start : new_start + 14'd1;
    right_limit <= dark ? new_end : new_end - 14'd1;
  end

  // MERGE STEPS
  assign issue_end = (starts_merge && job_count == 7'd0) || (issuing && !reading);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merging <= 1'b0;
      issuing <= 1'b0;
      reading <= 1'b0;
      data_valid_1 <= 1'b0;
      compare_valid <= 1'b0;
      data_valid <= 1'b0;
      flush_1 <= 1'b0;
      flush_2 <= 1'b0;
      flush <= 1'b0;
      final_step <= 1'b0;
    end else begin
      if (starts_merge) begin
        merging <= 1'b1;
      end else if (final_step) begin
        merging <= 1'b0;
      end
      if (starts_merge) begin
        issuing <= (job_count != 7'd0);
        reading <= (job_count > 7'd1);
      end else if (reading) begin
        reading <= (read_index != last_index);
      end else begin
        issuing <= 1'b0;
      end
      data_valid_1 <= (starts_merge && job_count != 7'd0) || reading;
      compare_valid <= data_valid_1;
      data_valid <= compare_valid;
      flush_1 <= issue_end;
      flush_2 <= flush_1;
      flush <= flush_2;
      final_step <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      read_index <= 6'd1;
    end else if (reading) begin
      read_index <= read_index + 6'd1;
    end
  end

  assign read_enable = first_read || reading;
  assign read_addr = reading ? {line, read_index} : {job_line, 6'd0};

  // COMPARE
  // The limits fold union and subtraction into one pair of compares: a union
  // keeps a stored span apart only if it does not touch the new one.
  assign read_start = read_data.span_start;
  assign read_end = read_data.span_end;

  always_ff @(posedge clk) begin
    stored_start <= read_start;
    stored_end <= read_end;
    clear_left <= read_end < left_limit;
    clear_right <= read_start > right_limit;
    starts_before <= read_start < new_start;
    ends_after <= read_end > new_end;
  end

  assign overlap = !clear_left && !clear_right;

  // SELECT
  always_comb begin
    first_valid = 1'b0;
    first_span = {stored_end, stored_start};
    second_valid = 1'b0;
    second_span = {stored_end, stored_start};
    if (flush) begin
      first_valid = dark && !inserted;
      first_span = {merged_end, merged_start};
    end else if (data_valid) begin
      if (!overlap) begin
        first_valid = 1'b1;
        if (dark && clear_right && !inserted) begin
          first_span = {merged_end, merged_start};
          second_valid = 1'b1;
        end
      end else if (!dark) begin
        first_valid = starts_before || ends_after;
        if (starts_before) begin
          first_span = {new_start, stored_start};
        end else begin
          first_span = {stored_end, new_end};
        end
        second_valid = starts_before && ends_after;
        second_span = {stored_end, new_end};
      end
    end
  end

  // One hold register is enough, because at most one stored span of a merge
  // yields two spans.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      out_valid <= 1'b0;
      inserted <= 1'b0;
    end else begin
      hold_valid <= hold_valid ? first_valid : second_valid;
      out_valid <= hold_valid || first_valid;
      if (job_take) begin
        inserted <= 1'b0;
      end else if (data_valid && dark && clear_right) begin
        inserted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_span <= hold_valid ? first_span : second_span;
    out_span <= hold_valid ? hold_span : first_span;
    if (job_take) begin
      merged_start <= job_start;
      merged_end <= job_end;
    end else if (data_valid && dark && overlap) begin
      if (starts_before) begin
        merged_start <= stored_start;
      end
      if (ends_after) begin
        merged_end <= stored_end;
      end
    end
  end

  // WRITE BACK
  // Index 64 is never written: the span with the highest start is dropped there.
  assign write_enable = out_valid && !write_index[6];
  assign write_addr = {line, write_index[5:0]};
  assign write_data.unused = 4'd0;
  assign write_data.span_end = out_span[27:14];
  assign write_data.span_start = out_span[13:0];

  always_ff @(posedge clk) begin
    if (job_take) begin
      write_index <= 7'd0;
    end else if (out_valid) begin
      write_index <= write_index + 7'd1;
    end
  end

  assign count_write = final_step;
  assign count_line = line;
  assign count_value = write_index[6] ? 7'd64 : write_index + 7'(out_valid);

  // OVERFLOW
  // The level holds for the frame. The event marks its rise, so that a frame that overflows after
  // one that did is reported although the level of the lanes together may never fall between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      overflow_line <= 13'd0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= 1'b0;
      if (job_take && job_frame_start) begin
        overflow <= 1'b0;
        overflow_line <= 13'd0;
      end else if (out_valid && write_index[6]) begin
        overflow <= 1'b1;
        overflow_event <= !overflow;
        if (!overflow || line_number < overflow_line) begin
          overflow_line <= line_number;
        end
      end
    end
  end

  assign busy = merging;

endmodule
