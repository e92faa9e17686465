// Reset synchroniser with test bypass

module ofe_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic sync_no,
  output logic rst_no
);

  ofe_sync u_sync (
    .clk_i (clk_i),
    .d_i   (rst_ni),
    .q_o   (sync_no)
  );

  // Take the raw input in scan test, so that shift controls the reset
  assign rst_no = test_mode_i ? rst_ni : sync_no;

endmodule
