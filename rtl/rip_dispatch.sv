// Band dispatcher: walks each band's records in file order and broadcasts them to the lanes.
module rip_dispatch #(parameter int LANES = 8) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_ready,
  input  logic [7:0]         frame_bands_m1_latched,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]         frame_records,        // the lists end at their tails, so the count is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               store_free,
  output logic               dispatch_record_read,
  output logic [8:0]         dispatch_record_address,
  input  logic [63:0]        record_beat0,
  input  logic [63:0]        record_beat1,
  output logic               dispatch_link_write,
  output logic [8:0]         dispatch_link_address,
  output logic [8:0]         dispatch_link_pointer,
  output logic               dispatch_table_read,
  output logic [7:0]         dispatch_table_band,
  input  logic [31:0]        table_rdata,
  input  logic               dispatch_band_valid,
  output logic               msg_push,
  output rip_pkg::lane_msg_t msg,
  input  logic [LANES-1:0]   msg_ready,
  output logic               busy
);

  localparam int BAND_SHIFT = $clog2(4 * LANES);
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [3:0] {
    IDLE,
    TABLE_READ,
    TABLE_WAIT,
    TABLE_LOAD,
    PICK,
    READ_WAIT,
    DECIDE,
    BAND_END,
    FINISH
  } walk_state_t;

  walk_state_t state;
  logic [7:0]  band;
  logic [7:0]  last_band;
  logic        band_listed;

  // Own list of the band, carry list from the band above, carry list being built for the band below
  logic        own_pending;
  logic [8:0]  own_pointer;
  logic [8:0]  own_tail;
  logic        carry_pending;
  logic [8:0]  carry_pointer;
  logic [8:0]  carry_tail;
  logic        next_pending;
  logic [8:0]  next_head;
  logic [8:0]  next_tail;

  logic [8:0]  pick_pointer;                       // record in flight
  logic        pick_own;

  logic [2:0]  queued;                             // messages in the pipeline and the queue
  logic        queue_room;
  logic        queue_enter;

  // MERGE CHOICE
  logic        take_own;
  logic        any_pending;
  logic [8:0]  pick_next;
  logic        reaches_below;
  logic [12:0] pick_last_line;

  assign any_pending = own_pending | carry_pending;
  assign take_own = own_pending & (~carry_pending | (own_pointer < carry_pointer));
  assign pick_next = take_own ? own_pointer : carry_pointer;
  assign queue_room = queued < 3'(QUEUE_DEPTH);
  assign pick_last_line = record_beat0[25:13];
  assign reaches_below = (pick_last_line >> BAND_SHIFT) > 13'(band);

  // WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      band <= '0;
      last_band <= '0;
      band_listed <= 1'b0;
      own_pending <= 1'b0;
      carry_pending <= 1'b0;
      next_pending <= 1'b0;
      store_free <= 1'b0;
    end else begin
      store_free <= 1'b0;

      case (state)
        IDLE: begin
          if (frame_ready) begin
            band <= '0;
            last_band <= frame_bands_m1_latched;
            carry_pending <= 1'b0;
            next_pending <= 1'b0;
            state <= TABLE_READ;
          end
        end

        TABLE_READ: begin
          band_listed <= dispatch_band_valid;
          state <= TABLE_WAIT;
        end

        TABLE_WAIT: begin
          state <= TABLE_LOAD;
        end

        TABLE_LOAD: begin
          own_pending <= band_listed;
          state <= PICK;
        end

        PICK: begin
          if (!any_pending) begin
            state <= BAND_END;
          end else if (queue_room) begin
            if (take_own && own_pointer == own_tail) begin
              own_pending <= 1'b0;
            end
            if (!take_own && carry_pointer == carry_tail) begin
              carry_pending <= 1'b0;
            end
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (reaches_below) begin
            next_pending <= 1'b1;
          end
          state <= PICK;
        end

        BAND_END: begin
          if (queue_room) begin
            if (band == last_band) begin
              store_free <= 1'b1;
              state <= FINISH;
            end else begin
              band <= band + 8'd1;
              carry_pending <= next_pending;
              next_pending <= 1'b0;
              state <= TABLE_READ;
            end
          end
        end

        FINISH: begin
          if (queued == '0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // List pointers
  always_ff @(posedge clk) begin
    if (state == TABLE_LOAD) begin
      own_pointer <= table_rdata[8:0];
      own_tail <= table_rdata[17:9];
    end else if (state == DECIDE && pick_own && own_pending) begin
      own_pointer <= record_beat0[63:55];
    end

    if (state == BAND_END) begin
      carry_pointer <= next_head;
      carry_tail <= next_tail;
    end else if (state == DECIDE && !pick_own && carry_pending) begin
      carry_pointer <= record_beat0[63:55];
    end

    if (state == DECIDE && reaches_below) begin
      if (!next_pending) begin
        next_head <= pick_pointer;
      end
      next_tail <= pick_pointer;
    end

    if (state == PICK) begin
      pick_pointer <= pick_next;
      pick_own <= take_own;
    end
  end

  // STORE ACCESS
  assign dispatch_table_read = (state == TABLE_READ);
  assign dispatch_table_band = band;
  assign dispatch_record_read = (state == PICK) & any_pending & queue_room;
  assign dispatch_record_address = pick_next;

  // Write the record in flight behind the carry tail whether it carries or not, because the
  // decision comes only with its data. A record that does not carry is overwritten by the next
  // one that does, and the pointer of the last tail is never followed.
  assign dispatch_link_write = (state == READ_WAIT) & next_pending;
  assign dispatch_link_address = next_tail;
  assign dispatch_link_pointer = pick_pointer;

  // MESSAGE PIPELINE
  logic                stage1_valid;
  logic                stage1_band_end;
  logic                stage1_frame_last;
  logic [7:0]          stage1_band;
  rip_pkg::record_t    stage1_record;
  logic [3:0]          stage1_shift;
  logic signed [13:0]  stage1_offset;              // band_first_line - first_line
  logic [12:0]         band_first_line;
  logic signed [21:0]  slope_left;
  logic signed [21:0]  slope_right;

  assign band_first_line = 13'({band, {BAND_SHIFT{1'b0}}});
  assign queue_enter = dispatch_record_read | ((state == BAND_END) & queue_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= (state == DECIDE) | ((state == BAND_END) & queue_room);
    end
  end

  always_ff @(posedge clk) begin
    stage1_band <= band;
    stage1_band_end <= (state != DECIDE);
    stage1_frame_last <= (state != DECIDE) & (band == last_band);
    if (state == DECIDE) begin
      stage1_record.first_line <= record_beat0[12:0];
      stage1_record.last_line <= record_beat0[25:13];
      stage1_record.dark <= record_beat0[26];
      stage1_record.slope_left <= record_beat0[48:27];
      stage1_record.x_left <= record_beat1[20:0];
      stage1_record.x_right <= record_beat1[41:21];
      stage1_record.slope_right <= record_beat1[63:42];
      stage1_shift <= record_beat0[52:49];
      stage1_offset <= $signed({1'b0, band_first_line}) - $signed({1'b0, record_beat0[12:0]});
    end else begin
      stage1_record <= '0;
      stage1_shift <= '0;
      stage1_offset <= '0;
    end
  end

  assign slope_left = stage1_record.slope_left;
  assign slope_right = stage1_record.slope_right;

  // Partial products
  // Split the 22 x 14 products at offset bit 7 and sum the halves in a stage of their own, so that
  // each stage holds one carry chain at the slow corner.
  logic               stage2_valid;
  logic               stage2_band_end;
  logic               stage2_frame_last;
  logic [7:0]         stage2_band;
  rip_pkg::record_t   stage2_record;
  logic [3:0]         stage2_shift;
  logic signed [29:0] left_low;
  logic signed [28:0] left_high;
  logic signed [29:0] right_low;
  logic signed [28:0] right_high;
  logic signed [7:0]  offset_low;
  logic signed [6:0]  offset_high;

  assign offset_low = $signed({1'b0, stage1_offset[6:0]});
  assign offset_high = stage1_offset[13:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_band_end <= stage1_band_end;
    stage2_frame_last <= stage1_frame_last;
    stage2_band <= stage1_band;
    stage2_record <= stage1_record;
    stage2_shift <= stage1_shift;
    left_low <= slope_left * offset_low;
    left_high <= slope_left * offset_high;
    right_low <= slope_right * offset_low;
    right_high <= slope_right * offset_high;
  end

  // Products
  logic               stage3_valid;
  rip_pkg::lane_msg_t result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    result.band_end <= stage2_band_end;
    result.frame_last <= stage2_frame_last;
    result.band <= stage2_band;
    result.record <= stage2_record;
    result.shift <= stage2_shift;
    result.base_left <= (36'(left_high) <<< 7) + 36'(left_low);
    result.base_right <= (36'(right_high) <<< 7) + 36'(right_low);
  end

  // MESSAGE QUEUE
  rip_pkg::lane_msg_t queue [QUEUE_DEPTH];
  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic [2:0]         stored;

  assign msg = queue[read_index];
  assign msg_push = (stored != '0) & (&msg_ready);

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      queue[write_index] <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      queued <= '0;
    end else begin
      if (stage3_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (msg_push) begin
        read_index <= read_index + 2'd1;
      end
      stored <= stored + 3'(stage3_valid) - 3'(msg_push);
      queued <= queued + 3'(queue_enter) - 3'(msg_push);
    end
  end

  assign busy = (state != IDLE);

endmodule
