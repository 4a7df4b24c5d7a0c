// Two-register reset synchronizer with a test-mode bypass.
module rip_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,                          // request, sampled on both edges
  input  logic test_reset_n,                        // reset port taken straight through in test mode
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // The request goes to the first D input, not to a clear pin, so assertion
  // and release both happen at clock edges and are timed as recovery and removal.
  always_ff @(posedge clk) begin
    stage_first <= reset_in_n;
    stage_second <= stage_first;
  end

  // TEST BYPASS
  sg13g2_mux2_1 u_bypass (
    .A0 (stage_second),
    .A1 (test_reset_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
