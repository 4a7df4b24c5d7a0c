// One edge of a record on one line, as a clamped pixel boundary, in four stages.
module rip_lane_edge_path (
  input  logic        clk,
  input  logic        enable,
  input  logic [20:0] x,                            // unsigned 13.8 at first_line
  input  logic [21:0] slope,
  input  logic [35:0] base,
  input  logic [3:0]  shift,
  input  logic [4:0]  offset,                       // line offset within the band
  output logic [13:0] pixel                         // (edge + 127) >>> 8, clamped to 0..8192
);

  localparam logic signed [29:0] LINE_END = 30'sd8192;

  logic signed [27:0] product_1;
  logic signed [35:0] base_1;
  logic        [21:0] x_round_1;
  logic        [3:0]  shift_1;

  logic signed [36:0] sum_2;
  logic        [21:0] x_round_2;
  logic        [3:0]  shift_2;

  logic signed [36:0] shifted;
  logic signed [37:0] position_3;
  logic signed [29:0] position_pixel;

  // SLOPE TIMES OFFSET
  always_ff @(posedge clk) begin
    if (enable) begin
      product_1 <= $signed(slope) * $signed({1'b0, offset});
      base_1 <= $signed(base);
      x_round_1 <= {1'b0, x} + 22'd127;
      shift_1 <= shift;
    end
  end

  // BASE PLUS PRODUCT
  always_ff @(posedge clk) begin
    if (enable) begin
      sum_2 <= 37'(base_1) + 37'(product_1);
      x_round_2 <= x_round_1;
      shift_2 <= shift_1;
    end
  end

  // SHIFT AND ADD X
  assign shifted = sum_2 >>> shift_2;

  always_ff @(posedge clk) begin
    if (enable) begin
      position_3 <= $signed({16'd0, x_round_2}) + 38'(shifted);
    end
  end

  // CLAMP TO THE LINE
  assign position_pixel = 30'(position_3 >>> 8);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (position_pixel < 30'sd0) begin
        pixel <= 14'd0;
      end else if (position_pixel > LINE_END) begin
        pixel <= 14'd8192;
      end else begin
        pixel <= position_pixel[13:0];
      end
    end
  end

endmodule
