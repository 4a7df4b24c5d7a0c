// Double-buffered line bitmap of span toggles, cleared as it is read.
module rip_expander_bitmap (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clear_all,
  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [12:0]  write_start,
  input  logic [13:0]  write_end,                       // 8192 sets no toggle
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [5:0]   read_word,
  input  logic         select_enable,                   // the sampled word moves on
  output logic [127:0] read_toggles
);

  // WRITE REGISTER
  // A write is registered as word flags and bit masks, with a copy of the masks for each
  // buffer, so that the decoders and their fan-out have a cycle of their own. The toggle lands
  // a cycle after its item is taken. That is safe because the item is taken no earlier than the
  // cycle in which the line two back reads and clears its word, and the readout of its own line
  // starts two cycles after the line's last item at the earliest.
  logic [1:0][63:0]  set_start;
  logic [1:0][63:0]  set_end;
  logic [1:0][127:0] start_mask;
  logic [1:0][127:0] end_mask;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 64; w++) begin
        set_start[b][w] <= write_valid && (write_buffer == 1'(b)) && (write_start[12:7] == 6'(w));
        set_end[b][w] <= write_valid && !write_end[13] && (write_buffer == 1'(b)) && (write_end[12:7] == 6'(w));
      end
      start_mask[b] <= 128'd1 << write_start[6:0];
      end_mask[b] <= 128'd1 << write_end[6:0];
    end
  end

  // STORAGE
  // The words have no reset. clear_all empties them during and just after
  // reset, and every later read clears the word it reads.
  logic [127:0] toggles [2][64];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 64; w++) begin : g_word
      logic         clear;
      logic [127:0] stored;
      logic         word_clock;

      assign clear = clear_all || (read_enable && (read_buffer == 1'(b)) && (read_word == 6'(w)));

      // Each word has its own clock gate, so its flops need no hold mux.
      rip_clock_gate u_gate (
        .clk       (clk),
        .enable    (clear || set_start[b][w] || set_end[b][w]),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      // A toggle written in the cycle that clears its word is kept.
      always_ff @(posedge word_clock) begin
        stored <= (clear ? '0 : stored) | (set_start[b][w] ? start_mask[b] : '0)
                  | (set_end[b][w] ? end_mask[b] : '0);
      end

      assign toggles[b][w] = stored;
    end
  end

  // READ STAGE
  // The read takes two stages so that neither select spans the whole bitmap. The first samples
  // the word into its group's register in the cycle that clears it, and the write timing above
  // depends on that stage alone. The second selects among the eight groups.
  logic [7:0][127:0] group_toggles;
  logic [2:0]        read_group;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      for (int g = 0; g < 8; g++) begin
        group_toggles[g] <= toggles[read_buffer][{3'(g), read_word[2:0]}];
      end
      read_group <= read_word[5:3];
    end
  end

  // SELECT STAGE
  always_ff @(posedge clk) begin
    if (select_enable) begin
      read_toggles <= group_toggles[read_group];
    end
  end

endmodule
