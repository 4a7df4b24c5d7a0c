// Line store writer that packs one span a cycle into offsets, dense masks and word codes.
module rip_expander_writer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // SPAN QUEUE
  input  logic                 item_valid,
  input  logic                 item_marker,           // a line without spans
  input  logic                 item_last,
  input  logic                 item_buffer,
  input  logic [12:0]          item_start,
  input  logic [13:0]          item_end,
  input  logic                 item_has_end,
  input  logic                 item_same_word,
  output logic                 item_pop,

  // RELEASE
  input  logic [1:0][7:0]      read_pointer,          // next slot the readout of each half reads
  input  logic                 read_shared,           // the readout is in the item's half
  input  logic [5:0]           read_word,

  // SLOT WRITE, ONE CYCLE AFTER THE POP
  output logic                 slot_write,
  output logic                 slot_half,
  output logic [6:0]           slot_base,
  output logic [4:0]           slot_count,            // consecutive slots from slot_base
  output logic [20:0][6:0]     slot_data,

  // CODE WRITE, ONE CYCLE AFTER THE POP
  output logic [2:0]           code_write,            // current word, start's word, end's word
  output logic                 code_half,
  output logic [2:0][5:0]      code_word,
  output logic [2:0][4:0]      code_value
);

  localparam logic [4:0] DENSE = 5'd19;                 // code of a word held as a mask
  localparam int WINDOW_SPAN = 19;                      // slots of a dense word

  // WORD BEING FILLED
  logic       open;                                     // a word of the line has edges
  logic [5:0] word;
  logic [4:0] count;                                    // edges so far, held at DENSE
  logic [7:0] first;                                    // its first slot
  logic [1:0][7:0] write_pointer;                       // next free slot of each half
  logic [127:0] accumulator;

  // SPAN
  logic [5:0]   start_word;
  logic [5:0]   end_word;
  logic [6:0]   start_offset;
  logic [6:0]   end_offset;
  logic [7:0]   pointer;
  logic         start_in_word;
  logic         end_new_word;
  logic         close_word;
  logic         close_start;
  logic         close_end;
  logic [4:0]   start_before;                           // edges of the start's word before the start
  logic [4:0]   start_after;
  logic [4:0]   start_count;                            // edges of the start's word after the span
  logic         start_slot;
  logic         end_slot;
  logic [1:0]   new_slots;
  logic [7:0]   pointer_next;
  logic         dense_word;
  logic         dense_start;
  logic         dense;
  logic [127:0] start_bit;
  logic [127:0] end_bit;
  logic [127:0] added;
  logic [127:0] mask;
  logic [132:0] mask_slots;

  assign start_word = item_start[12:7];
  assign end_word = item_end[12:7];
  assign start_offset = item_start[6:0];
  assign end_offset = item_end[6:0];
  assign pointer = write_pointer[item_buffer];

  assign start_in_word = open && (start_word == word);
  assign end_new_word = item_has_end && !item_same_word;
  assign close_word = open && !start_in_word;
  assign close_start = end_new_word || item_last;
  assign close_end = item_last && end_new_word;

  assign start_before = start_in_word ? count : 5'd0;
  assign start_after = (start_before == DENSE) ? DENSE : start_before + 5'd1;
  assign start_count = (item_has_end && item_same_word && (start_after != DENSE)) ? start_after + 5'd1 : start_after;
  assign start_slot = (start_before != DENSE);
  assign end_slot = item_has_end && (!item_same_word || (start_after != DENSE));
  assign new_slots = 2'(start_slot) + 2'(end_slot);
  assign pointer_next = pointer + 8'(new_slots);

  // The start's word reaches DENSE when it already holds 18 or more edges, or 17 and the span
  // ends in it too. This is written out so that the count does not pass the incrementers first.
  assign dense_word = close_word && (count == DENSE);
  assign dense_start = close_start && start_in_word && ((count >= 5'd18) || ((count == 5'd17) && item_has_end && item_same_word));
  assign dense = dense_word || dense_start;

  // TOGGLE MASK
  // A dense start's word always continues the current word, so the mask is the accumulator with
  // the span's own edges in that word.
  assign start_bit = 128'd1 << start_offset;
  assign end_bit = 128'd1 << end_offset;
  assign added = {128{start_in_word}} & (start_bit | ({128{item_has_end && item_same_word}} & end_bit));
  assign mask = accumulator | added;
  assign mask_slots = {5'd0, mask};

  // RELEASE
  // Every slot of the span must lie less than 128 ahead of its half's read pointer, and every code
  // it closes must have been read by the line two back. The room for one and for two more slots is
  // registered from the write pointers as they will stand and the read pointers as they stand, so
  // a read pointer that moves is seen a cycle late, which only delays a span.
  logic [1:0] room_one;                                 // distance at most 127
  logic [1:0] room_two;                                 // distance at most 126
  logic [5:0] word_high;
  logic       slot_free;
  logic       code_free;

  assign slot_free = room_two[item_buffer] || (room_one[item_buffer] && !(start_slot && end_slot)) || (!start_slot && !end_slot);
  assign word_high = close_end ? end_word : (close_start ? start_word : word);
  assign code_free = !(close_word || close_start) || !read_shared || (word_high < read_word);

  assign item_pop = item_valid && (item_marker || (slot_free && code_free));

  // STATE
  // The word state and the accumulator share a clock gate, so the late pop drives one enable.
  logic take;
  logic state_clock;

  assign take = item_pop && !item_marker;

  rip_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      word <= 6'd0;
      count <= 5'd0;
      first <= 8'd0;
      write_pointer <= '0;
    end else begin
      open <= !item_last;
      write_pointer[item_buffer] <= pointer_next;
      if (end_new_word) begin
        word <= end_word;
        count <= 5'd1;
        first <= pointer + 8'(start_slot);
      end else begin
        word <= start_word;
        count <= start_count;
        first <= start_in_word ? first : pointer;
      end
    end
  end

  logic [1:0][7:0] held_distance;
  logic [1:0][4:0] held_below;                          // bit n: distance at most 127 - n
  logic [1:0]      taken_one;
  logic [1:0]      taken_two;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      held_distance[h] = write_pointer[h] - read_pointer[h];
      for (int n = 0; n < 5; n++) begin
        held_below[h][n] = (held_distance[h] <= 8'(127 - n));
      end
      taken_one[h] = held_below[h][new_slots];
      taken_two[h] = held_below[h][new_slots + 2'd1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_one <= 2'b11;
      room_two <= 2'b11;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (take && (item_buffer == 1'(h))) begin
          room_one[h] <= taken_one[h];
          room_two[h] <= taken_two[h];
        end else begin
          room_one[h] <= held_below[h][0];
          room_two[h] <= held_below[h][1];
        end
      end
    end
  end

  always_ff @(posedge state_clock) begin
    if (end_new_word) begin
      accumulator <= end_bit;
    end else begin
      accumulator <= (start_in_word ? accumulator : '0) | start_bit | ({128{item_has_end}} & end_bit);
    end
  end

  // SLOT COMMAND
  // A dense word is written whole from its first slot, and the offsets of the words after it
  // follow in the same command. Otherwise the span's offsets go to the write pointer.
  logic [20:0][6:0] data_next;

  always_comb begin
    for (int k = 0; k < 19; k++) begin
      data_next[k] = mask_slots[7*k +: 7];
    end
    data_next[19] = dense_word ? start_offset : end_offset;
    data_next[20] = end_offset;
    if (!dense) begin
      data_next[0] = start_slot ? start_offset : end_offset;
      data_next[1] = end_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      code_write <= 3'b000;
    end else begin
      slot_write <= take && (dense || (new_slots != 2'd0));
      code_write <= take ? {close_end, close_start, close_word} : 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    slot_half <= item_buffer;
    slot_base <= dense ? first[6:0] : pointer[6:0];
    slot_count <= dense ? 5'(WINDOW_SPAN) + 5'(dense_word ? new_slots : 2'(end_new_word)) : 5'(new_slots);
    slot_data <= data_next;
    code_half <= item_buffer;
    code_word <= {end_word, start_word, word};
    code_value <= {5'd1, start_count, count};
  end

endmodule
