// Toggles of one word from its read window.
module rip_expander_decode (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [17:0]      use_offset,                  // offset k is one of the word's edges
  input  logic [17:0][6:0] offsets,
  input  logic             dense,
  input  logic [127:0]     mask,
  output logic [127:0]     toggles
);

  // PREDECODE
  // Unused offsets and an unused mask are masked with AND, so a slot never written since power-up
  // cannot reach the toggles.
  logic [17:0][7:0]  high;
  logic [17:0][15:0] low;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      high[k] = {8{use_offset[k]}} & (8'd1 << offsets[k][6:4]);
      low[k] = 16'd1 << offsets[k][3:0];
    end
  end

  // SPARSE AND DENSE
  logic [127:0] decoded;

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      decoded[b] = dense && mask[b];
      for (int k = 0; k < 18; k++) begin
        decoded[b] = decoded[b] | (high[k][b / 16] & low[k][b % 16]);
      end
    end
  end

  // TOGGLE REGISTER
  logic toggle_clock;

  rip_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (toggle_clock)
  );

  always_ff @(posedge toggle_clock) begin
    toggles <= decoded;
  end

endmodule
