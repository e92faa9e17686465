// Pixel lane

module ofe_lane
  import ofe_lane_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_en_i,
  input  logic         front_valid_i,
  input  logic [127:0] front_state_i,
  input  logic [29:0]  front_flow_east_i,
  input  logic [29:0]  front_flow_south_i,
  input  logic         front_last_col_i,
  input  logic         front_last_row_i,
  input  logic [15:0]  tau_theta_i,
  input  logic [15:0]  lambda_theta_i,
  output logic         front_valid_o,
  output logic [127:0] front_state_o,
  output logic [43:0]  front_duals_o,
  output logic [33:0]  front_relaxed_o,
  input  logic         back_valid_i,
  input  logic [33:0]  back_relaxed_i,
  input  logic [43:0]  back_duals_i,
  input  logic [21:0]  back_west_i,
  input  logic [21:0]  back_north_i,
  input  logic [15:0]  theta_i,
  output logic         back_valid_o,
  output logic [29:0]  back_flow_o
);

  // The x flow (u1) passes the dual step and the last thresholding step one cycle ahead of the y flow (u2), so
  // one set of multipliers serves both. This needs the front's spacing of two cycles, which also lets a register
  // that loads once per pixel hold its value for the next stage. Ages count cycles from front_valid_i.

  // Pixel age along the front and the back
  logic [FRONT_LATENCY:1] front_age;
  logic [BACK_LATENCY:1]  back_age;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      front_age <= '0;
      back_age <= '0;
    end else begin
      front_age <= {front_age[FRONT_LATENCY-1:1], front_valid_i};
      back_age <= {back_age[BACK_LATENCY-1:1], back_valid_i};
    end
  end

  assign front_valid_o = front_age[FRONT_LATENCY];
  assign back_valid_o = back_age[BACK_LATENCY];

  // Gate the registers that load at one age, and those that load at two ages in a row
  logic [9:0] age;
  logic [9:0] age_clk;
  logic [8:0] pair_clk;
  logic [1:0] back_clk;

  assign age = {front_age[9:1], front_valid_i};

  for (genvar index = 0; index < 10; index++) begin : g_age_gate
    ofe_clk_gate u_gate (
      .clk_i     (clk_core),
      .enable_i  (age[index]),
      .reset_i   (1'b0),
      .test_en_i (test_en_i),
      .gclk_o    (age_clk[index])
    );
  end

  for (genvar index = 0; index < 9; index++) begin : g_pair_gate
    ofe_clk_gate u_gate (
      .clk_i     (clk_core),
      .enable_i  (age[index] | age[index+1]),
      .reset_i   (1'b0),
      .test_en_i (test_en_i),
      .gclk_o    (pair_clk[index])
    );
  end

  ofe_clk_gate u_back_gate0 (
    .clk_i     (clk_core),
    .enable_i  (back_valid_i),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (back_clk[0])
  );

  ofe_clk_gate u_back_gate1 (
    .clk_i     (clk_core),
    .enable_i  (back_age[1]),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (back_clk[1])
  );

  // Copy the job parameters
  // They are static during an iteration, so a change reaches the arithmetic one cycle late.
  logic [15:0] tau_theta_q;
  logic [15:0] lambda_theta_q;
  logic [15:0] theta_q;

  always_ff @(posedge clk_core) begin
    tau_theta_q <= tau_theta_i;
    lambda_theta_q <= lambda_theta_i;
    theta_q <= theta_i;
  end

  // Hold the pixel state, two cycles in each register
  logic [127:0] state_age0_q;
  logic [127:0] state_age2_q;
  logic [127:0] state_age4_q;
  logic [127:0] state_age6_q;
  logic [127:0] state_age8_q;

  always_ff @(posedge age_clk[0])
    state_age0_q <= front_state_i;

  always_ff @(posedge age_clk[2])
    state_age2_q <= state_age0_q;

  always_ff @(posedge age_clk[4])
    state_age4_q <= state_age2_q;

  always_ff @(posedge age_clk[6])
    state_age6_q <= state_age4_q;

  always_ff @(posedge age_clk[8])
    state_age8_q <= state_age6_q;

  assign front_state_o = state_age8_q;

  // Take the forward differences, zero past the window border
  logic signed [14:0] in_u1;
  logic signed [14:0] in_u2;
  logic signed [15:0] east_diff [2];
  logic signed [15:0] south_diff [2];

  assign in_u1 = front_state_i[14:0];
  assign in_u2 = front_state_i[29:15];

  assign east_diff[0] = front_last_col_i ? 16'sd0 : $signed(front_flow_east_i[14:0]) - 16'(in_u1);
  assign east_diff[1] = front_last_col_i ? 16'sd0 : $signed(front_flow_east_i[29:15]) - 16'(in_u2);
  assign south_diff[0] = front_last_row_i ? 16'sd0 : $signed(front_flow_south_i[14:0]) - 16'(in_u1);
  assign south_diff[1] = front_last_row_i ? 16'sd0 : $signed(front_flow_south_i[29:15]) - 16'(in_u2);

  // Register what the y flow needs a cycle later
  logic signed [15:0] east_diff_y_q;
  logic signed [15:0] south_diff_y_q;
  logic               last_col_q;
  logic               last_row_q;

  always_ff @(posedge age_clk[0]) begin
    east_diff_y_q <= east_diff[1];
    south_diff_y_q <= south_diff[1];
    last_col_q <= front_last_col_i;
    last_row_q <= front_last_row_i;
  end

  // Load the operands of the x flow at age 0 and of the y flow at age 1
  logic signed [15:0] dual_d1_q;
  logic signed [15:0] dual_d2_q;
  logic signed [10:0] dual_p1_q;
  logic signed [10:0] dual_p2_q;
  logic signed [10:0] rho_grad_q;
  logic signed [14:0] rho_flow_q;

  always_ff @(posedge pair_clk[0]) begin
    if (age[0]) begin
      dual_d1_q <= east_diff[0];
      dual_d2_q <= south_diff[0];
      dual_p1_q <= front_last_col_i ? 11'sd0 : front_state_i[40:30];
      dual_p2_q <= front_last_row_i ? 11'sd0 : front_state_i[51:41];
      rho_grad_q <= front_state_i[84:74];
      rho_flow_q <= in_u1;
    end else begin
      dual_d1_q <= east_diff_y_q;
      dual_d2_q <= south_diff_y_q;
      dual_p1_q <= last_col_q ? 11'sd0 : state_age0_q[62:52];
      dual_p2_q <= last_row_q ? 11'sd0 : state_age0_q[73:63];
      rho_grad_q <= state_age0_q[95:85];
      rho_flow_q <= state_age0_q[29:15];
    end
  end

  // Dual step
  //
  // Find q = sat(p + rshift(TAU_THETA * d, 14), 14), ages 1 and 2
  // The sum holds p above bit 14 and the rounding term 2**13 - (d < 0) below it.
  logic signed [32:0] dual_sum1;
  logic signed [32:0] dual_sum2;

  assign dual_sum1 = 33'($signed({dual_p1_q, ~dual_d1_q[15], {13{dual_d1_q[15]}}}))
                   + $signed({1'b0, tau_theta_q}) * dual_d1_q;
  assign dual_sum2 = 33'($signed({dual_p2_q, ~dual_d2_q[15], {13{dual_d2_q[15]}}}))
                   + $signed({1'b0, tau_theta_q}) * dual_d2_q;

  // Accumulate rho = rho0 * 2**11 + gx * u1 + gy * u2 over the same cycles
  logic signed [27:0] rho_q;
  logic signed [27:0] rho_base;

  assign rho_base = age[2] ? rho_q : 28'($signed({state_age0_q[111:96], 11'h000}));

  logic signed [13:0] dual_q1_q;
  logic signed [13:0] dual_q2_q;

  always_ff @(posedge pair_clk[1]) begin
    dual_q1_q <= sat14(dual_sum1[32:14]);
    dual_q2_q <= sat14(dual_sum2[32:14]);
    rho_q <= rho_base + rho_grad_q * rho_flow_q;
  end

  // Sum the squares of q, ages 2 and 3
  logic signed [27:0] square1;
  logic signed [27:0] square2;
  logic [27:0]        square_sum_q;
  logic signed [13:0] square_q1_q;
  logic signed [13:0] square_q2_q;

  assign square1 = dual_q1_q * dual_q1_q;
  assign square2 = dual_q2_q * dual_q2_q;

  always_ff @(posedge pair_clk[2]) begin
    square_sum_q <= square1 + square2;
    square_q1_q <= dual_q1_q;
    square_q2_q <= dual_q2_q;
  end

  // Take 1/sqrt(n2), ages 3 to 5 for the x flow and 4 to 6 for the y flow
  logic [16:0] project_y;
  logic [4:0]  project_e;

  ofe_rsqrt u_rsqrt_dual (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_en_i   (test_en_i),
    .valid_i     (age[3] | age[4]),
    .x_i         (square_sum_q),
    .frac_half_i (4'd9),
    .valid_o     (),
    .y_o         (project_y),
    .e_o         (project_e)
  );

  // Hold q and the small-norm flag beside the unit
  logic signed [13:0] wait3_q1_q;
  logic signed [13:0] wait3_q2_q;
  logic               wait3_small_q;
  logic signed [13:0] wait4_q1_q;
  logic signed [13:0] wait4_q2_q;
  logic               wait4_small_q;
  logic signed [13:0] wait5_q1_q;
  logic signed [13:0] wait5_q2_q;
  logic               wait5_small_q;
  logic signed [13:0] wait6_q1_q;
  logic signed [13:0] wait6_q2_q;

  always_ff @(posedge pair_clk[3]) begin
    wait3_q1_q <= square_q1_q;
    wait3_q2_q <= square_q2_q;
    wait3_small_q <= square_sum_q <= 28'h0040000;
  end

  always_ff @(posedge pair_clk[4]) begin
    wait4_q1_q <= wait3_q1_q;
    wait4_q2_q <= wait3_q2_q;
    wait4_small_q <= wait3_small_q;
  end

  always_ff @(posedge pair_clk[5]) begin
    wait5_q1_q <= wait4_q1_q;
    wait5_q2_q <= wait4_q2_q;
    wait5_small_q <= wait4_small_q;
  end

  // Pick the scale of q, ages 6 and 7
  // A dual that needs no projection is scaled by 2**15 and shifted back by 15, so both cases share the path.
  logic [15:0] scale_q;
  logic [2:0]  scale_shift_q;

  always_ff @(posedge pair_clk[6]) begin
    wait6_q1_q <= wait5_q1_q;
    wait6_q2_q <= wait5_q2_q;
    scale_q <= wait5_small_q ? 16'h8000 : project_y[15:0];
    scale_shift_q <= wait5_small_q ? 3'd0 : project_e[2:0] + 3'd1;
  end

  // Multiply q by the scale, ages 7 and 8
  logic signed [29:0] product1_q;
  logic signed [29:0] product2_q;
  logic [2:0]         product_shift_q;

  always_ff @(posedge pair_clk[7]) begin
    product1_q <= wait6_q1_q * $signed({1'b0, scale_q});
    product2_q <= wait6_q2_q * $signed({1'b0, scale_q});
    product_shift_q <= scale_shift_q;
  end

  // Round the new duals, rshift(product, 15 + shift), ages 8 and 9
  logic [21:0] project_q;

  always_ff @(posedge pair_clk[8])
    project_q <= {round_dual(product2_q, product_shift_q), round_dual(product1_q, product_shift_q)};

  // Thresholding step
  //
  // Square the gradient, age 1
  logic signed [10:0] grad_x;
  logic signed [10:0] grad_y;
  logic [21:0]        grad_square_q;

  assign grad_x = state_age0_q[84:74];
  assign grad_y = state_age0_q[95:85];

  always_ff @(posedge age_clk[1])
    grad_square_q <= 22'(grad_x * grad_x) + 22'(grad_y * grad_y);

  // Take 1/sqrt(g2), ages 2 to 4
  logic [16:0] grad_root;
  logic [4:0]  grad_e;

  ofe_rsqrt u_rsqrt_grad (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_en_i   (test_en_i),
    .valid_i     (age[2]),
    .x_i         ({6'd0, grad_square_q}),
    .frac_half_i (4'd2),
    .valid_o     (),
    .y_o         (grad_root),
    .e_o         (grad_e)
  );

  // Compare rho with the threshold and round r = rshift(rho, 11), age 3
  logic signed [27:0] threshold;
  logic               case_below_q;
  logic               case_above_q;
  logic signed [16:0] r_q;

  assign threshold = $signed({1'b0, state_age2_q[127:112], 11'h000});

  always_ff @(posedge age_clk[3]) begin
    case_below_q <= rho_q < -threshold;
    case_above_q <= rho_q > threshold;
    r_q <= 17'((rho_q + 28'sd1024 - 28'(rho_q[27])) >>> 11);
  end

  // Carry r and the case, age 4
  logic signed [16:0] r_age4_q;
  logic [1:0]         case_age4_q;

  always_ff @(posedge age_clk[4]) begin
    r_age4_q <= r_q;
    case_age4_q <= {case_below_q, case_above_q};
  end

  // Form the rounding term of rshift(r * s, 2e - 3) and the shift of w, age 5
  // The term is 2**(2e - 4) - (r < 0) for 2e - 3 > 0 and zero otherwise.
  logic [12:0] round_term_q;
  logic [4:0]  w_shift_q;

  always_ff @(posedge age_clk[5]) begin
    if ($signed(grad_e) >= 5'sd2)
      round_term_q <= (13'h0001 << (2 * grad_e[3:0] - 4'd4)) - 13'(r_age4_q[16]);
    else
      round_term_q <= 13'h0000;
    w_shift_q <= 5'({grad_e[3:0], 1'b0} + 5'd4);
  end

  // Share one multiplier: rshift(y * y, 16) at age 5, then r * s with its rounding term at age 6
  logic signed [17:0] mult_a;
  logic signed [17:0] mult_b;
  logic signed [33:0] mult_add;
  logic signed [33:0] mult_q;

  assign mult_a = age[6] ? 18'(r_age4_q) : $signed({2'b0, grad_root[15:0]});
  assign mult_b = age[6] ? $signed({1'b0, mult_q[32:16]}) : $signed({2'b0, grad_root[15:0]});
  assign mult_add = age[6] ? $signed({21'd0, round_term_q}) : 34'sd32768;

  always_ff @(posedge pair_clk[5])
    mult_q <= mult_add + mult_a * mult_b;

  // Carry the case, age 6
  logic [1:0] case_age6_q;

  always_ff @(posedge age_clk[6])
    case_age6_q <= case_age4_q;

  // Pick the gradient factor k, w = sat(rshift(r * s, 2e - 3), 22) or LAMBDA_THETA * 16, age 7
  // Both outer cases become vc = uc - rshift(k * gc, 12), with gc negated below the threshold, and a flat pixel
  // has gc = 0.
  logic signed [40:0] w_scaled;
  logic signed [21:0] k_q;

  assign w_scaled = $signed({mult_q, 7'h00}) >>> w_shift_q;

  always_ff @(posedge age_clk[7]) begin
    if (case_age6_q != 2'b00)
      k_q <= $signed({2'b0, lambda_theta_q, 4'h0});
    else
      k_q <= sat22(w_scaled);
  end

  // Select the flow component, ages 7 and 8
  logic signed [10:0] relax_g;
  logic signed [14:0] relax_u_q;
  logic signed [11:0] relax_g_q;

  assign relax_g = age[8] ? state_age6_q[95:85] : state_age6_q[84:74];

  always_ff @(posedge pair_clk[7]) begin
    relax_u_q <= age[8] ? state_age6_q[29:15] : state_age6_q[14:0];
    relax_g_q <= case_age6_q[1] ? -12'(relax_g) : 12'(relax_g);
  end

  // Relax the flow, vc = uc - rshift(k * gc, 12), ages 8 and 9
  // The sum holds uc above bit 12 and 2**11 - 1 + (k * gc < 0) below it. A large LAMBDA_THETA can take vc past
  // 17 bits, so vc saturates there, which leaves the flow step's result unchanged.
  logic               relax_negative;
  logic signed [33:0] relax_sum;
  logic signed [16:0] relax_q;

  assign relax_negative = k_q[21] ^ relax_g_q[11];
  assign relax_sum = 34'($signed({relax_u_q, relax_negative, {11{~relax_negative}}})) - k_q * relax_g_q;

  always_ff @(posedge pair_clk[8])
    relax_q <= sat17(relax_sum[33:12]);

  // Hold the x flow results for the outputs, age 9
  logic [21:0] duals_x_q;
  logic [16:0] relax_x_q;

  always_ff @(posedge age_clk[9]) begin
    duals_x_q <= project_q;
    relax_x_q <= relax_q;
  end

  assign front_duals_o = {project_q, duals_x_q};
  assign front_relaxed_o = {relax_q, relax_x_q};

  // Flow step
  //
  // Take the divergence of the new duals, age 0
  logic signed [12:0] divergence [2];
  logic signed [12:0] divergence_q [2];
  logic [33:0]        back_relaxed_q;

  assign divergence[0] = 13'($signed(back_duals_i[10:0])) - 13'($signed(back_west_i[10:0]))
                       + 13'($signed(back_duals_i[21:11])) - 13'($signed(back_north_i[10:0]));
  assign divergence[1] = 13'($signed(back_duals_i[32:22])) - 13'($signed(back_west_i[21:11]))
                       + 13'($signed(back_duals_i[43:33])) - 13'($signed(back_north_i[21:11]));

  always_ff @(posedge back_clk[0]) begin
    divergence_q <= divergence;
    back_relaxed_q <= back_relaxed_i;
  end

  // Update the flow, sat(vc + rshift(THETA * div, 15), 15), age 1
  // The sum holds vc above bit 15 and the rounding term 2**14 - (div < 0) below it.
  logic signed [32:0] flow_sum [2];
  logic [29:0]        back_flow_q;

  for (genvar component = 0; component < 2; component++) begin : g_flow
    assign flow_sum[component] = 33'($signed({back_relaxed_q[17*component +: 17], ~divergence_q[component][12],
                                              {14{divergence_q[component][12]}}}))
                               + $signed({1'b0, theta_q}) * divergence_q[component];
  end

  always_ff @(posedge back_clk[1])
    back_flow_q <= {sat15(flow_sum[1][32:15]), sat15(flow_sum[0][32:15])};

  assign back_flow_o = back_flow_q;

  // Saturate to the formats of the specification
  function automatic logic signed [13:0] sat14(logic signed [18:0] value);
    if (value > 19'sd8191)
      return 14'sd8191;
    if (value < -19'sd8192)
      return -14'sd8192;
    return value[13:0];
  endfunction

  function automatic logic signed [14:0] sat15(logic signed [17:0] value);
    if (value > 18'sd16383)
      return 15'sd16383;
    if (value < -18'sd16384)
      return -15'sd16384;
    return value[14:0];
  endfunction

  function automatic logic signed [16:0] sat17(logic signed [21:0] value);
    if (value > 22'sd65535)
      return 17'sd65535;
    if (value < -22'sd65536)
      return -17'sd65536;
    return value[16:0];
  endfunction

  function automatic logic signed [21:0] sat22(logic signed [40:0] value);
    if (value > 41'sd2097151)
      return 22'sd2097151;
    if (value < -41'sd2097152)
      return -22'sd2097152;
    return value[21:0];
  endfunction

  // Round a product to a dual, rshift(product, 15 + shift)
  function automatic logic signed [10:0] round_dual(logic signed [29:0] product, logic [2:0] shift);
    logic signed [30:0] rounded;
    rounded = 31'(product) + (31'sd16384 <<< shift) - 31'(product[29]);
    return 11'(rounded >>> (5'd15 + 5'(shift)));
  endfunction

  // The front takes at most one pixel every other cycle (the spacing that the comment at the top relies on).
  // Judged only out of reset; a testbench that starts from random registers holds assertions off until its
  // reset has reached the lane.
  a_front_rate: assert property (@(posedge clk_core) disable iff (!rst_n) front_valid_i |-> !front_age[1]);

endmodule
