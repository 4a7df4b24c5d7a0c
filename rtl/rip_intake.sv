// Record intake: takes the object stream, stores each record and links it into its start band.
module rip_intake #(parameter int LANES = 8) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] obj_tdata,
  input  logic        obj_tvalid,
  output logic        obj_tready,
  input  logic        obj_tlast,
  input  logic        obj_tuser,
  input  logic        enable,                      // CTRL.ENABLE
  input  logic        drain,                       // power-down drain
  input  logic [7:0]  frame_bands_m1,              // FRAME_BANDS
  input  logic        negative,                    // CTRL.NEGATIVE
  output logic        frame_ready,                 // a complete frame waits in the store
  output logic [7:0]  frame_bands_m1_latched,
  output logic        frame_negative_latched,
  output logic [9:0]  frame_records,
  input  logic        store_free,                  // pulse: the dispatcher has read the last band
  output logic        intake_record_write,
  output logic [8:0]  intake_record_address,
  output logic [63:0] intake_record_beat0,
  output logic [63:0] intake_record_beat1,
  output logic        intake_link_write,
  output logic [8:0]  intake_link_address,
  output logic [8:0]  intake_link_pointer,
  output logic        intake_table_read,
  output logic        intake_table_write,
  output logic [7:0]  intake_table_band,
  output logic [31:0] intake_table_wdata,
  output logic [31:0] intake_table_wmask,
  input  logic [31:0] table_rdata,
  output logic        band_valid_clear,
  output logic        band_valid_set,              // marks intake_table_band
  input  logic        intake_band_valid,           // flag of intake_table_band
  output logic        record_overflow_event,       // pulse: the frame's first record dropped for a full store
  output logic        frame_abort_event,           // pulse: a frame dropped or ended with a half record
  output logic        frame_end,                   // pulse: a frame's last beat has been taken
  output logic [15:0] dropped_beats,
  output logic [9:0]  record_count
);

  localparam int BAND_SHIFT = $clog2(4 * LANES);

  // PORT SIDE
  logic beat;
  logic beat_start;
  logic beat_first;
  logic beat_second;
  logic beat_drop;
  logic beat_end;
  logic beat_half;
  logic frame_open;                                // between a frame's first beat and its end
  logic expect_second;                             // the next frame beat is a record's beat 1
  logic store_busy;                                // frame complete, store not yet released
  logic store_busy_next;
  logic ready_base;                                // ready terms that the port does not change
  logic ready_open;
  logic ready_second;
  logic beat_closes;                               // the beat ends the frame or a record

  assign beat = obj_tvalid & obj_tready;
  assign beat_start = beat & obj_tuser;
  assign beat_first = beat & ~obj_tuser & frame_open & ~expect_second;
  assign beat_second = beat & ~obj_tuser & frame_open & expect_second;
  assign beat_drop = beat & ~obj_tuser & ~frame_open;
  assign beat_end = obj_tlast & (beat_start | beat_first | beat_second);
  assign beat_half = obj_tlast & (beat_start | beat_first);
  assign store_busy_next = beat_end | (store_busy & ~store_free);

  // The next ready is written from the port inputs down, so that they pass as few gates as the
  // function allows. It equals enable & ~drain & ~store_busy_next & ~beat_second.
  assign ready_base = enable & ~drain & ~(store_busy & ~store_free);
  assign ready_open = obj_tready & frame_open;
  assign ready_second = ready_open & expect_second;
  assign beat_closes = obj_tvalid & ((obj_tlast & ((obj_tuser & obj_tready) | ready_open))
                                    | (~obj_tuser & ready_second));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      expect_second <= 1'b0;
      store_busy <= 1'b0;
      obj_tready <= 1'b0;
      frame_bands_m1_latched <= '0;
      frame_negative_latched <= 1'b0;
    end else begin
      if (beat_start | beat_first) begin
        frame_open <= ~obj_tlast;
        expect_second <= ~obj_tlast;
      end else if (beat_second) begin
        frame_open <= ~obj_tlast;
        expect_second <= 1'b0;
      end

      store_busy <= store_busy_next;

      if (beat_start) begin
        frame_bands_m1_latched <= frame_bands_m1;
        frame_negative_latched <= negative;
      end

      // Hold one idle cycle after every record, so that the next record's table read
      // cannot meet this record's link write.
      obj_tready <= ready_base & ~beat_closes;
    end
  end

  // INPUT REGISTER
  logic [63:0] in_data;
  logic        in_start;
  logic        in_first;
  logic        in_second;
  logic        in_drop;
  logic        in_end;
  logic        in_abort;

  // Loaded every cycle to keep the handshake off 64 enables, and read only under the flags below
  always_ff @(posedge clk) begin
    in_data <= obj_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_start <= 1'b0;
      in_first <= 1'b0;
      in_second <= 1'b0;
      in_drop <= 1'b0;
      in_end <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_start <= beat_start;
      in_first <= beat_start | beat_first;
      in_second <= beat_second;
      in_drop <= beat_drop;
      in_end <= beat_end;
      in_abort <= (beat_start & frame_open) | beat_half;
    end
  end

  // FRAME STATE AND STATUS
  logic [63:0] beat0_data;
  logic        closing;                            // frame ended, links still in flight
  logic        record_keep;
  logic        record_storable;                    // first line in the frame, last not above it
  logic [12:0] frame_last_line;
  logic [12:0] clipped_last_line;
  logic [12:0] height;
  logic        links_idle;
  logic        record_overflow;                    // the frame has dropped a record for a full store

  assign frame_last_line = 13'({frame_bands_m1_latched, {BAND_SHIFT{1'b1}}});

  // The record checks are made as the first beat is taken, so that the count's enable and the
  // stored beat start from flops. The latched band count is already that of the frame then.
  always_ff @(posedge clk) begin
    if (in_first) begin
      beat0_data <= in_data;
      record_storable <= (in_data[12:0] <= frame_last_line) & (in_data[25:13] >= in_data[12:0]);
      clipped_last_line <= (in_data[25:13] > frame_last_line) ? frame_last_line : in_data[25:13];
      height <= in_data[25:13] - in_data[12:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_beats <= '0;
      record_count <= '0;
      record_overflow <= 1'b0;
      record_overflow_event <= 1'b0;
      frame_abort_event <= 1'b0;
      closing <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      if (in_drop && dropped_beats != 16'hFFFF) begin
        dropped_beats <= dropped_beats + 16'd1;
      end

      // Each abort is an event of its own, so that an abort that follows an abort is reported.
      frame_abort_event <= in_abort;
      record_overflow_event <= 1'b0;

      if (in_start) begin
        record_count <= '0;
        record_overflow <= 1'b0;
      end else begin
        if (in_second && record_keep) begin
          record_count <= record_count + 10'd1;
        end
        if (in_second && record_storable && !record_keep) begin
          record_overflow <= 1'b1;
          record_overflow_event <= !record_overflow;
        end
      end

      if (in_end) begin
        closing <= 1'b1;
      end else if (closing && links_idle) begin
        closing <= 1'b0;
      end

      if (store_free) begin
        frame_ready <= 1'b0;
      end else if (closing && links_idle) begin
        frame_ready <= 1'b1;
      end
    end
  end

  assign frame_records = record_count;
  assign frame_end = in_end;

  // RECORD CHECKS
  logic [12:0] first_line;
  logic [3:0]  shift;

  assign first_line = beat0_data[12:0];
  assign record_keep = record_storable & ~record_count[9];

  // The shift comes from the height as sent, before clipping, because the host scaled the slopes by it.
  assign shift = rip_pkg::slope_shift(height);

  // LINK PIPELINE
  // Stage 1 writes the record and reads the band table, stage 3 links the record behind the old tail.
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [8:0]  stage1_address;
  logic [8:0]  stage2_address;
  logic [8:0]  stage3_address;
  logic [7:0]  stage1_band;
  logic [7:0]  stage2_band;
  logic [7:0]  stage3_band;
  logic        stage2_listed;
  logic        stage3_listed;                      // the band already had a list
  logic [63:0] stage1_beat0;
  logic [63:0] stage1_beat1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= in_second & record_keep;
      stage2_valid <= stage1_valid & ~in_start;
      stage3_valid <= stage2_valid & ~in_start;
    end
  end

  always_ff @(posedge clk) begin
    if (in_second) begin
      stage1_address <= record_count[8:0];
      stage1_band <= 8'(first_line >> BAND_SHIFT);
      stage1_beat0 <= {9'd0, 2'd0, shift, beat0_data[48:26], clipped_last_line, first_line};
      stage1_beat1 <= in_data;
    end

    stage2_address <= stage1_address;
    stage2_band <= stage1_band;
    stage2_listed <= intake_band_valid;
    stage3_address <= stage2_address;
    stage3_band <= stage2_band;
    stage3_listed <= stage2_listed;
  end

  assign links_idle = ~stage1_valid & ~stage2_valid & ~stage3_valid & ~in_second;

  // STORE ACCESS
  assign intake_record_write = stage1_valid;
  assign intake_record_address = stage1_address;
  assign intake_record_beat0 = stage1_beat0;
  assign intake_record_beat1 = stage1_beat1;

  assign intake_table_read = stage1_valid;
  assign intake_table_band = stage3_valid ? stage3_band : stage1_band;
  assign intake_table_write = stage3_valid;
  assign intake_table_wdata = {14'd0, stage3_address, stage3_address};
  assign intake_table_wmask = stage3_listed ? 32'h0003_FE00 : 32'h0003_FFFF;

  assign intake_link_write = stage3_valid & stage3_listed;
  assign intake_link_address = table_rdata[17:9];
  assign intake_link_pointer = stage3_address;

  assign band_valid_clear = in_start;
  assign band_valid_set = stage3_valid;

endmodule
