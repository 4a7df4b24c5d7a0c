// Switched domain: intake, record store, dispatcher, lanes and expander.
module rip_core #(
  parameter int LANES = 8
) (
  input  logic         clk,                         // gated
  input  logic         rst_n,                       // core reset, synchronized
  input  logic         scan_en,

  // OBJECT STREAM
  input  logic [63:0]  obj_tdata,
  input  logic         obj_tvalid,
  output logic         obj_tready,
  input  logic         obj_tlast,
  input  logic         obj_tuser,

  // BITMAP STREAM
  output logic [127:0] pix_tdata,
  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic         pix_tlast,
  output logic         pix_tuser,

  // CONTROL
  input  logic         enable,
  input  logic [7:0]   frame_bands_m1,
  input  logic         negative,                  // CTRL.NEGATIVE
  input  logic         drain_req,

  // STATUS
  output logic         core_idle,
  output logic         rendering,
  output logic         record_overflow_event,     // pulses of two cycles, which reg_clk sees once
  output logic         span_overflow,
  output logic         span_overflow_event,
  output logic         frame_abort_event,
  output logic [12:0]  overflow_line,
  output logic [15:0]  dropped_beats,
  output logic [15:0]  frame_count,
  output logic [9:0]   record_count,
  output logic         band_wait
);

  // INTAKE TO DISPATCH
  logic                    frame_ready;
  logic [7:0]              frame_bands_m1_latched;
  logic                    frame_negative_latched;
  logic [9:0]              frame_records;
  logic                    store_free;

  // INTAKE TO STORE
  logic                    intake_record_write;
  logic [8:0]              intake_record_address;
  logic [63:0]             intake_record_beat0;
  logic [63:0]             intake_record_beat1;
  logic                    intake_link_write;
  logic [8:0]              intake_link_address;
  logic [8:0]              intake_link_pointer;
  logic                    intake_table_read;
  logic                    intake_table_write;
  logic [7:0]              intake_table_band;
  logic [31:0]             intake_table_wdata;
  logic [31:0]             intake_table_wmask;
  logic                    band_valid_clear;
  logic                    band_valid_set;
  logic                    intake_band_valid;

  // DISPATCH TO STORE
  logic                    dispatch_record_read;
  logic [8:0]              dispatch_record_address;
  logic                    dispatch_link_write;
  logic [8:0]              dispatch_link_address;
  logic [8:0]              dispatch_link_pointer;
  logic                    dispatch_table_read;
  logic [7:0]              dispatch_table_band;
  logic                    dispatch_band_valid;
  logic [63:0]             record_beat0;
  logic [63:0]             record_beat1;
  logic [31:0]             table_rdata;

  // DISPATCH TO LANES
  logic                    msg_push;
  rip_pkg::lane_msg_t      msg;
  logic                    msg_negative;
  logic [LANES-1:0]        msg_ready;

  // LANES TO EXPANDER
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0][7:0]   lane_band;
  logic [LANES-1:0]        lane_frame_last;
  // A frame opens on lane 0's first line, so only lane 0's polarity is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]        lane_negative;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][27:0]  lane_count;
  logic [LANES-1:0]        lane_ren;
  logic [7:0]              lane_addr;
  logic [LANES-1:0][31:0]  lane_rdata;
  logic [LANES-1:0]        lane_release;
  logic [LANES-1:0]        lane_overflow;
  logic [LANES-1:0][12:0]  lane_overflow_line;

  // EXPANDER STATUS
  logic                    expander_idle;
  logic                    expander_streaming;
  logic                    expander_frame_sent;

  // EVENTS
  logic                    intake_frame_end;
  logic                    intake_record_overflow;
  logic                    intake_frame_abort;
  logic [LANES-1:0]        lane_overflow_event;

  // INTAKE
  rip_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .obj_tdata              (obj_tdata),
    .obj_tvalid             (obj_tvalid),
    .obj_tready             (obj_tready),
    .obj_tlast              (obj_tlast),
    .obj_tuser              (obj_tuser),
    .enable                 (enable),
    .drain                  (drain_req),
    .frame_bands_m1         (frame_bands_m1),
    .negative               (negative),
    .frame_ready            (frame_ready),
    .frame_bands_m1_latched (frame_bands_m1_latched),
    .frame_negative_latched (frame_negative_latched),
    .frame_records          (frame_records),
    .store_free             (store_free),
    .intake_record_write    (intake_record_write),
    .intake_record_address  (intake_record_address),
    .intake_record_beat0    (intake_record_beat0),
    .intake_record_beat1    (intake_record_beat1),
    .intake_link_write      (intake_link_write),
    .intake_link_address    (intake_link_address),
    .intake_link_pointer    (intake_link_pointer),
    .intake_table_read      (intake_table_read),
    .intake_table_write     (intake_table_write),
    .intake_table_band      (intake_table_band),
    .intake_table_wdata     (intake_table_wdata),
    .intake_table_wmask     (intake_table_wmask),
    .table_rdata            (table_rdata),
    .band_valid_clear       (band_valid_clear),
    .band_valid_set         (band_valid_set),
    .intake_band_valid      (intake_band_valid),
    .record_overflow_event  (intake_record_overflow),
    .frame_abort_event      (intake_frame_abort),
    .frame_end              (intake_frame_end),
    .dropped_beats          (dropped_beats),
    .record_count           (record_count)
  );

  // RECORD STORE
  rip_store u_store (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .intake_record_write     (intake_record_write),
    .intake_record_address   (intake_record_address),
    .intake_record_beat0     (intake_record_beat0),
    .intake_record_beat1     (intake_record_beat1),
    .intake_link_write       (intake_link_write),
    .intake_link_address     (intake_link_address),
    .intake_link_pointer     (intake_link_pointer),
    .intake_table_read       (intake_table_read),
    .intake_table_write      (intake_table_write),
    .intake_table_band       (intake_table_band),
    .intake_table_wdata      (intake_table_wdata),
    .intake_table_wmask      (intake_table_wmask),
    .band_valid_clear        (band_valid_clear),
    .band_valid_set          (band_valid_set),
    .intake_band_valid       (intake_band_valid),
    .dispatch_record_read    (dispatch_record_read),
    .dispatch_record_address (dispatch_record_address),
    .dispatch_link_write     (dispatch_link_write),
    .dispatch_link_address   (dispatch_link_address),
    .dispatch_link_pointer   (dispatch_link_pointer),
    .dispatch_table_read     (dispatch_table_read),
    .dispatch_table_band     (dispatch_table_band),
    .dispatch_band_valid     (dispatch_band_valid),
    .record_beat0            (record_beat0),
    .record_beat1            (record_beat1),
    .table_rdata             (table_rdata)
  );

  // DISPATCHER
  rip_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .frame_ready             (frame_ready),
    .frame_bands_m1_latched  (frame_bands_m1_latched),
    .frame_negative_latched  (frame_negative_latched),
    .frame_records           (frame_records),
    .store_free              (store_free),
    .dispatch_record_read    (dispatch_record_read),
    .dispatch_record_address (dispatch_record_address),
    .record_beat0            (record_beat0),
    .record_beat1            (record_beat1),
    .dispatch_link_write     (dispatch_link_write),
    .dispatch_link_address   (dispatch_link_address),
    .dispatch_link_pointer   (dispatch_link_pointer),
    .dispatch_table_read     (dispatch_table_read),
    .dispatch_table_band     (dispatch_table_band),
    .table_rdata             (table_rdata),
    .dispatch_band_valid     (dispatch_band_valid),
    .msg_push                (msg_push),
    .msg                     (msg),
    .msg_negative            (msg_negative),
    .msg_ready               (msg_ready),
    .busy                    ()
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    rip_lane #(
      .LANES (LANES),
      .LANE  (i)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .msg_push       (msg_push),
      .msg            (msg),
      .msg_negative   (msg_negative),
      .msg_ready      (msg_ready[i]),
      .exp_ready      (lane_ready[i]),
      .exp_band       (lane_band[i]),
      .exp_frame_last (lane_frame_last[i]),
      .exp_negative   (lane_negative[i]),
      .exp_count      (lane_count[i]),
      .exp_ren        (lane_ren[i]),
      .exp_addr       (lane_addr),
      .exp_rdata      (lane_rdata[i]),
      .exp_release    (lane_release[i]),
      .overflow       (lane_overflow[i]),
      .overflow_event (lane_overflow_event[i]),
      .overflow_line  (lane_overflow_line[i]),
      .busy           ()
    );
  end

  // EXPANDER
  rip_expander #(
    .LANES (LANES)
  ) u_expander (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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
    .drain_req       (drain_req),
    .idle            (expander_idle),
    .frame_count     (frame_count),
    .streaming       (expander_streaming),
    .band_wait       (band_wait),
    .frame_sent      (expander_frame_sent)
  );

  // SPAN OVERFLOW TREE
  // The pairwise minimum is a heap of registers, node n fed by nodes 2n+1
  // and 2n+2, with the lanes as leaves. One register per level, because the
  // lanes' flags are gathered from across the die.
  localparam int NODES = 2 * LANES - 1;

  logic        node_flag [NODES];
  logic        node_event [NODES];
  logic [12:0] node_line [NODES];

  for (genvar i = 0; i < LANES; i++) begin : g_leaf
    assign node_flag[LANES - 1 + i] = lane_overflow[i];
    assign node_event[LANES - 1 + i] = lane_overflow_event[i];
    assign node_line[LANES - 1 + i] = lane_overflow_line[i];
  end

  for (genvar node = 0; node < LANES - 1; node++) begin : g_node
    logic        flag_left;
    logic        flag_right;
    logic [12:0] line_left;
    logic [12:0] line_right;
    logic        take_left;

    assign flag_left = node_flag[2 * node + 1];
    assign flag_right = node_flag[2 * node + 2];
    assign line_left = node_line[2 * node + 1];
    assign line_right = node_line[2 * node + 2];
    assign take_left = flag_left & (~flag_right | (line_left <= line_right));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        node_flag[node] <= 1'b0;
        node_event[node] <= 1'b0;
        node_line[node] <= 13'd0;
      end else begin
        node_flag[node] <= flag_left | flag_right;
        node_event[node] <= node_event[2 * node + 1] | node_event[2 * node + 2];
        if (take_left) begin
          node_line[node] <= line_left;
        end else if (flag_right) begin
          node_line[node] <= line_right;
        end else begin
          node_line[node] <= 13'd0;
        end
      end
    end
  end

  assign span_overflow = node_flag[0];
  assign overflow_line = node_line[0];

  // EVENTS TO THE REGISTER PORT
  // Each event is a pulse of one cycle, stretched by one cycle before it crosses, since reg_clk
  // samples every other clk edge.
  logic record_overflow_last;
  logic span_overflow_last;
  logic frame_abort_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_overflow_last <= 1'b0;
      span_overflow_last <= 1'b0;
      frame_abort_last <= 1'b0;
    end else begin
      record_overflow_last <= intake_record_overflow;
      span_overflow_last <= node_event[0];
      frame_abort_last <= intake_frame_abort;
    end
  end

  assign record_overflow_event = intake_record_overflow | record_overflow_last;
  assign span_overflow_event = node_event[0] | span_overflow_last;
  assign frame_abort_event = intake_frame_abort | frame_abort_last;

  // ACTIVITY
  // A frame renders from the cycle after its last beat is taken until the cycle after its last beat
  // is sent. Frames in flight are counted, since the next frame may end before this one is sent.
  logic       frame_sent;
  logic [3:0] frames_rendering;
  logic [3:0] frames_rendering_next;

  assign frames_rendering_next = frames_rendering + 4'(intake_frame_end) - 4'(frame_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
      rendering <= 1'b0;
      frame_sent <= 1'b0;
      frames_rendering <= 4'd0;
    end else begin
      core_idle <= expander_idle;
      frame_sent <= expander_frame_sent;
      frames_rendering <= frames_rendering_next;
      rendering <= (frames_rendering_next != 4'd0);
    end
  end

endmodule
