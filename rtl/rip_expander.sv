// Expands each band's span lists into 128-pixel beats of the bitmap stream.
module rip_expander #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LANES
  input  logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][7:0]  lane_band,
  input  logic [LANES-1:0]       lane_frame_last,
  input  logic                   lane_negative,
  input  logic [LANES-1:0][27:0] lane_count,
  output logic [LANES-1:0]       lane_ren,
  output logic [7:0]             lane_addr,
  input  logic [LANES-1:0][31:0] lane_rdata,
  output logic [LANES-1:0]       lane_release,

  // BITMAP STREAM
  output logic [127:0]           pix_tdata,
  output logic                   pix_tvalid,
  input  logic                   pix_tready,
  output logic                   pix_tlast,
  output logic                   pix_tuser,

  // CONTROL AND STATUS
  input  logic                   drain_req,
  output logic                   idle,
  output logic [15:0]            frame_count,
  output logic                   streaming,
  output logic                   band_wait,
  output logic                   frame_sent                 // a frame's last beat accepted
);

  // FETCH
  logic        open_allowed;
  logic [1:0]  fetch_line;
  logic        line_opened;
  logic        open_frame_first;
  logic        open_frame_end;
  logic        open_band_first;
  logic        first_negative;
  logic        band_ready;
  logic        item_valid;
  logic        item_marker;
  logic        item_last;
  logic        item_buffer;
  logic [12:0] item_start;
  logic [13:0] item_end;
  logic        item_has_end;
  logic        item_same_word;
  logic        item_pop;

  rip_expander_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_ready       (lane_ready),
    .lane_band        (lane_band),
    .lane_frame_last  (lane_frame_last),
    .lane_negative    (lane_negative),
    .lane_count       (lane_count),
    .lane_ren         (lane_ren),
    .lane_addr        (lane_addr),
    .lane_rdata       (lane_rdata),
    .lane_release     (lane_release),
    .open_allowed     (open_allowed),
    .fetch_line       (fetch_line),
    .line_opened      (line_opened),
    .open_frame_first (open_frame_first),
    .open_frame_end   (open_frame_end),
    .open_band_first  (open_band_first),
    .first_negative   (first_negative),
    .band_ready       (band_ready),
    .item_valid       (item_valid),
    .item_marker      (item_marker),
    .item_last        (item_last),
    .item_buffer      (item_buffer),
    .item_start       (item_start),
    .item_end         (item_end),
    .item_has_end     (item_has_end),
    .item_same_word   (item_same_word),
    .item_pop         (item_pop)
  );

  // LINE ORDER
  // Lines are counted modulo 4. Line n uses buffer n % 2, and its fetch may
  // open once the readout has started line n - 2, the buffer's last occupant.
  logic [1:0] write_line;                               // lines with every toggle written
  logic [1:0] read_line;                                // line being read, or the next one
  logic       read_active;
  logic [5:0] read_word;
  logic [1:0] lines_ahead;
  logic [3:0] line_frame_first;
  logic [3:0] line_frame_end;
  logic [3:0] line_band_first;
  logic [3:0] line_negative;
  logic       open_negative;

  assign lines_ahead = fetch_line - read_line;

  // A frame takes lane 0's polarity on its first line, and every later line that of the line before.
  assign open_negative = open_frame_first ? first_negative : line_negative[fetch_line - 2'd1];
  assign open_allowed = (lines_ahead <= 2'd1) || ((lines_ahead == 2'd2) && read_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_frame_first <= '0;
      line_frame_end <= '0;
      line_band_first <= '0;
      line_negative <= '0;
    end else if (line_opened) begin
      line_frame_first[fetch_line] <= open_frame_first;
      line_frame_end[fetch_line] <= open_frame_end;
      line_band_first[fetch_line] <= open_band_first;
      line_negative[fetch_line] <= open_negative;
    end
  end

  // WRITER
  // The writer of a line shares its half with the readout of the line two back.
  logic             pipe_ready;
  logic             advance;
  logic             read_shared;
  logic [1:0][7:0]  read_pointer;
  logic             slot_write;
  logic             slot_half;
  logic [6:0]       slot_base;
  logic [4:0]       slot_count;
  logic [20:0][6:0] slot_data;
  logic [2:0]       code_write;
  logic             code_half;
  logic [2:0][5:0]  code_word;
  logic [2:0][4:0]  code_value;

  assign read_shared = read_active && (read_line[0] == item_buffer);

  rip_expander_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .item_valid     (item_valid),
    .item_marker    (item_marker),
    .item_last      (item_last),
    .item_buffer    (item_buffer),
    .item_start     (item_start),
    .item_end       (item_end),
    .item_has_end   (item_has_end),
    .item_same_word (item_same_word),
    .item_pop       (item_pop),
    .read_pointer   (read_pointer),
    .read_shared    (read_shared),
    .read_word      (read_word),
    .slot_write     (slot_write),
    .slot_half      (slot_half),
    .slot_base      (slot_base),
    .slot_count     (slot_count),
    .slot_data      (slot_data),
    .code_write     (code_write),
    .code_half      (code_half),
    .code_word      (code_word),
    .code_value     (code_value)
  );

  // A line's last command lands in the store one cycle after its pop, and its readout reads the
  // store two cycles after it at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_line <= 2'd0;
    end else if (item_pop && item_last) begin
      write_line <= write_line + 2'd1;
    end
  end

  // READOUT
  // A band's first line starts only once every lane has held the band for a while, so that a
  // lane that comes late cannot leave a gap inside the band.
  logic line_end;
  logic line_waiting;
  logic next_waiting;

  assign advance = read_active && pipe_ready;
  assign line_end = advance && (read_word == 6'd63);
  assign line_waiting = (write_line != read_line) && (!line_band_first[read_line] || band_ready);
  assign next_waiting = (write_line != read_line + 2'd1) && (!line_band_first[read_line + 2'd1] || band_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_line <= 2'd0;
      read_word <= 6'd0;
    end else begin
      if (!read_active) begin
        read_active <= line_waiting && !drain_req;
      end else if (line_end) begin
        read_active <= next_waiting && !drain_req;
        read_line <= read_line + 2'd1;
      end
      if (advance) begin
        read_word <= read_word + 6'd1;
      end
    end
  end

  // BAND WAIT
  // The readout idles inside a frame only between bands. The wait is stretched by one cycle, since
  // reg_clk samples every other clk edge and a wait can last a single cycle. A drain clears
  // read_in_frame, so that the idle cycle in which the readout restarts after a drain that ends
  // without a core reset is not taken for a wait.
  logic read_in_frame;                                  // last finished line not its frame's last
  logic band_wait_now;
  logic band_wait_last;

  assign band_wait_now = !read_active && !drain_req && read_in_frame;
  assign band_wait = band_wait_now || band_wait_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_frame <= 1'b0;
      band_wait_last <= 1'b0;
    end else begin
      if (drain_req) begin
        read_in_frame <= 1'b0;
      end else if (line_end) begin
        read_in_frame <= !line_frame_end[read_line];
      end
      band_wait_last <= band_wait_now;
    end
  end

  // BEAT FLAGS
  // The flags follow the word through the code, window and toggle registers.
  logic select_valid;
  logic select_first;
  logic select_last;
  logic select_frame_end;
  logic select_negative;
  logic select_advance;
  logic window_valid;
  logic window_first;
  logic window_last;
  logic window_frame_end;
  logic window_negative;
  logic window_advance;
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic beat_frame_end;
  logic beat_negative;

  assign select_advance = pipe_ready && select_valid;
  assign window_advance = pipe_ready && window_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_frame_end <= 1'b0;
      select_negative <= 1'b0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_frame_end <= 1'b0;
      window_negative <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_frame_end <= 1'b0;
      beat_negative <= 1'b0;
    end else if (pipe_ready) begin
      select_valid <= advance;
      select_first <= line_frame_first[read_line] && (read_word == 6'd0);
      select_last <= (read_word == 6'd63);
      select_frame_end <= line_frame_end[read_line] && (read_word == 6'd63);
      select_negative <= line_negative[read_line];
      window_valid <= select_valid;
      window_first <= select_first;
      window_last <= select_last;
      window_frame_end <= select_frame_end;
      window_negative <= select_negative;
      beat_valid <= window_valid;
      beat_first <= window_first;
      beat_last <= window_last;
      beat_frame_end <= window_frame_end;
      beat_negative <= window_negative;
    end
  end

  // LINE STORE
  logic             window_dense;
  logic [17:0]      window_use;
  logic [17:0][6:0] window_offsets;
  logic [127:0]     window_mask;

  rip_expander_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_write     (slot_write),
    .slot_half      (slot_half),
    .slot_base      (slot_base),
    .slot_count     (slot_count),
    .slot_data      (slot_data),
    .code_write     (code_write),
    .code_half      (code_half),
    .code_word      (code_word),
    .code_value     (code_value),
    .read_enable    (advance),
    .read_half      (read_line[0]),
    .read_word      (read_word),
    .window_enable  (select_advance),
    .read_pointer   (read_pointer),
    .window_dense   (window_dense),
    .window_use     (window_use),
    .window_offsets (window_offsets),
    .window_mask    (window_mask)
  );

  // DECODE
  logic [127:0] read_toggles;

  rip_expander_decode u_decode (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (window_advance),
    .use_offset (window_use),
    .offsets    (window_offsets),
    .dense      (window_dense),
    .mask       (window_mask),
    .toggles    (read_toggles)
  );

  // PREFIX XOR
  logic         prefix_valid;
  logic [127:0] prefix_pixels;
  logic         prefix_first;
  logic         prefix_last;
  logic         prefix_frame_end;
  logic         prefix_negative;
  logic [127:0] output_pixels;

  rip_expander_prefix u_prefix (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (pipe_ready),
    .in_valid      (beat_valid),
    .in_toggles    (read_toggles),
    .in_first      (beat_first),
    .in_last       (beat_last),
    .in_frame_end  (beat_frame_end),
    .in_negative   (beat_negative),
    .out_valid     (prefix_valid),
    .out_pixels    (prefix_pixels),
    .out_first     (prefix_first),
    .out_last      (prefix_last),
    .out_frame_end (prefix_frame_end),
    .out_negative  (prefix_negative)
  );

  // POLARITY
  // A negative frame is complemented here, once, so that the output register and the skid register
  // both take the complement. The prefix keeps seeding the next beat from its own output.
  assign output_pixels = prefix_pixels ^ {128{prefix_negative}};

  // OUTPUT
  logic frame_done;
  logic output_busy;

  rip_expander_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (prefix_valid),
    .in_ready     (pipe_ready),
    .in_pixels    (output_pixels),
    .in_first     (prefix_first),
    .in_last      (prefix_last),
    .in_frame_end (prefix_frame_end),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tlast    (pix_tlast),
    .pix_tuser    (pix_tuser),
    .frame_done   (frame_done),
    .busy         (output_busy)
  );

  // STATUS
  logic [1:0]  frames_open;                             // frames fetched and not yet sent
  logic [15:0] frame_count_next;                        // frame_count + 1

  assign streaming = (frames_open != 2'd0);
  assign frame_sent = frame_done;
  assign idle = !read_active && !select_valid && !window_valid && !beat_valid && !prefix_valid && !output_busy;

  // The count loads an increment made a cycle ahead, so that pix_tready, which arrives late in the
  // cycle, only selects. Two frame ends are always more than a cycle apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open <= 2'd0;
      frame_count <= 16'd0;
      frame_count_next <= 16'd1;
    end else begin
      frames_open <= frames_open + 2'(line_opened && open_frame_first) - 2'(frame_done);
      frame_count_next <= frame_count + 16'd1;
      if (frame_done) begin
        frame_count <= frame_count_next;
      end
    end
  end

endmodule
