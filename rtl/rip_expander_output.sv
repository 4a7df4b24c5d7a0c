// Bitmap stream output register with a skid register behind it.
module rip_expander_output (
  input  logic         clk,
  input  logic         rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tdata <= '0;
      pix_tlast <= 1'b0;
      pix_tuser <= 1'b0;
      out_frame_end <= 1'b0;
    end else if (take) begin
      pix_tvalid <= skid_valid || accept;
      if (skid_valid) begin
        pix_tdata <= skid_pixels;
        pix_tlast <= skid_last;
        pix_tuser <= skid_first;
        out_frame_end <= skid_frame_end;
      end else if (accept) begin
        pix_tdata <= in_pixels;
        pix_tlast <= in_last;
        pix_tuser <= in_first;
        out_frame_end <= in_frame_end;
      end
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
  // so that pix_tready does not reach the enables of its 131 flops.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_pixels <= in_pixels;
      skid_first <= in_first;
      skid_last <= in_last;
      skid_frame_end <= in_frame_end;
    end
  end

endmodule
