// Splits lane messages into line jobs and computes each job's span.
module rip_lane_edge #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  // MESSAGE QUEUE HEAD
  input  logic               msg_valid,
  input  rip_pkg::lane_msg_t msg,
  input  logic               msg_negative,
  output logic               msg_pop,
  // LINE JOBS
  output logic               job_valid,
  input  logic               job_take,
  output logic               job_band_end,
  output logic               job_frame_last,
  output logic               job_negative,
  output logic               job_frame_start,       // first job of a new frame
  output logic [7:0]         job_band,
  output logic [1:0]         job_line,
  output logic               job_dark,
  output logic               job_covered,           // first_line <= y <= last_line
  output logic [13:0]        job_start,
  output logic [13:0]        job_end,
  output logic               busy
);

  localparam int STAGES = 4;

  typedef struct packed {
    logic        negative;
    logic        band_end;
    logic        frame_last;
    logic        frame_start;
    logic [7:0]  band;
    logic [1:0]  line;
    logic        dark;
    logic        covered;
  } tag_t;

  logic              advance;
  logic              issue;
  logic [1:0]        line;
  logic              frame_closed;                  // last band of a frame seen, or reset
  logic [4:0]        offset;
  logic [12:0]       line_number;
  tag_t              issue_tag;
  tag_t              tags [STAGES];
  logic [STAGES-1:0] valid;

  // ISSUE
  assign advance = !valid[STAGES-1] || job_take;
  assign issue = msg_valid && advance;
  assign msg_pop = issue && (msg.band_end || line == 2'd3);

  assign offset = 5'(LANE + LANES * line);
  assign line_number = 13'(msg.band) * 13'(4 * LANES) + 13'(offset);

  always_comb begin
    issue_tag.negative = msg_negative;
    issue_tag.band_end = msg.band_end;
    issue_tag.frame_last = msg.frame_last;
    issue_tag.frame_start = frame_closed && (msg.band == 8'd0);
    issue_tag.band = msg.band;
    issue_tag.line = line;
    issue_tag.dark = msg.record.dark;
    issue_tag.covered = (msg.record.first_line <= line_number) && (line_number <= msg.record.last_line);
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= 2'd0;
      frame_closed <= 1'b1;
    end else if (issue) begin
      if (!msg.band_end) begin
        line <= line + 2'd1;
      end
      if (msg.band_end && msg.frame_last) begin
        frame_closed <= 1'b1;
      end else if (msg.band == 8'd0) begin
        frame_closed <= 1'b0;
      end
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], msg_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tags[0] <= issue_tag;
      for (int stage = 1; stage < STAGES; stage++) begin
        tags[stage] <= tags[stage-1];
      end
    end
  end

  // EDGES
  rip_lane_edge_path u_left (
    .clk    (clk),
    .enable (advance),
    .x      (msg.record.x_left),
    .slope  (msg.record.slope_left),
    .base   (msg.base_left),
    .shift  (msg.shift),
    .offset (offset),
    .pixel  (job_start)
  );

  rip_lane_edge_path u_right (
    .clk    (clk),
    .enable (advance),
    .x      (msg.record.x_right),
    .slope  (msg.record.slope_right),
    .base   (msg.base_right),
    .shift  (msg.shift),
    .offset (offset),
    .pixel  (job_end)
  );

  // JOB OUTPUT
  assign job_valid = valid[STAGES-1];
  assign job_band_end = tags[STAGES-1].band_end;
  assign job_frame_last = tags[STAGES-1].frame_last;
  assign job_negative = tags[STAGES-1].negative;
  assign job_frame_start = tags[STAGES-1].frame_start;
  assign job_band = tags[STAGES-1].band;
  assign job_line = tags[STAGES-1].line;
  assign job_dark = tags[STAGES-1].dark;
  assign job_covered = tags[STAGES-1].covered;

  assign busy = |valid;

endmodule
