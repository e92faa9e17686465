// Top-level resets

module ofe_reset_ctrl (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic core_sync_n,
  output logic core_rst_n,
  output logic cfg_sync_n,
  output logic cfg_rst_n,
  output logic both_rst_n,
  output logic tile_rst_n
);

  logic cfg_in_core_n;
  logic both_in_reset;

  // Synchronise each reset into its own clock; the handshake outputs are
  // gated by the synchroniser's register, the logic by the test bypass
  ofe_reset_sync u_core (
    .clk_i       (clk_core),
    .rst_ni      (rst_core_n),
    .test_mode_i (test_mode),
    .sync_no     (core_sync_n),
    .rst_no      (core_rst_n)
  );

  ofe_reset_sync u_cfg (
    .clk_i       (clk_cfg),
    .rst_ni      (rst_cfg_n),
    .test_mode_i (test_mode),
    .sync_no     (cfg_sync_n),
    .rst_no      (cfg_rst_n)
  );

  // Bring the configuration reset into clk_core as well, for the logic that
  // must survive a reset of either domain alone
  ofe_reset_sync u_cfg_core (
    .clk_i       (clk_core),
    .rst_ni      (rst_cfg_n),
    .test_mode_i (test_mode),
    .sync_no     (),
    .rst_no      (cfg_in_core_n)
  );

  // Register both resets together
  always_ff @(posedge clk_core) begin
    both_in_reset <= !core_rst_n && !cfg_in_core_n;
  end

  assign both_rst_n = !both_in_reset;

  // Register the core reset into the tile row
  always_ff @(posedge clk_core) begin
    tile_rst_n <= core_rst_n;
  end

endmodule
