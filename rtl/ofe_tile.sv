// Flow tile

module ofe_tile
  import ofe_tile_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                       clk_core,
  input  logic [3:0]                 tile_id,
  input  logic                       rst_w_n,
  output logic                       rst_e_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [CMD_WIDTH-1:0]       cmd_w_i,
  output logic [CMD_WIDTH-1:0]       cmd_e_o,
  input  logic [LD_WIDTH-1:0]        ld_w_i,
  output logic [LD_WIDTH-1:0]        ld_e_o,
  input  logic [UL_WIDTH-1:0]        ul_e_i,
  output logic [UL_WIDTH-1:0]        ul_w_o,
  input  logic [HALO_DUAL_WIDTH-1:0] halo_w_i,
  output logic [HALO_DUAL_WIDTH-1:0] halo_e_o,
  input  logic [HALO_FLOW_WIDTH-1:0] halo_e_i,
  output logic [HALO_FLOW_WIDTH-1:0] halo_w_o,
  input  logic [7:0]                 scan_w_i,
  output logic [7:0]                 scan_e_o,
  input  logic [7:0]                 scan_e_i,
  output logic [7:0]                 scan_w_o,
  output logic [7:0]                 mem0_addr,
  output logic                       mem0_ce,
  output logic                       mem0_we,
  output logic [7:0]                 mem1_addr,
  output logic                       mem1_ce,
  output logic                       mem1_we,
  output logic [255:0]               mem_wd,
  input  logic [255:0]               mem0_rd,
  input  logic [255:0]               mem1_rd
);

  logic                       rst_q;
  logic                       rst_east_q;
  logic [3:0]                 tile_q;
  logic                       first_tile;
  logic                       last_tile;
  logic                       test_en;

  logic [15:0]                tau_theta;
  logic [15:0]                theta;
  logic [15:0]                lambda_theta;
  logic                       slot;
  logic                       read;
  logic                       read_macro;
  logic [7:0]                 read_address;
  logic                       unload;
  logic                       unload_macro;
  logic [7:0]                 unload_address;
  logic                       write;
  logic                       write_macro;
  logic [7:0]                 write_address;
  logic [255:0]               write_word;

  logic                       word_slot;
  logic                       word_valid;
  logic [255:0]               word;

  logic                       send_flow;
  logic                       capture_flow;
  logic                       row_parity;
  logic [HALO_FLOW_WIDTH-1:0] east_flow;
  logic                       send_duals;
  logic [HALO_DUAL_WIDTH-1:0] west_duals;

  logic                       feed_valid;
  logic [255:0]               feed_state;
  logic [59:0]                feed_east;
  logic [59:0]                feed_south;
  logic [1:0]                 feed_last_col;
  logic                       feed_last_row;

  logic [1:0]                 front_valid;
  logic [255:0]               front_state;
  logic [87:0]                front_duals;
  logic [67:0]                front_relaxed;
  logic                       back_valid;
  logic [67:0]                back_relaxed;
  logic [87:0]                back_duals;
  logic [43:0]                back_west;
  logic [43:0]                back_north;
  logic [1:0]                 flow_valid;
  logic [59:0]                flow;

  // Accept two lanes only
  if (LANES != 2) begin : g_lanes_check
    $error("ofe_tile supports LANES = 2 only");
  end

  // Register the reset twice. The copy for rst_e_n drives the port alone, to
  // keep the tile's reset tree off the link.
  always_ff @(posedge clk_core) begin
    rst_q <= rst_w_n;
    rst_east_q <= rst_w_n;
  end

  assign rst_e_n = rst_east_q;

  // Register the tile index. Its port is timed like a link input.
  always_ff @(posedge clk_core) begin
    tile_q <= tile_id;
    first_tile <= tile_id == 4'd0;
    last_tile <= tile_id == 4'd11;
  end

  assign test_en = scan_en || test_mode;

  // Tie off the scan outputs
  assign scan_e_o = 8'd0;
  assign scan_w_o = 8'd0;

  ofe_tile_seq u_seq (
    .clk_core         (clk_core),
    .rst_n            (rst_q),
    .tile_id          (tile_q),
    .cmd_w_i          (cmd_w_i),
    .cmd_e_o          (cmd_e_o),
    .tau_theta_o      (tau_theta),
    .theta_o          (theta),
    .lambda_theta_o   (lambda_theta),
    .slot_o           (slot),
    .read_o           (read),
    .read_macro_o     (read_macro),
    .read_address_o   (read_address),
    .unload_o         (unload),
    .unload_macro_o   (unload_macro),
    .unload_address_o (unload_address),
    .write_i          (write),
    .write_macro_o    (write_macro),
    .write_address_o  (write_address)
  );

  ofe_tile_chain u_chain (
    .clk_core         (clk_core),
    .rst_n            (rst_q),
    .test_en_i        (test_en),
    .tile_id          (tile_q),
    .ld_w_i           (ld_w_i),
    .ld_e_o           (ld_e_o),
    .ul_e_i           (ul_e_i),
    .ul_w_o           (ul_w_o),
    .slot_i           (slot),
    .read_i           (read),
    .read_macro_i     (read_macro),
    .read_address_i   (read_address),
    .unload_i         (unload),
    .unload_macro_i   (unload_macro),
    .unload_address_i (unload_address),
    .write_i          (write),
    .write_macro_i    (write_macro),
    .write_address_i  (write_address),
    .write_word_i     (write_word),
    .mem0_addr        (mem0_addr),
    .mem0_ce          (mem0_ce),
    .mem0_we          (mem0_we),
    .mem1_addr        (mem1_addr),
    .mem1_ce          (mem1_ce),
    .mem1_we          (mem1_we),
    .mem_wd           (mem_wd),
    .mem0_rd          (mem0_rd),
    .mem1_rd          (mem1_rd),
    .word_slot_o      (word_slot),
    .word_valid_o     (word_valid),
    .word_o           (word)
  );

  ofe_tile_feed u_feed (
    .clk_core           (clk_core),
    .rst_n              (rst_q),
    .test_en_i          (test_en),
    .last_tile_i        (last_tile),
    .word_slot_i        (word_slot),
    .word_valid_i       (word_valid),
    .word_i             (word),
    .east_flow_i        (east_flow),
    .send_flow_o        (send_flow),
    .capture_flow_o     (capture_flow),
    .row_parity_o       (row_parity),
    .front_valid_o      (feed_valid),
    .front_state_o      (feed_state),
    .front_flow_east_o  (feed_east),
    .front_flow_south_o (feed_south),
    .front_last_col_o   (feed_last_col),
    .front_last_row_o   (feed_last_row)
  );

  ofe_halo u_halo (
    .clk_core       (clk_core),
    .first_tile_i   (first_tile),
    .send_duals_i   (send_duals),
    .duals_i        ({front_duals[76:66], front_duals[54:44]}),
    .halo_e_o       (halo_e_o),
    .halo_w_i       (halo_w_i),
    .west_duals_o   (west_duals),
    .send_flow_i    (send_flow),
    .flow_i         (word[29:0]),
    .halo_w_o       (halo_w_o),
    .halo_e_i       (halo_e_i),
    .capture_flow_i (capture_flow),
    .row_parity_i   (row_parity),
    .east_flow_o    (east_flow)
  );

  // Place the even pixel in lane 0
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    ofe_lane u_lane (
      .clk_core           (clk_core),
      .rst_n              (rst_q),
      .test_en_i          (test_en),
      .front_valid_i      (feed_valid),
      .front_state_i      (feed_state[128*lane +: 128]),
      .front_flow_east_i  (feed_east[30*lane +: 30]),
      .front_flow_south_i (feed_south[30*lane +: 30]),
      .front_last_col_i   (feed_last_col[lane]),
      .front_last_row_i   (feed_last_row),
      .tau_theta_i        (tau_theta),
      .lambda_theta_i     (lambda_theta),
      .front_valid_o      (front_valid[lane]),
      .front_state_o      (front_state[128*lane +: 128]),
      .front_duals_o      (front_duals[44*lane +: 44]),
      .front_relaxed_o    (front_relaxed[34*lane +: 34]),
      .back_valid_i       (back_valid),
      .back_relaxed_i     (back_relaxed[34*lane +: 34]),
      .back_duals_i       (back_duals[44*lane +: 44]),
      .back_west_i        (back_west[22*lane +: 22]),
      .back_north_i       (back_north[22*lane +: 22]),
      .theta_i            (theta),
      .back_valid_o       (flow_valid[lane]),
      .back_flow_o        (flow[30*lane +: 30])
    );
  end

  ofe_tile_back u_back (
    .clk_core        (clk_core),
    .rst_n           (rst_q),
    .test_en_i       (test_en),
    .front_valid_i   (front_valid[0]),
    .front_keep_i    ({front_state[255:202], front_state[127:74]}),
    .front_duals_i   (front_duals),
    .front_relaxed_i (front_relaxed),
    .west_duals_i    (west_duals),
    .send_duals_o    (send_duals),
    .back_valid_o    (back_valid),
    .back_relaxed_o  (back_relaxed),
    .back_duals_o    (back_duals),
    .back_west_o     (back_west),
    .back_north_o    (back_north),
    .flow_valid_i    (flow_valid[0]),
    .flow_i          (flow),
    .write_o         (write),
    .write_word_o    (write_word)
  );

endmodule
