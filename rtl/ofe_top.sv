// Crowfoot-OFE top level

module ofe_top
  import ofe_tile_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         isp_valid,
  input  logic [127:0] isp_data,
  input  logic         isp_last,
  output logic         isp_ready,

  output logic         npu_valid,
  output logic [127:0] npu_data,
  output logic         npu_last,
  input  logic         npu_ready,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_cfg_in,
  output logic         scan_cfg_out
);

  localparam int TILES = 12;

  logic         core_sync_n;
  logic         core_rst_n;
  logic         cfg_sync_n;
  logic         cfg_rst_n;
  logic         both_rst_n;
  logic         tile_rst_n;
  logic         test_en;

  logic         start_req;
  logic         start_ack;
  logic         core_busy;
  logic         init_flow;
  logic [3:0]   warps;
  logic [7:0]   iterations;
  logic [15:0]  tau_theta;
  logic [15:0]  theta;
  logic [15:0]  lambda_theta;
  logic [4:0]   event_pulse;
  logic [4:0]   event_level;

  logic         job_done;
  logic         load_start;
  logic         load_init_flow;
  logic         load_done;
  logic         isp_short;
  logic         isp_long;
  logic         isp_drop;
  logic         fb_we;
  logic         fb_frame;
  logic         fb_parity;
  logic [8:0]   fb_addr;
  logic [127:0] fb_data;
  logic         flow_valid;
  logic [3:0]   flow_tile;
  logic [7:0]   flow_addr;
  logic [255:0] flow_word;

  logic         warp_start;
  logic         warp_first_zero;
  logic         warp_read_macro;
  logic         warp_write_macro;
  logic [15:0]  warp_lambda_theta;
  logic         warp_done;
  logic         warp_req_valid;
  logic [3:0]   warp_req_tile;
  logic [7:0]   warp_req_addr;
  logic         warp_req_macro;
  logic         warp_ld_valid;
  logic         warp_ld_macro;
  logic [3:0]   warp_ld_tile;
  logic [7:0]   warp_ld_addr;
  logic [255:0] warp_ld_word;
  logic [3:0]   rd1_en;
  logic [35:0]  rd1_addr;
  logic [255:0] rd1_data;
  logic         rd0_en;
  logic [1:0]   rd0_bank;
  logic [7:0]   rd0_addr;
  logic [63:0]  rd0_data;

  logic         out_start;
  logic         out_macro;
  logic         out_done;
  logic         npu_cut;
  logic         out_req_valid;
  logic [3:0]   out_req_tile;
  logic [7:0]   out_req_addr;
  logic         out_req_macro;

  logic         ul_valid_q;
  logic [255:0] ul_word_q;
  logic         ul_clock;

  logic [CMD_WIDTH-1:0]       cmd_chain [TILES+1];
  logic [LD_WIDTH-1:0]        ld_chain [TILES+1];
  logic [UL_WIDTH-1:0]        ul_chain [TILES+1];
  logic                       rst_chain [TILES+1];
  logic [HALO_DUAL_WIDTH-1:0] halo_east [TILES+1];
  logic [HALO_FLOW_WIDTH-1:0] halo_west [TILES+1];
  logic [7:0]                 scan_east [TILES+1];
  logic [7:0]                 scan_west [TILES+1];

  assign test_en = scan_en || test_mode;

  // Resets
  ofe_reset_ctrl u_reset (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .cfg_sync_n  (cfg_sync_n),
    .cfg_rst_n   (cfg_rst_n),
    .both_rst_n  (both_rst_n),
    .tile_rst_n  (tile_rst_n)
  );

  // Registers on clk_cfg
  ofe_axil_regs u_regs (
    .clk_cfg        (clk_cfg),
    .sync_n         (cfg_sync_n),
    .rst_n          (cfg_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .irq            (irq),
    .start_req_o    (start_req),
    .start_ack_i    (start_ack),
    .core_busy_i    (core_busy),
    .core_reset_i   (!core_sync_n),
    .done_i         (event_level[0]),
    .isp_short_i    (event_level[1]),
    .isp_long_i     (event_level[2]),
    .isp_drop_i     (event_level[3]),
    .npu_cut_i      (event_level[4]),
    .init_flow_o    (init_flow),
    .warps_o        (warps),
    .iterations_o   (iterations),
    .tau_theta_o    (tau_theta),
    .theta_o        (theta),
    .lambda_theta_o (lambda_theta)
  );

  // Core events, held through a core reset alone
  assign event_pulse = {npu_cut, isp_drop, isp_long, isp_short, job_done};

  ofe_event_hold #(
    .WIDTH (5)
  ) u_events (
    .clk_core (clk_core),
    .rst_n    (both_rst_n),
    .pulse_i  (event_pulse),
    .level_o  (event_level)
  );

  // Job sequencer and chain injection
  ofe_seq u_seq (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_en_i           (test_en),
    .start_req_i         (start_req),
    .start_ack_o         (start_ack),
    .busy_o              (core_busy),
    .done_o              (job_done),
    .init_flow_i         (init_flow),
    .warps_i             (warps),
    .iterations_i        (iterations),
    .tau_theta_i         (tau_theta),
    .theta_i             (theta),
    .lambda_theta_i      (lambda_theta),
    .load_start_o        (load_start),
    .load_init_flow_o    (load_init_flow),
    .load_done_i         (load_done),
    .flow_valid_i        (flow_valid),
    .flow_tile_i         (flow_tile),
    .flow_addr_i         (flow_addr),
    .flow_word_i         (flow_word),
    .warp_start_o        (warp_start),
    .warp_first_zero_o   (warp_first_zero),
    .warp_read_macro_o   (warp_read_macro),
    .warp_write_macro_o  (warp_write_macro),
    .warp_lambda_theta_o (warp_lambda_theta),
    .warp_done_i         (warp_done),
    .warp_req_valid_i    (warp_req_valid),
    .warp_req_tile_i     (warp_req_tile),
    .warp_req_addr_i     (warp_req_addr),
    .warp_req_macro_i    (warp_req_macro),
    .warp_ld_valid_i     (warp_ld_valid),
    .warp_ld_macro_i     (warp_ld_macro),
    .warp_ld_tile_i      (warp_ld_tile),
    .warp_ld_addr_i      (warp_ld_addr),
    .warp_ld_word_i      (warp_ld_word),
    .out_start_o         (out_start),
    .out_macro_o         (out_macro),
    .out_done_i          (out_done),
    .out_req_valid_i     (out_req_valid),
    .out_req_tile_i      (out_req_tile),
    .out_req_addr_i      (out_req_addr),
    .out_req_macro_i     (out_req_macro),
    .cmd_o               (cmd_chain[0]),
    .ld_o                (ld_chain[0])
  );

  // ISP intake and frame buffers
  ofe_isp_rx u_isp_rx (
    .clk_core     (clk_core),
    .sync_n       (core_sync_n),
    .rst_n        (core_rst_n),
    .both_rst_n   (both_rst_n),
    .test_en_i    (test_en),
    .isp_valid    (isp_valid),
    .isp_data     (isp_data),
    .isp_last     (isp_last),
    .isp_ready    (isp_ready),
    .load_start_i (load_start),
    .init_flow_i  (load_init_flow),
    .load_done_o  (load_done),
    .fb_we_o      (fb_we),
    .fb_frame_o   (fb_frame),
    .fb_parity_o  (fb_parity),
    .fb_addr_o    (fb_addr),
    .fb_data_o    (fb_data),
    .ld_valid_o   (flow_valid),
    .ld_tile_o    (flow_tile),
    .ld_addr_o    (flow_addr),
    .ld_word_o    (flow_word),
    .short_o      (isp_short),
    .long_o       (isp_long),
    .drop_o       (isp_drop)
  );

  ofe_frame_buf u_frame_buf (
    .clk_core   (clk_core),
    .test_en_i  (test_en),
    .we_i       (fb_we),
    .frame_i    (fb_frame),
    .parity_i   (fb_parity),
    .addr_i     (fb_addr),
    .data_i     (fb_data),
    .rd1_en_i   (rd1_en),
    .rd1_addr_i (rd1_addr),
    .rd1_data_o (rd1_data),
    .rd0_en_i   (rd0_en),
    .rd0_bank_i (rd0_bank),
    .rd0_addr_i (rd0_addr),
    .rd0_data_o (rd0_data)
  );

  // Warp unit
  ofe_warp u_warp (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_en_i      (test_en),
    .start_i        (warp_start),
    .first_zero_i   (warp_first_zero),
    .read_macro_i   (warp_read_macro),
    .write_macro_i  (warp_write_macro),
    .lambda_theta_i (warp_lambda_theta),
    .done_o         (warp_done),
    .req_valid_o    (warp_req_valid),
    .req_tile_o     (warp_req_tile),
    .req_addr_o     (warp_req_addr),
    .req_macro_o    (warp_req_macro),
    .ul_valid_i     (ul_valid_q),
    .ul_word_i      (ul_word_q),
    .ld_valid_o     (warp_ld_valid),
    .ld_macro_o     (warp_ld_macro),
    .ld_tile_o      (warp_ld_tile),
    .ld_addr_o      (warp_ld_addr),
    .ld_word_o      (warp_ld_word),
    .rd1_en_o       (rd1_en),
    .rd1_addr_o     (rd1_addr),
    .rd1_data_i     (rd1_data),
    .rd0_en_o       (rd0_en),
    .rd0_bank_o     (rd0_bank),
    .rd0_addr_o     (rd0_addr),
    .rd0_data_i     (rd0_data)
  );

  // NPU output
  ofe_npu_tx u_npu_tx (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .both_rst_n  (both_rst_n),
    .test_en_i   (test_en),
    .start_i     (out_start),
    .macro_i     (out_macro),
    .done_o      (out_done),
    .cut_o       (npu_cut),
    .req_valid_o (out_req_valid),
    .req_tile_o  (out_req_tile),
    .req_addr_o  (out_req_addr),
    .req_macro_o (out_req_macro),
    .ul_valid_i  (ul_valid_q),
    .ul_word_i   (ul_word_q),
    .npu_valid   (npu_valid),
    .npu_data    (npu_data),
    .npu_last    (npu_last),
    .npu_ready   (npu_ready)
  );

  // Register the unload chain out of tile 0
  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      ul_valid_q <= 1'b0;
    else
      ul_valid_q <= ul_chain[0][256];
  end

  ofe_clk_gate u_ul_gate (
    .clk_i     (clk_core),
    .enable_i  (ul_chain[0][256]),
    .reset_i   (1'b0),
    .test_en_i (test_en),
    .gclk_o    (ul_clock)
  );

  always_ff @(posedge ul_clock) begin
    ul_word_q <= ul_chain[0][255:0];
  end

  // Tile row; tile 0 and tile 11 apply the window borders
  assign rst_chain[0] = tile_rst_n;
  assign ul_chain[TILES] = '0;
  assign halo_east[0] = '0;
  assign halo_west[TILES] = '0;
  assign scan_east[0] = scan_in;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [7:0]   mem0_addr;
    logic         mem0_ce;
    logic         mem0_we;
    logic [7:0]   mem1_addr;
    logic         mem1_ce;
    logic         mem1_we;
    logic [255:0] mem_wd;
    logic [255:0] mem0_rd;
    logic [255:0] mem1_rd;

    ofe_tile u_tile (
      .clk_core  (clk_core),
      .tile_id   (4'(tile)),
      .rst_w_n   (rst_chain[tile]),
      .rst_e_n   (rst_chain[tile+1]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .cmd_w_i   (cmd_chain[tile]),
      .cmd_e_o   (cmd_chain[tile+1]),
      .ld_w_i    (ld_chain[tile]),
      .ld_e_o    (ld_chain[tile+1]),
      .ul_e_i    (ul_chain[tile+1]),
      .ul_w_o    (ul_chain[tile]),
      .halo_w_i  (halo_east[tile]),
      .halo_e_o  (halo_east[tile+1]),
      .halo_e_i  (halo_west[tile+1]),
      .halo_w_o  (halo_west[tile]),
      .scan_w_i  (scan_east[tile]),
      .scan_e_o  (scan_east[tile+1]),
      .scan_e_i  (scan_west[tile+1]),
      .scan_w_o  (scan_west[tile]),
      .mem0_addr (mem0_addr),
      .mem0_ce   (mem0_ce),
      .mem0_we   (mem0_we),
      .mem1_addr (mem1_addr),
      .mem1_ce   (mem1_ce),
      .mem1_we   (mem1_we),
      .mem_wd    (mem_wd),
      .mem0_rd   (mem0_rd),
      .mem1_rd   (mem1_rd)
    );

    ofe_sram_256x256 u_state0 (
      .clk_i  (clk_core),
      .ce_i   (mem0_ce),
      .we_i   (mem0_we),
      .addr_i (mem0_addr),
      .wd_i   (mem_wd),
      .rd_o   (mem0_rd)
    );

    ofe_sram_256x256 u_state1 (
      .clk_i  (clk_core),
      .ce_i   (mem1_ce),
      .we_i   (mem1_we),
      .addr_i (mem1_addr),
      .wd_i   (mem_wd),
      .rd_o   (mem1_rd)
    );
  end

  // Turn the scan segments at the east end; the top's own flops and the
  // scan outputs are stitched after placement
  assign scan_west[TILES] = scan_east[TILES];
  assign scan_out = '0;
  assign scan_cfg_out = 1'b0;

endmodule
