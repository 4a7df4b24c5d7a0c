// Prefix XOR of a beat's toggles, seeded with the parity of the words before it.
module rip_expander_prefix (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,                          // the beat pipeline moves
  input  logic         in_valid,
  input  logic [127:0] in_toggles,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_frame_end,
  input  logic         in_negative,
  output logic         out_valid,
  output logic [127:0] out_pixels,
  output logic         out_first,
  output logic         out_last,
  output logic         out_frame_end,
  output logic         out_negative
);

  // LEVELS 1 TO 4
  logic [4:0][127:0] lower;

  assign lower[0] = in_toggles;

  for (genvar level = 0; level < 4; level++) begin : g_lower
    assign lower[level+1] = lower[level] ^ (lower[level] << (1 << level));
  end

  // STAGE REGISTER
  // The line's parity so far is folded into the first 16 bits, which the upper levels carry to
  // every bit, so the seed drives 16 gates and not 128.
  logic         seed;
  logic         stage_clock;
  logic [127:0] partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_frame_end <= 1'b0;
      out_negative <= 1'b0;
    end else if (enable) begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
      out_frame_end <= in_frame_end;
      out_negative <= in_negative;
    end
  end

  rip_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable && in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    partial <= lower[4] ^ {112'd0, {16{seed}}};
  end

  // LEVELS 5 TO 7
  logic [3:0][127:0] upper;

  assign upper[0] = partial;

  for (genvar level = 0; level < 3; level++) begin : g_upper
    assign upper[level+1] = upper[level] ^ (upper[level] << (16 << level));
  end

  assign out_pixels = upper[3];

  // LINE PARITY
  // The beat leaving the register seeds the one entering it. Without one, the parity held from
  // the last beat that left does.
  logic parity;                                         // last pixel of the line so far

  assign seed = (enable && out_valid) ? (!out_last && out_pixels[127]) : parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= seed;
    end
  end

endmodule
