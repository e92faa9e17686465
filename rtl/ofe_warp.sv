// Warp unit

module ofe_warp (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_en_i,
  input  logic         start_i,
  input  logic         first_zero_i,
  input  logic         read_macro_i,
  input  logic         write_macro_i,
  input  logic [15:0]  lambda_theta_i,
  output logic         done_o,
  output logic         req_valid_o,
  output logic [3:0]   req_tile_o,
  output logic [7:0]   req_addr_o,
  output logic         req_macro_o,
  input  logic         ul_valid_i,
  input  logic [255:0] ul_word_i,
  output logic         ld_valid_o,
  output logic         ld_macro_o,
  output logic [3:0]   ld_tile_o,
  output logic [7:0]   ld_addr_o,
  output logic [255:0] ld_word_o,
  output logic [3:0]   rd1_en_o,
  output logic [35:0]  rd1_addr_o,
  input  logic [255:0] rd1_data_i,
  output logic         rd0_en_o,
  output logic [1:0]   rd0_bank_o,
  output logic [7:0]   rd0_addr_o,
  input  logic [63:0]  rd0_data_i
);

  localparam logic [11:0] LAST_WORD = 12'd3071;

  logic        running;
  logic        zero_pass;
  logic        start_taken;
  logic        last_load;
  logic        clk_data;

  logic        issuing;
  logic        issue_tick;
  logic        tick_next;
  logic [11:0] request_index;

  logic        receiving;
  logic        word_valid;
  logic        odd_pending;
  logic [11:0] word_index;
  logic        zero_fill;
  logic [73:0] odd_in;
  logic [73:0] odd_state;
  logic        clk_odd_state;

  logic        pixel_valid;
  logic [73:0] pixel_state;

  logic [8:1][74:0] state_delay;

  logic        patch_valid;
  logic [7:0]  patch_a;
  logic [8:0]  patch_diff_top;
  logic [8:0]  patch_diff_left;
  logic [9:0]  patch_diff_cross;
  logic [7:0]  patch_first;

  logic         result_valid;
  logic [10:0]  result_gx;
  logic [10:0]  result_gy;
  logic [15:0]  result_rho0;
  logic [15:0]  result_thr;
  logic [127:0] pixel_result;
  logic         even_write;
  logic         odd_write;
  logic         clk_word_even;
  logic         clk_word_odd;
  logic [127:0] word_even_inverted;
  logic [127:0] word_odd_inverted;
  logic [11:0]  load_index;

  // Take a start only between passes
  assign start_taken = start_i & ~running;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      running <= 1'b0;
      zero_pass <= 1'b0;
      req_macro_o <= 1'b0;
      ld_macro_o <= 1'b0;
    end else if (start_taken) begin
      running <= 1'b1;
      zero_pass <= first_zero_i;
      req_macro_o <= read_macro_i;
      ld_macro_o <= write_macro_i;
    end else if (last_load) begin
      running <= 1'b0;
    end
  end

  // Gate the pipeline clock between passes
  ofe_clk_gate u_data_gate (
    .clk_i     (clk_core),
    .enable_i  (running),
    .reset_i   (~rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (clk_data)
  );

  // Issue one word every other cycle
  assign tick_next = issuing & ~issue_tick;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_tick <= 1'b0;
      req_valid_o <= 1'b0;
    end else if (start_taken) begin
      issuing <= 1'b1;
      issue_tick <= 1'b1;
      req_valid_o <= ~first_zero_i;
    end else begin
      if (issue_tick && request_index == LAST_WORD)
        issuing <= 1'b0;
      issue_tick <= tick_next;
      req_valid_o <= tick_next & ~zero_pass;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_taken)
      request_index <= '0;
    else if (issue_tick)
      request_index <= request_index + 12'd1;
  end

  assign req_tile_o = request_index[11:8];
  assign req_addr_o = request_index[7:0];

  // Take returned words, or make zero words in a first pass
  assign word_valid = receiving & (zero_pass ? issue_tick : ul_valid_i);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      if (start_taken)
        receiving <= 1'b1;
      else if (word_valid && word_index == LAST_WORD)
        receiving <= 1'b0;
      odd_pending <= word_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_taken)
      word_index <= '0;
    else if (odd_pending)
      word_index <= word_index + 12'd1;
  end

  // Keep flow and duals of both pixels, dropping the old data terms
  // Every start clears the odd-pixel register. A first pass then takes both
  // of its pixels from this register, which stays zero.
  assign zero_fill = zero_pass | start_taken;
  assign odd_in = zero_fill ? '0 : ul_word_i[201:128];

  ofe_clk_gate u_odd_gate (
    .clk_i     (clk_core),
    .enable_i  (word_valid | start_taken),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (clk_odd_state)
  );

  always_ff @(posedge clk_odd_state) begin
    odd_state <= odd_in;
  end

  // A returned word leaves a cycle free for its odd pixel. Judged only out of reset; a testbench that starts
  // from random registers holds assertions off until its reset has reached the unit.
  a_word_rate: assert property (@(posedge clk_core) disable iff (!rst_n) !(word_valid && odd_pending));

  // Present the even pixel, then the odd one
  assign pixel_valid = word_valid | odd_pending;
  assign pixel_state = (odd_pending | zero_pass) ? odd_state : ul_word_i[73:0];

  // Carry flow and duals alongside the arithmetic
  ofe_warp_delay #(
    .WIDTH          (75),
    .DEPTH          (8),
    .FIRST_INVERTED (1'b1)
  ) u_state_delay (
    .clk_i   (clk_data),
    .data_i  ({odd_pending, pixel_state}),
    .stage_o (state_delay)
  );

  // Fetch the patch and the first-frame pixel
  ofe_warp_fetch u_fetch (
    .clk_core     (clk_core),
    .clk_data     (clk_data),
    .rst_n        (rst_n),
    .test_en_i    (test_en_i),
    .valid_i      (pixel_valid),
    .x_i          ({word_index[11:8], word_index[1:0], odd_pending}),
    .y_i          (word_index[7:2]),
    .u1_i         (pixel_state[14:0]),
    .u2_i         (pixel_state[29:15]),
    .rd1_en_o     (rd1_en_o),
    .rd1_addr_o   (rd1_addr_o),
    .rd1_data_i   (rd1_data_i),
    .rd0_en_o     (rd0_en_o),
    .rd0_bank_o   (rd0_bank_o),
    .rd0_addr_o   (rd0_addr_o),
    .rd0_data_i   (rd0_data_i),
    .valid_o      (patch_valid),
    .a_o          (patch_a),
    .diff_top_o   (patch_diff_top),
    .diff_left_o  (patch_diff_left),
    .diff_cross_o (patch_diff_cross),
    .first_o      (patch_first)
  );

  // Sample, gradients and data term
  ofe_warp_interp u_interp (
    .clk_data       (clk_data),
    .rst_n          (rst_n),
    .lambda_theta_i (lambda_theta_i),
    .valid_i        (patch_valid),
    .a_i            (patch_a),
    .diff_top_i     (patch_diff_top),
    .diff_left_i    (patch_diff_left),
    .diff_cross_i   (patch_diff_cross),
    .first_i        (patch_first),
    .fx_i           (state_delay[4][9:0]),
    .fy_i           (state_delay[4][24:15]),
    .fy_p5_i        (state_delay[5][24:15]),
    .u1_p6_i        (state_delay[6][14:0]),
    .u2_p6_i        (state_delay[6][29:15]),
    .valid_o        (result_valid),
    .gx_o           (result_gx),
    .gy_o           (result_gy),
    .rho0_o         (result_rho0),
    .thr_o          (result_thr)
  );

  // Assemble the new state word
  assign pixel_result = {result_thr, result_rho0, result_gy, result_gx, state_delay[8][73:0]};
  assign even_write = result_valid & ~state_delay[8][74];
  assign odd_write = result_valid & state_delay[8][74];

  ofe_clk_gate u_even_word_gate (
    .clk_i     (clk_core),
    .enable_i  (even_write),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (clk_word_even)
  );

  ofe_clk_gate u_odd_word_gate (
    .clk_i     (clk_core),
    .enable_i  (odd_write),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (clk_word_odd)
  );

  // Hold the word inverted, so the flops' inverted outputs drive the port
  // directly.
  always_ff @(posedge clk_word_even) begin
    word_even_inverted <= ~pixel_result;
  end

  always_ff @(posedge clk_word_odd) begin
    word_odd_inverted <= ~pixel_result;
  end

  assign ld_word_o = ~{word_odd_inverted, word_even_inverted};

  // Send the word and count the pass out
  assign last_load = ld_valid_o && load_index == LAST_WORD;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ld_valid_o <= 1'b0;
      done_o <= 1'b0;
    end else begin
      ld_valid_o <= odd_write;
      done_o <= last_load;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_taken)
      load_index <= '0;
    else if (ld_valid_o)
      load_index <= load_index + 12'd1;
  end

  assign ld_tile_o = load_index[11:8];
  assign ld_addr_o = load_index[7:0];

endmodule
