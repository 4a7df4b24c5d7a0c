// Bitmap stream output register with a skid register behind it.
module rip_expander_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,                        // from a register
  input  logic [127:0] in_pixels,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_frame_end,
  output logic [127:0] pix_tdata,
  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic         pix_tlast,
  output logic         pix_tuser,
  output logic         frame_done,                      // last beat of a frame accepted
  output logic         busy
);

  logic         skid_valid;
  logic [127:0] skid_pixels;
  logic         skid_first;
  logic         skid_last;
  logic         skid_frame_end;
  logic         out_frame_end;
  logic         take;
  logic         accept;

  assign take = !pix_tvalid || pix_tready;
  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;
  assign frame_done = pix_tvalid && pix_tready && out_frame_end;
  assign busy = pix_tvalid || skid_valid;

  // OUTPUT REGISTER
  // Valid, frame end, first, last and pixels, as the register holds them, as it loads them and
  // as it takes them while pix_tready is low. pix_tready is the last select, so that after its
  // buffer tree it passes a single multiplexer.
  logic [131:0] current;
  logic [131:0] loaded;
  logic [131:0] stalled;

  assign current = {pix_tvalid, out_frame_end, pix_tuser, pix_tlast, pix_tdata};

  always_comb begin
    if (skid_valid) begin
      loaded = {1'b1, skid_frame_end, skid_first, skid_last, skid_pixels};
    end else if (accept) begin
      loaded = {1'b1, in_frame_end, in_first, in_last, in_pixels};
    end else begin
      loaded = {1'b0, current[130:0]};
    end
  end

  assign stalled = pix_tvalid ? current : loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {pix_tvalid, out_frame_end, pix_tuser, pix_tlast, pix_tdata} <= '0;
    end else begin
      {pix_tvalid, out_frame_end, pix_tuser, pix_tlast, pix_tdata} <= pix_tready ? loaded : stalled;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid loads whenever it is empty, and only a load under a stalled output marks it valid,
  // so that pix_tready does not reach the clock gate of its 131 flops.
  logic skid_clock;

  rip_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_pixels <= in_pixels;
    skid_first <= in_first;
    skid_last <= in_last;
    skid_frame_end <= in_frame_end;
  end

endmodule
