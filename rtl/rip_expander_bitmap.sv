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
  output logic [127:0] read_toggles
);

  // WRITE MASKS
  logic [127:0] start_mask;
  logic [127:0] end_mask;
  logic         end_inside;

  assign start_mask = 128'd1 << write_start[6:0];
  assign end_mask = 128'd1 << write_end[6:0];
  assign end_inside = !write_end[13];

  // STORAGE
  // The words have no reset. clear_all empties them during and just after
  // reset, and every later read clears the word it reads.
  logic [127:0] toggles [2][64];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 64; w++) begin : g_word
      logic         clear;
      logic         set_start;
      logic         set_end;
      logic [127:0] stored;
      logic         word_clock;

      assign clear = clear_all || (read_enable && (read_buffer == 1'(b)) && (read_word == 6'(w)));
      assign set_start = write_valid && (write_buffer == 1'(b)) && (write_start[12:7] == 6'(w));
      assign set_end = write_valid && end_inside && (write_buffer == 1'(b)) && (write_end[12:7] == 6'(w));

      // Each word has its own clock gate, so its flops need no hold mux.
      rip_clock_gate u_gate (
        .clk       (clk),
        .enable    (clear || set_start || set_end),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      // A toggle written in the cycle that clears its word is kept.
      always_ff @(posedge word_clock) begin
        stored <= (clear ? '0 : stored) | (set_start ? start_mask : '0) | (set_end ? end_mask : '0);
      end

      assign toggles[b][w] = stored;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_toggles <= toggles[read_buffer][read_word];
    end
  end

endmodule
