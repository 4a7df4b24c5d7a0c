// Rasterizer lane that builds its four lines of a band in one buffer while the other is expanded.
module rip_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,                               // asynchronous clear, synchronized on both edges
  // MESSAGES FROM THE DISPATCHER
  input  logic msg_push,                            // only after msg_ready was 1 in the cycle before
  input  rip_pkg::lane_msg_t msg,
  input  logic msg_negative,                        // polarity of the message's frame
  output logic msg_ready,                           // from a register
  // EXPANDING BUFFER
  output logic        exp_ready,                    // the expanding buffer holds a closed band
  output logic [7:0]  exp_band,
  output logic        exp_frame_last,
  output logic        exp_negative,
  output logic [27:0] exp_count,                    // span count of line k at [7k+6:7k]
  input  logic        exp_ren,
  input  logic [7:0]  exp_addr,                     // {k, index}
  output logic [31:0] exp_rdata,                    // two cycles after exp_ren
  input  logic        exp_release,                  // one-cycle pulse
  // STATUS
  output logic        overflow,                     // a span was dropped in the current frame
  output logic        overflow_event,               // pulse: the first such span
  output logic [12:0] overflow_line,                // lowest such line
  output logic        busy                          // a message is queued or being merged
);

  localparam int MSG_BITS = $bits(rip_pkg::lane_msg_t);
  localparam int QUEUE_DEPTH = 4;

  logic [MSG_BITS:0]  head_entry;                 // polarity and message
  rip_pkg::lane_msg_t head_msg;
  logic               head_negative;
  logic               head_valid;
  logic               head_pop;

  logic        job_valid;
  logic        job_take;
  logic        job_band_end;
  logic        job_frame_last;
  logic        job_negative;
  logic        job_frame_start;
  logic [7:0]  job_band;
  logic [1:0]  job_line;
  logic        job_dark;
  logic        job_covered;
  logic [13:0] job_start;
  logic [13:0] job_end;
  logic        edge_busy;

  logic        count_write;
  logic [1:0]  count_line;
  logic [6:0]  count_value;
  logic        merge_read_enable;
  logic [7:0]  merge_read_addr;
  logic [31:0] merge_read_data;
  logic        merge_write_enable;
  logic [7:0]  merge_write_addr;
  logic [31:0] merge_write_data;
  logic        merge_busy;

  logic        build_select;                        // buffer that is building
  logic        build_closed;                        // band_end taken, waiting for the swap
  logic [7:0]  build_band;
  logic        build_frame_last;
  logic        build_negative;
  logic [27:0] build_count;
  logic        swap;
  logic [1:0]  expand_select;                       // expanding buffer, one and two cycles late

  logic        buffer_0_a_enable;
  logic [7:0]  buffer_0_a_addr;
  logic [31:0] buffer_0_a_rdata;
  logic        buffer_0_b_enable;
  logic        buffer_1_a_enable;
  logic [7:0]  buffer_1_a_addr;
  logic [31:0] buffer_1_a_rdata;
  logic        buffer_1_b_enable;

  // MESSAGE QUEUE
  rip_lane_fifo #(
    .WIDTH   (MSG_BITS + 1),
    .DEPTH   (QUEUE_DEPTH),
    .RESERVE (1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (msg_push),
    .push_data  ({msg_negative, msg}),
    .ready      (msg_ready),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_entry)
  );

  assign head_negative = head_entry[MSG_BITS];
  assign head_msg = head_entry[MSG_BITS-1:0];

  // EDGES
  rip_lane_edge #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_edge (
    .clk             (clk),
    .rst_n           (rst_n),
    .msg_valid       (head_valid),
    .msg             (head_msg),
    .msg_negative    (head_negative),
    .msg_pop         (head_pop),
    .job_valid       (job_valid),
    .job_take        (job_take),
    .job_band_end    (job_band_end),
    .job_frame_last  (job_frame_last),
    .job_negative    (job_negative),
    .job_frame_start (job_frame_start),
    .job_band        (job_band),
    .job_line        (job_line),
    .job_dark        (job_dark),
    .job_covered     (job_covered),
    .job_start       (job_start),
    .job_end         (job_end),
    .busy            (edge_busy)
  );

  // MERGE
  rip_lane_merge #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (job_valid),
    .job_take        (job_take),
    .job_band_end    (job_band_end),
    .job_frame_start (job_frame_start),
    .job_band        (job_band),
    .job_line        (job_line),
    .job_dark        (job_dark),
    .job_covered     (job_covered),
    .job_start       (job_start),
    .job_end         (job_end),
    .build_closed    (build_closed),
    .line_counts     (build_count),
    .count_write     (count_write),
    .count_line      (count_line),
    .count_value     (count_value),
    .read_enable     (merge_read_enable),
    .read_addr       (merge_read_addr),
    .read_data       (merge_read_data),
    .write_enable    (merge_write_enable),
    .write_addr      (merge_write_addr),
    .write_data      (merge_write_data),
    .overflow        (overflow),
    .overflow_event  (overflow_event),
    .overflow_line   (overflow_line),
    .busy            (merge_busy)
  );

  assign busy = head_valid || edge_busy || merge_busy;

  // BAND CLOSE AND SWAP
  // The swap can take place in the cycle of the release pulse, and the expander
  // then sees the next band in the following cycle.
  assign swap = build_closed && (!exp_ready || exp_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_select <= 1'b0;
      build_closed <= 1'b0;
      build_band <= 8'd0;
      build_frame_last <= 1'b0;
      build_negative <= 1'b0;
      build_count <= '0;
      exp_ready <= 1'b0;
      exp_band <= 8'd0;
      exp_frame_last <= 1'b0;
      exp_negative <= 1'b0;
      exp_count <= '0;
    end else begin
      if (job_take && job_band_end) begin
        build_closed <= 1'b1;
        build_band <= job_band;
        build_frame_last <= job_frame_last;
        build_negative <= job_negative;
      end
      for (int line = 0; line < 4; line++) begin
        if (count_write && (count_line == 2'(line))) begin
          build_count[7 * line +: 7] <= count_value;
        end
      end
      if (swap) begin
        build_select <= !build_select;
        build_closed <= 1'b0;
        build_count <= '0;
        exp_ready <= 1'b1;
        exp_band <= build_band;
        exp_frame_last <= build_frame_last;
        exp_negative <= build_negative;
        exp_count <= build_count;
      end else if (exp_release) begin
        exp_ready <= 1'b0;
      end
    end
  end

  // Expander read data is selected with the buffer choice of two cycles
  // earlier, because a release can come while its last read is in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_select <= 2'b11;
    end else begin
      expand_select <= {expand_select[0], !build_select};
    end
  end

  assign exp_rdata = expand_select[1] ? buffer_1_a_rdata : buffer_0_a_rdata;
  assign merge_read_data = build_select ? buffer_1_a_rdata : buffer_0_a_rdata;

  // BUFFER PORTS
  assign buffer_0_a_enable = build_select ? exp_ren : merge_read_enable;
  assign buffer_0_a_addr = build_select ? exp_addr : merge_read_addr;
  assign buffer_0_b_enable = !build_select && merge_write_enable;
  assign buffer_1_a_enable = build_select ? merge_read_enable : exp_ren;
  assign buffer_1_a_addr = build_select ? merge_read_addr : exp_addr;
  assign buffer_1_b_enable = build_select && merge_write_enable;

  rip_sram_2p_256x32 u_buffer_0 (
    .clk      (clk),
    .a_enable (buffer_0_a_enable),
    .a_write  (1'b0),
    .a_addr   (buffer_0_a_addr),
    .a_wdata  (32'd0),
    .a_rdata  (buffer_0_a_rdata),
    .b_enable (buffer_0_b_enable),
    .b_write  (1'b1),
    .b_addr   (merge_write_addr),
    .b_wdata  (merge_write_data),
    .b_rdata  ()
  );

  rip_sram_2p_256x32 u_buffer_1 (
    .clk      (clk),
    .a_enable (buffer_1_a_enable),
    .a_write  (1'b0),
    .a_addr   (buffer_1_a_addr),
    .a_wdata  (32'd0),
    .a_rdata  (buffer_1_a_rdata),
    .b_enable (buffer_1_b_enable),
    .b_write  (1'b1),
    .b_addr   (merge_write_addr),
    .b_wdata  (merge_write_data),
    .b_rdata  ()
  );

endmodule
