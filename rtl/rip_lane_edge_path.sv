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

  // The edge is computed as ((x + 127) << shift + base + slope * offset) >>> shift, which equals
  // x + 127 + ((base + slope * offset) >>> shift), so that a single carry chain is needed.

  localparam int WIDTH = 38;

  // Carry-save sum and carry of three words
  function automatic logic [WIDTH-1:0] save_sum(input logic [WIDTH-1:0] a, b, c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] save_carry(input logic [WIDTH-1:0] a, b, c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ROWS
  logic signed [WIDTH-1:0] slope_wide;
  logic        [WIDTH-1:0] product_rows [5];
  logic        [WIDTH-1:0] base_row;
  logic        [35:0]      x_row;
  logic        [21:0]      bias_row;

  assign slope_wide = WIDTH'($signed(slope));
  assign base_row = WIDTH'($signed(base));
  assign x_row = 36'(x) << shift;
  assign bias_row = 22'(127) << shift;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      product_rows[bit_index] = offset[bit_index] ? WIDTH'(slope_wide <<< bit_index) : '0;
    end
  end

  // CARRY-SAVE TREE
  // The rows that come through the shifter are registered as they are and join in the next stage.
  logic [WIDTH-1:0] level_1 [4];
  logic [WIDTH-1:0] level_2 [2];
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;
  logic [35:0]      x_row_1;
  logic [21:0]      bias_row_1;
  logic [3:0]       shift_1;

  assign level_1[0] = save_sum(product_rows[0], product_rows[1], product_rows[2]);
  assign level_1[1] = save_carry(product_rows[0], product_rows[1], product_rows[2]);
  assign level_1[2] = save_sum(product_rows[3], product_rows[4], base_row);
  assign level_1[3] = save_carry(product_rows[3], product_rows[4], base_row);

  assign level_2[0] = save_sum(level_1[0], level_1[1], level_1[2]);
  assign level_2[1] = save_carry(level_1[0], level_1[1], level_1[2]);

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_1 <= save_sum(level_2[0], level_2[1], level_1[3]);
      carry_1 <= save_carry(level_2[0], level_2[1], level_1[3]);
      x_row_1 <= x_row;
      bias_row_1 <= bias_row;
      shift_1 <= shift;
    end
  end

  // Late rows
  logic [WIDTH-1:0] level_3 [2];
  logic [WIDTH-1:0] operand_sum;
  logic [WIDTH-1:0] operand_carry;

  assign level_3[0] = save_sum(sum_1, carry_1, WIDTH'(x_row_1));
  assign level_3[1] = save_carry(sum_1, carry_1, WIDTH'(x_row_1));
  assign operand_sum = save_sum(level_3[0], level_3[1], WIDTH'(bias_row_1));
  assign operand_carry = save_carry(level_3[0], level_3[1], WIDTH'(bias_row_1));

  // CARRY CHAIN
  // A parallel prefix adder with every level kept, because synthesis otherwise turns the sum into
  // a ripple chain wherever its own estimate shows time, and that chain misses the clock once
  // wires are counted.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]                         generate_0;
  logic [LEVELS-1:0][WIDTH-1:0]             propagate;
  (* keep *) logic [LEVELS:1][WIDTH-1:0]    generates;
  logic signed [WIDTH-1:0]                  total_2;
  logic [3:0]                               shift_2;

  assign generate_0 = operand_sum & operand_carry;
  assign propagate[0] = operand_sum ^ operand_carry;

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
                                & ((propagate[level-1] << SPAN) | WIDTH'((1 << SPAN) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      total_2 <= propagate[0] ^ (generates[LEVELS] << 1);
      shift_2 <= shift_1;
    end
  end

  // SHIFT
  // The pixel is the sum shifted by the slope's fraction bits and the 8 bits of x's fraction.
  logic signed [31:0] position;
  logic               negative_3;
  logic               beyond_3;                     // above 8192 if not negative
  logic [13:0]        pixel_3;

  assign position = 32'(total_2 >>> ({1'b0, shift_2} + 5'd8));

  always_ff @(posedge clk) begin
    if (enable) begin
      negative_3 <= position[31];
      beyond_3 <= (position[30:14] != '0) || (position[13] && (|position[12:0]));
      pixel_3 <= position[13:0];
    end
  end

  // CLAMP TO THE LINE
  always_ff @(posedge clk) begin
    if (enable) begin
      if (negative_3) begin
        pixel <= 14'd0;
      end else if (beyond_3) begin
        pixel <= 14'd8192;
      end else begin
        pixel <= pixel_3;
      end
    end
  end

endmodule
