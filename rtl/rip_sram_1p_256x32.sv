// Single-port 256x32 SRAM with its read data captured at the macro.
module rip_sram_1p_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,                     // 1 writes the bit
  output logic [31:0] rdata                      // valid two cycles after the address
);

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (enable),
    .A_WEN        (enable & write),
    .A_REN        (enable & ~write),
    .A_ADDR       (addr),
    .A_DIN        (wdata),
    .A_DLY        (1'b1),
    .A_DOUT       (macro_dout),
    .A_BM         (wmask),
    .A_BIST_CLK   (1'b0),
    .A_BIST_EN    (1'b0),
    .A_BIST_MEN   (1'b0),
    .A_BIST_WEN   (1'b0),
    .A_BIST_REN   (1'b0),
    .A_BIST_ADDR  (8'd0),
    .A_BIST_DIN   ('0),
    .A_BIST_BM    ('0)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
