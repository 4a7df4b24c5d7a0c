// Isolation clamp that holds switched-domain signals low while iso_n is low.
module rip_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] signal_in,
  input  logic             iso_n,
  output logic [WIDTH-1:0] signal_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .X (signal_out[i]),
      .A (signal_in[i]),
      .B (iso_n)
    );
  end

endmodule
