// Two always-on pipeline stages of the neighbor bus.
module rip_bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] stage_data;
  logic         stage_valid;

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

  // DATA BITS
  always_ff @(posedge clk) begin
    stage_data <= in_data;
    out_data <= stage_data;
  end

endmodule
