// Lane walk, span reads, gather and span queue of the expander.
module rip_expander_fetch #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LANES
  input  logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][7:0]  lane_band,
  input  logic [LANES-1:0]       lane_frame_last,
  input  logic                   lane_negative,         // lane 0's band polarity
  input  logic [LANES-1:0][27:0] lane_count,
  output logic [LANES-1:0]       lane_ren,
  output logic [7:0]             lane_addr,
  input  logic [LANES-1:0][31:0] lane_rdata,
  output logic [LANES-1:0]       lane_release,

  // LINE ORDER
  input  logic                   open_allowed,          // the line two back has started its readout
  output logic [1:0]             fetch_line,            // line being fetched, modulo 4
  output logic                   line_opened,
  output logic                   open_frame_first,
  output logic                   open_frame_end,
  output logic                   open_band_first,
  output logic                   first_negative,        // polarity of a frame that opens now
  output logic                   band_ready,            // every lane has held the band being fetched for 8 cycles

  // SPAN QUEUE
  output logic                   item_valid,
  output logic                   item_marker,           // a line without spans
  output logic                   item_last,
  output logic                   item_buffer,
  output logic [12:0]            item_start,
  output logic [13:0]            item_end,
  output logic                   item_has_end,          // the end lies before 8192
  output logic                   item_same_word,        // both edges in the start's word
  input  logic                   item_pop
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int QUEUE_DEPTH = 8;                       // items issued and not yet written, head included
  localparam int STAGES = 4;                            // issue to the gather register

  // LANE STATUS
  logic [LANES-1:0] frame_last_q;

  always_ff @(posedge clk) begin
    frame_last_q <= lane_frame_last;
    first_negative <= lane_negative;
  end

  // LINE WALK
  logic [LANE_BITS-1:0] lane;
  logic [1:0]           lane_line;                      // the lane's line k within the band
  logic [LANE_BITS-1:0] lane_after;                     // the walk's next lane
  logic [1:0]           line_after;                     // and its line
  logic [7:0]           band;
  logic [7:0]           band_held;                      // band, one cycle late after a change
  logic [7:0]           band_next;                      // band + 1
  logic                 moved_q;                        // band changed in the last cycle
  logic                 wrapped_q;                      // to band 0
  logic                 line_open;                      // spans of the current line remain
  logic [6:0]           span_index;
  logic [6:0]           span_count;
  logic                 line_frame_last;
  logic [3:0]           outstanding;                    // issued items not yet popped

  logic                 lane_present;
  logic [LANES-1:0]     present;                        // the lane holds a closed band equal to band
  logic                 band_advance;
  logic [6:0]           count_now;
  logic                 credit;
  logic                 open_fire;
  logic                 next_fire;
  logic                 issue;
  logic                 issue_marker;
  logic                 issue_last;
  logic [5:0]           issue_index;
  logic                 issue_frame_last;
  logic                 line_done;
  logic                 band_done;

  // LINE COUNTS
  // Only the walk's line is looked at, so its count is taken from the lanes as it stands and as it
  // will stand once the current line is done. A line done in the last cycle picks the second.
  logic [6:0]           count_here;
  logic [6:0]           count_after;
  logic                 done_q;
  logic [6:0]           here_count_q;
  logic                 here_empty_q;
  logic                 here_single_q;
  logic [6:0]           after_count_q;
  logic                 after_empty_q;
  logic                 after_single_q;
  logic                 line_empty;
  logic                 line_single;

  assign count_here = lane_count[lane][7*lane_line +: 7];
  assign count_after = lane_count[lane_after][7*line_after +: 7];

  always_ff @(posedge clk) begin
    here_count_q <= count_here;
    here_empty_q <= (count_here == 7'd0);
    here_single_q <= (count_here <= 7'd1);
    after_count_q <= count_after;
    after_empty_q <= (count_after == 7'd0);
    after_single_q <= (count_after <= 7'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= line_done;
    end
  end

  assign count_now = done_q ? after_count_q : here_count_q;
  assign line_empty = done_q ? after_empty_q : here_empty_q;
  assign line_single = done_q ? after_single_q : here_single_q;

  assign lane_present = present[lane];
  assign credit = (outstanding < 4'(QUEUE_DEPTH));
  assign open_fire = !line_open && open_allowed && lane_present && credit;
  assign next_fire = line_open && credit;
  assign issue = open_fire || next_fire;
  assign issue_marker = open_fire && line_empty;
  assign issue_last = open_fire ? line_single : (span_index + 7'd1 == span_count);
  assign issue_index = open_fire ? 6'd0 : span_index[5:0];
  assign issue_frame_last = open_fire ? frame_last_q[lane] : line_frame_last;
  assign line_done = issue && issue_last;
  assign band_done = (lane == LANE_BITS'(LANES - 1)) && (lane_line == 2'd3);

  assign band_advance = line_done && band_done;

  assign line_opened = open_fire;
  assign open_frame_first = (band == 8'd0) && (lane == '0) && (lane_line == 2'd0);
  assign open_frame_end = frame_last_q[lane] && band_done;
  assign open_band_first = (lane == '0) && (lane_line == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      lane_line <= 2'd0;
      lane_after <= LANE_BITS'(LANES > 1);
      line_after <= (LANES > 1) ? 2'd0 : 2'd1;
      line_open <= 1'b0;
      span_index <= 7'd0;
      span_count <= 7'd0;
      line_frame_last <= 1'b0;
      fetch_line <= 2'd0;
    end else begin
      if (open_fire) begin
        line_open <= !line_single;
        span_index <= 7'd1;
        span_count <= count_now;
        line_frame_last <= frame_last_q[lane];
      end else if (next_fire) begin
        line_open <= !issue_last;
        span_index <= span_index + 7'd1;
      end

      if (line_done) begin
        fetch_line <= fetch_line + 2'd1;
        lane <= lane_after;
        lane_line <= line_after;
        if (lane_after == LANE_BITS'(LANES - 1)) begin
          lane_after <= '0;
          line_after <= line_after + 2'd1;
        end else begin
          lane_after <= lane_after + 1'b1;
        end
      end
    end
  end

  // BAND
  // The band change is registered first and the band follows from these flops, so that the
  // walk's late issue reaches two flops and not the band and its compares. A band lasts four
  // lines of every lane, so the increment made a cycle late is always ready.
  assign band = moved_q ? (wrapped_q ? 8'd0 : band_next) : band_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
      wrapped_q <= 1'b0;
      band_held <= 8'd0;
      band_next <= 8'd1;
    end else begin
      moved_q <= band_advance;
      wrapped_q <= issue_frame_last;
      band_held <= band;
      band_next <= band + 8'd1;
    end
  end

  // LANE PRESENT
  // Each lane's band is compared with the current band. A band change always leaves the walk
  // at lane 0, so lane 0 alone is also compared with both values that the band can take next,
  // and the registered change picks among them in the next cycle. The same is done for the whole
  // band.
  logic [LANES-1:0] same_q;                             // the lane holds band
  logic             first_next_q;                       // lane 0 holds band + 1
  logic             first_zero_q;                       // lane 0 holds band 0
  logic             all_next_q;                         // every lane holds band + 1
  logic             all_zero_q;                         // every lane holds band 0
  logic [LANES-1:0] holds_next;
  logic [LANES-1:0] holds_zero;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      holds_next[index] = lane_ready[index] && (lane_band[index] == band_next);
      holds_zero[index] = lane_ready[index] && (lane_band[index] == 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_q <= '0;
      first_next_q <= 1'b0;
      first_zero_q <= 1'b0;
      all_next_q <= 1'b0;
      all_zero_q <= 1'b0;
    end else begin
      for (int index = 0; index < LANES; index++) begin
        same_q[index] <= lane_ready[index] && (lane_band[index] == band);
      end
      first_next_q <= holds_next[0];
      first_zero_q <= holds_zero[0];
      all_next_q <= &holds_next;
      all_zero_q <= &holds_zero;
    end
  end

  logic band_whole;                                     // every lane holds band

  always_comb begin
    present = same_q;
    band_whole = &same_q;
    if (moved_q) begin
      present[0] = wrapped_q ? first_zero_q : first_next_q;
      band_whole = wrapped_q ? all_zero_q : all_next_q;
    end
  end

  // BAND READY
  // The readout starts a band's first line only once every lane has held the band for 8 cycles.
  // A lane that shows the band later has its first line opened too late for a line of 64 spans
  // to be written before the readout reaches it. The count starts again with each band.
  logic [3:0] whole_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_cycles <= 4'd0;
    end else if (moved_q || !band_whole) begin
      whole_cycles <= 4'd0;
    end else if (!whole_cycles[3]) begin
      whole_cycles <= whole_cycles + 4'd1;
    end
  end

  assign band_ready = whole_cycles[3];

  // READ ISSUE
  logic [LANES-1:0] lane_select;

  assign lane_select = LANES'(1) << lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ren <= '0;
      lane_addr <= 8'd0;
    end else begin
      lane_ren <= (issue && !issue_marker) ? lane_select : '0;
      if (issue) begin
        lane_addr <= {lane_line, issue_index};
      end
    end
  end

  // READ LATENCY
  logic [STAGES-1:0]                stage_valid;
  logic [STAGES-1:0]                stage_marker;
  logic [STAGES-1:0]                stage_last;
  logic [STAGES-1:0]                stage_buffer;
  logic [STAGES-1:0]                stage_release;
  logic [STAGES-1:0][LANE_BITS-1:0] stage_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_marker <= '0;
      stage_last <= '0;
      stage_buffer <= '0;
      stage_release <= '0;
      stage_lane <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
      stage_marker <= {stage_marker[STAGES-2:0], issue_marker};
      stage_last <= {stage_last[STAGES-2:0], issue_last};
      stage_buffer <= {stage_buffer[STAGES-2:0], fetch_line[0]};
      stage_release <= {stage_release[STAGES-2:0], line_done && (lane_line == 2'd3)};
      stage_lane <= {stage_lane[STAGES-2:0], lane};
    end
  end

  // RELEASE
  // The pulse follows the capture of the lane's last read data in the gather
  // register, so the lane may swap its buffers at once.
  logic                 port_valid;
  logic [LANE_BITS-1:0] port_lane;

  assign port_valid = stage_valid[STAGES-2];
  assign port_lane = stage_lane[STAGES-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_release <= '0;
    end else begin
      lane_release <= (port_valid && stage_release[STAGES-2]) ? (LANES'(1) << port_lane) : '0;
    end
  end

  // GATHER
  // Every lane's read data is registered here before the lane is selected, so
  // the wire from the far lane column has a cycle of its own.
  logic [LANES-1:0][12:0] gather_start;
  logic [LANES-1:0][13:0] gather_end;

  always_ff @(posedge clk) begin
    for (int index = 0; index < LANES; index++) begin
      gather_start[index] <= lane_rdata[index][12:0];
      gather_end[index] <= lane_rdata[index][27:14];
    end
  end

  logic                 arrive;
  logic [LANE_BITS-1:0] arrive_lane;

  assign arrive = stage_valid[STAGES-1];
  assign arrive_lane = stage_lane[STAGES-1];

  // SPAN QUEUE
  logic        queue_marker [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic        queue_buffer [QUEUE_DEPTH];
  logic [12:0] queue_start [QUEUE_DEPTH];
  logic [13:0] queue_end [QUEUE_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        queue_valid;
  logic        head_take;

  logic        arrive_marker;
  logic        arrive_last;
  logic        arrive_buffer;
  logic [12:0] arrive_start;
  logic [13:0] arrive_end;

  assign arrive_marker = stage_marker[STAGES-1];
  assign arrive_last = stage_last[STAGES-1];
  assign arrive_buffer = stage_buffer[STAGES-1];
  assign arrive_start = gather_start[arrive_lane];
  assign arrive_end = gather_end[arrive_lane];

  // Each entry keeps registers of its own on the plain clock. With a clock gate per entry the
  // register check of sign-off could not follow the one-bit fields.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_marker;
    logic        entry_last;
    logic        entry_buffer;
    logic [12:0] entry_start;
    logic [13:0] entry_end;

    always_ff @(posedge clk) begin
      if (arrive && (write_pointer[2:0] == 3'(entry))) begin
        entry_marker <= arrive_marker;
        entry_last <= arrive_last;
        entry_buffer <= arrive_buffer;
        entry_start <= arrive_start;
        entry_end <= arrive_end;
      end
    end

    assign queue_marker[entry] = entry_marker;
    assign queue_last[entry] = entry_last;
    assign queue_buffer[entry] = entry_buffer;
    assign queue_start[entry] = entry_start;
    assign queue_end[entry] = entry_end;
  end

  assign queue_valid = (write_pointer != read_pointer);
  assign head_take = !item_valid || item_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      outstanding <= 4'd0;
    end else begin
      if (arrive) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (head_take && queue_valid) begin
        read_pointer <= read_pointer + 4'd1;
      end
      outstanding <= outstanding + 4'(issue) - 4'(item_pop);
    end
  end

  // QUEUE HEAD
  // The head is a register of its own, so the writer starts from flops and not
  // from the queue's read multiplexer. The word compares are made on the way in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (head_take) begin
      item_valid <= queue_valid;
    end
  end

  logic head_clock;

  rip_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_take && queue_valid),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    item_marker <= queue_marker[read_pointer[2:0]];
    item_last <= queue_last[read_pointer[2:0]];
    item_buffer <= queue_buffer[read_pointer[2:0]];
    item_start <= queue_start[read_pointer[2:0]];
    item_end <= queue_end[read_pointer[2:0]];
    item_has_end <= !queue_end[read_pointer[2:0]][13];
    item_same_word <= (queue_end[read_pointer[2:0]][12:7] == queue_start[read_pointer[2:0]][12:7]);
  end

endmodule
