// Two-port 256x32 SRAM with the read data of each port captured at the macro.
module rip_sram_2p_256x32 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,                      // valid two cycles after the address
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (a_enable),
    .A_WEN        (a_enable & a_write),
    .A_REN        (a_enable & ~a_write),
    .A_ADDR       (a_addr),
    .A_DIN        (a_wdata),
    .A_DLY        (1'b1),
    .A_DOUT       (a_dout),
    .A_BM         ({32{1'b1}}),
    .A_BIST_CLK   (1'b0),
    .A_BIST_EN    (1'b0),
    .A_BIST_MEN   (1'b0),
    .A_BIST_WEN   (1'b0),
    .A_BIST_REN   (1'b0),
    .A_BIST_ADDR  (8'd0),
    .A_BIST_DIN   (32'd0),
    .A_BIST_BM    (32'd0),
    .B_CLK        (clk),
    .B_MEN        (b_enable),
    .B_WEN        (b_enable & b_write),
    .B_REN        (b_enable & ~b_write),
    .B_ADDR       (b_addr),
    .B_DIN        (b_wdata),
    .B_DLY        (1'b1),
    .B_DOUT       (b_dout),
    .B_BM         ({32{1'b1}}),
    .B_BIST_CLK   (1'b0),
    .B_BIST_EN    (1'b0),
    .B_BIST_MEN   (1'b0),
    .B_BIST_WEN   (1'b0),
    .B_BIST_REN   (1'b0),
    .B_BIST_ADDR  (8'd0),
    .B_BIST_DIN   (32'd0),
    .B_BIST_BM    (32'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule
