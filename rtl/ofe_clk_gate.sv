// Clock gate wrapper

module ofe_clk_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic reset_i,
  input  logic test_en_i,
  output logic gclk_o
);

  // Open the gate during a synchronous reset, so that gated registers reset
  logic enable_or_reset;

  assign enable_or_reset = enable_i | reset_i;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk_i),
    .ENA  (enable_or_reset),
    .SE   (test_en_i),
    .GCLK (gclk_o)
  );

endmodule
