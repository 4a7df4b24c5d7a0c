// Band dispatcher: walks each band's records in file order and broadcasts them to the lanes.
module rip_dispatch #(parameter int LANES = 8) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_ready,
  input  logic [7:0]         frame_bands_m1_latched,
  input  logic               frame_negative_latched,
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
  output logic               msg_negative,         // polarity of the frame being walked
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
  logic        frame_negative;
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
      frame_negative <= 1'b0;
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
            frame_negative <= frame_negative_latched;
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
  // Stage 1 takes the record, stage 2 finds the line offset, stages 3 and 4 reduce the partial
  // products to two rows, stage 5 adds them.
  logic                stage1_valid;
  logic                stage1_band_end;
  logic                stage1_frame_last;
  logic [7:0]          stage1_band;
  rip_pkg::record_t    stage1_record;
  logic [3:0]          stage1_shift;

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
    end else begin
      stage1_record <= '0;
      stage1_shift <= '0;
    end
  end

  // Line offset
  // Each edge has its own copy of the offset, which selects 22 bits in every row of its products.
  logic               stage2_valid;
  logic               stage2_band_end;
  logic               stage2_frame_last;
  logic [7:0]         stage2_band;
  rip_pkg::record_t   stage2_record;
  logic [3:0]         stage2_shift;
  logic [12:0]        band_first_line;
  logic [13:0]        offset_left;                 // band_first_line - first_line
  logic [13:0]        offset_right;

  assign band_first_line = 13'({stage1_band, {BAND_SHIFT{1'b0}}});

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
    offset_left <= {1'b0, band_first_line} - {1'b0, stage1_record.first_line};
    offset_right <= {1'b0, band_first_line} - {1'b0, stage1_record.first_line};
  end

  // Partial products
  // A row for each offset bit. The sign bit's row is inverted and its +1 is a row of its own, so
  // that no row needs a carry chain.
  localparam int PRODUCT_BITS = 36;
  localparam int PRODUCT_ROWS = 15;
  localparam int SAVED_ROWS = 7;                     // after two levels of carry-save adders

  function automatic logic [PRODUCT_BITS-1:0] save_sum(input logic [PRODUCT_BITS-1:0] a, b, c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] save_carry(input logic [PRODUCT_BITS-1:0] a, b, c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Slope times offset as seven rows, by two levels of carry-save adders
  function automatic logic [SAVED_ROWS-1:0][PRODUCT_BITS-1:0] save_product(input logic [21:0] slope,
                                                                            input logic [13:0] offset);
    logic [PRODUCT_BITS-1:0] rows [PRODUCT_ROWS];
    logic [PRODUCT_BITS-1:0] slope_wide;
    logic [PRODUCT_BITS-1:0] first;
    logic [PRODUCT_BITS-1:0] second;
    logic [PRODUCT_BITS-1:0] third;
    int count;
    int next;

    slope_wide = PRODUCT_BITS'($signed(slope));
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      rows[bit_index] = offset[bit_index] ? slope_wide << bit_index : '0;
    end
    rows[13] = offset[13] ? ~slope_wide << 13 : '0;
    rows[14] = PRODUCT_BITS'(offset[13]) << 13;

    count = PRODUCT_ROWS;
    for (int level = 0; level < 2; level++) begin
      next = 0;
      for (int group = 0; group < PRODUCT_ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          first = rows[3 * group];
          second = rows[3 * group + 1];
          third = rows[3 * group + 2];
          rows[next] = save_sum(first, second, third);
          rows[next + 1] = save_carry(first, second, third);
          next = next + 2;
        end
      end
      for (int row = 0; row < PRODUCT_ROWS; row++) begin
        if (row >= count - count % 3 && row < count) begin
          rows[next] = rows[row];
          next = next + 1;
        end
      end
      count = next;
    end

    return {rows[6], rows[5], rows[4], rows[3], rows[2], rows[1], rows[0]};
  endfunction

  // Seven rows to two, in four levels
  function automatic logic [1:0][PRODUCT_BITS-1:0] save_rows(
    input logic [SAVED_ROWS-1:0][PRODUCT_BITS-1:0] rows
  );
    logic [PRODUCT_BITS-1:0] sum_1;
    logic [PRODUCT_BITS-1:0] carry_1;
    logic [PRODUCT_BITS-1:0] sum_2;
    logic [PRODUCT_BITS-1:0] carry_2;
    logic [PRODUCT_BITS-1:0] sum_3;
    logic [PRODUCT_BITS-1:0] carry_3;
    logic [PRODUCT_BITS-1:0] sum_4;
    logic [PRODUCT_BITS-1:0] carry_4;

    sum_1 = save_sum(rows[0], rows[1], rows[2]);
    carry_1 = save_carry(rows[0], rows[1], rows[2]);
    sum_2 = save_sum(rows[3], rows[4], rows[5]);
    carry_2 = save_carry(rows[3], rows[4], rows[5]);

    sum_3 = save_sum(sum_1, carry_1, sum_2);
    carry_3 = save_carry(sum_1, carry_1, sum_2);

    sum_4 = save_sum(sum_3, carry_3, carry_2);
    carry_4 = save_carry(sum_3, carry_3, carry_2);

    return {save_carry(sum_4, carry_4, rows[6]), save_sum(sum_4, carry_4, rows[6])};
  endfunction

  // Rows after two levels
  logic                                   stage3_valid;
  logic                                   stage3_band_end;
  logic                                   stage3_frame_last;
  logic [7:0]                             stage3_band;
  rip_pkg::record_t                       stage3_record;
  logic [3:0]                             stage3_shift;
  logic [SAVED_ROWS-1:0][PRODUCT_BITS-1:0] rows_left;
  logic [SAVED_ROWS-1:0][PRODUCT_BITS-1:0] rows_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_band_end <= stage2_band_end;
    stage3_frame_last <= stage2_frame_last;
    stage3_band <= stage2_band;
    stage3_record <= stage2_record;
    stage3_shift <= stage2_shift;
    rows_left <= save_product(stage2_record.slope_left, offset_left);
    rows_right <= save_product(stage2_record.slope_right, offset_right);
  end

  // Two rows
  logic                         stage4_valid;
  logic                         stage4_band_end;
  logic                         stage4_frame_last;
  logic [7:0]                   stage4_band;
  rip_pkg::record_t             stage4_record;
  logic [3:0]                   stage4_shift;
  logic [1:0][PRODUCT_BITS-1:0] saved_left;
  logic [1:0][PRODUCT_BITS-1:0] saved_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_band_end <= stage3_band_end;
    stage4_frame_last <= stage3_frame_last;
    stage4_band <= stage3_band;
    stage4_record <= stage3_record;
    stage4_shift <= stage3_shift;
    saved_left <= save_rows(rows_left);
    saved_right <= save_rows(rows_right);
  end

  // Products
  // Parallel prefix adders with every level kept, because synthesis otherwise turns each sum into
  // a ripple chain wherever its own estimate shows time, and that chain misses the clock once
  // wires are counted.
  localparam int LEVELS = $clog2(PRODUCT_BITS);

  logic                    stage5_valid;
  rip_pkg::lane_msg_t      result;
  logic [PRODUCT_BITS-1:0] product [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [PRODUCT_BITS-1:0]                       sum_row;
    logic [PRODUCT_BITS-1:0]                       carry_row;
    logic [PRODUCT_BITS-1:0]                       generate_0;
    logic [LEVELS-1:0][PRODUCT_BITS-1:0]           propagate;
    (* keep *) logic [LEVELS:1][PRODUCT_BITS-1:0]  generates;

    assign sum_row = (side == 0) ? saved_left[0] : saved_right[0];
    assign carry_row = (side == 0) ? saved_left[1] : saved_right[1];
    assign generate_0 = sum_row & carry_row;
    assign propagate[0] = sum_row ^ carry_row;

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      if (level == 1) begin : g_first
        assign generates[level] = generate_0 | (propagate[0] & (generate_0 << SPAN));
      end else begin : g_next
        assign generates[level] = generates[level-1]
                                  | (propagate[level-1] & (generates[level-1] << SPAN));
      end

      if (level < LEVELS) begin : g_propagate
        assign propagate[level] = propagate[level-1]
                                  & ((propagate[level-1] << SPAN) | PRODUCT_BITS'((1 << SPAN) - 1));
      end
    end

    assign product[side] = propagate[0] ^ (generates[LEVELS] << 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    result.band_end <= stage4_band_end;
    result.frame_last <= stage4_frame_last;
    result.band <= stage4_band;
    result.record <= stage4_record;
    result.shift <= stage4_shift;
    result.base_left <= product[0];
    result.base_right <= product[1];
  end

  // MESSAGE QUEUE
  rip_pkg::lane_msg_t queue [QUEUE_DEPTH];
  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic [2:0]         stored;

  logic send;

  assign send = (stored != '0) & (&msg_ready);

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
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
      if (stage5_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (send) begin
        read_index <= read_index + 2'd1;
      end
      stored <= stored + 3'(stage5_valid) - 3'(send);
      queued <= queued + 3'(queue_enter) - 3'(send);
    end
  end

  // BROADCAST STAGE
  // The message is registered once more on its way to the lanes, since the far lane column is
  // most of the die away. Each lane's queue keeps an entry free for the message in this stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_push <= 1'b0;
    end else begin
      msg_push <= send;
    end
  end

  // The walk takes the next frame only once the queue is empty, so every message sent carries the
  // polarity of the frame being walked.
  always_ff @(posedge clk) begin
    if (send) begin
      msg <= queue[read_index];
      msg_negative <= frame_negative;
    end
  end

  assign busy = (state != IDLE) | msg_push;

endmodule
