// Warp sample and data term

module ofe_warp_interp (
  input  logic               clk_data,
  input  logic               rst_n,
  input  logic [15:0]        lambda_theta_i,
  input  logic               valid_i,
  input  logic [7:0]         a_i,
  input  logic signed [8:0]  diff_top_i,
  input  logic signed [8:0]  diff_left_i,
  input  logic signed [9:0]  diff_cross_i,
  input  logic [7:0]         first_i,
  input  logic [9:0]         fx_i,
  input  logic [9:0]         fy_i,
  input  logic [9:0]         fy_p5_i,
  input  logic [14:0]        u1_p6_i,
  input  logic [14:0]        u2_p6_i,
  output logic               valid_o,
  output logic [10:0]        gx_o,
  output logic [10:0]        gy_o,
  output logic [15:0]        rho0_o,
  output logic [15:0]        thr_o
);

  logic             valid_delay [5:8];
  logic [2:1][7:0]  first_delay;
  logic [3:1][21:0] gradient_delay;

  logic signed [19:0] top;
  logic signed [18:0] gx_sum;
  logic signed [18:0] gy_sum;
  logic [17:0]        top_p5;
  logic signed [18:0] gx_sum_p5;
  logic signed [18:0] gy_sum_p5;

  logic signed [18:0] gx_rounded;
  logic signed [18:0] gy_rounded;
  logic signed [28:0] vertical;
  logic [17:0]        top_p6;
  logic signed [28:0] vertical_p6;
  logic signed [10:0] gx_p6;
  logic signed [10:0] gy_p6;

  logic signed [29:0] sample_sum;
  logic signed [25:0] flow_term_x;
  logic signed [25:0] flow_term_y;
  logic signed [21:0] grad_sq;
  logic signed [20:0] sample_p7;
  logic signed [25:0] flow_term_x_p7;
  logic signed [25:0] flow_term_y_p7;
  logic [20:0]        grad_sq_p7;

  logic signed [26:0] r12;
  logic [26:0]        thr_low;
  logic [25:0]        thr_high;
  logic signed [26:0] r12_p8;
  logic [15:0]        thr_low_p8;
  logic [25:0]        thr_high_p8;

  logic signed [26:0] rho_rounded;
  logic [26:0]        thr_sum;

  // Valid and first-frame pixel through the stages
  always_ff @(posedge clk_data) begin
    if (!rst_n) begin
      for (int stage = 5; stage <= 8; stage++)
        valid_delay[stage] <= 1'b0;
    end else begin
      valid_delay[5] <= valid_i;
      for (int stage = 6; stage <= 8; stage++)
        valid_delay[stage] <= valid_delay[stage - 1];
    end
  end

  ofe_warp_delay #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_first_delay (
    .clk_i   (clk_data),
    .data_i  (first_i),
    .stage_o (first_delay)
  );

  // Stage 4: top row and both gradient sums
  // gy_sum is also bot - top of the specification, so it serves the vertical
  // interpolation as well.
  assign top = signed'({2'b0, a_i, 10'd0}) + diff_top_i * signed'({1'b0, fx_i});
  assign gy_sum = signed'({diff_left_i, 10'd0}) + diff_cross_i * signed'({1'b0, fx_i});
  assign gx_sum = signed'({diff_top_i, 10'd0}) + diff_cross_i * signed'({1'b0, fy_i});

  always_ff @(posedge clk_data) begin
    top_p5 <= top[17:0];
    gx_sum_p5 <= gx_sum;
    gy_sum_p5 <= gy_sum;
  end

  // Stage 5: round the gradients, multiply out the vertical step
  assign gx_rounded = gx_sum_p5 + 19'sd127 + signed'({18'd0, ~gx_sum_p5[18]});
  assign gy_rounded = gy_sum_p5 + 19'sd127 + signed'({18'd0, ~gy_sum_p5[18]});
  assign vertical = gy_sum_p5 * signed'({1'b0, fy_p5_i});

  always_ff @(posedge clk_data) begin
    top_p6 <= top_p5;
    vertical_p6 <= vertical;
  end

  ofe_warp_delay #(
    .WIDTH (22),
    .DEPTH (3)
  ) u_gradient_delay (
    .clk_i   (clk_data),
    .data_i  ({gy_rounded[18:8], gx_rounded[18:8]}),
    .stage_o (gradient_delay)
  );

  assign {gy_p6, gx_p6} = gradient_delay[1];

  // Stage 6: warped sample less the first frame, flow terms, gradient square
  // The first-frame term is a multiple of 256, so it is taken off before the
  // rounding shift of iw without changing the result.
  assign sample_sum = signed'({2'b0, top_p6, 10'd0}) + vertical_p6 + 30'sd128 - signed'({2'b0, first_delay[2], 20'd0});
  assign flow_term_x = gx_p6 * signed'(u1_p6_i);
  assign flow_term_y = gy_p6 * signed'(u2_p6_i);
  assign grad_sq = gx_p6 * gx_p6 + gy_p6 * gy_p6;

  always_ff @(posedge clk_data) begin
    sample_p7 <= sample_sum[28:8];
    flow_term_x_p7 <= flow_term_x;
    flow_term_y_p7 <= flow_term_y;
    grad_sq_p7 <= grad_sq[20:0];
  end

  // Stage 7: r12 and the threshold product in two halves
  assign r12 = 27'(sample_p7) - flow_term_x_p7 - flow_term_y_p7;
  assign thr_low = lambda_theta_i * grad_sq_p7[10:0];
  assign thr_high = lambda_theta_i * grad_sq_p7[20:11];

  always_ff @(posedge clk_data) begin
    r12_p8 <= r12;
    thr_low_p8 <= thr_low[26:11];
    thr_high_p8 <= thr_high;
  end

  // Stage 8: round rho0 and the threshold
  // rho0 needs no saturation, because abs(r12) stays below 34,467,841 and
  // so abs(rho0) below 16,831.
  assign rho_rounded = r12_p8 + 27'sd1023 + signed'({26'd0, ~r12_p8[26]});
  assign thr_sum = {1'b0, thr_high_p8} + {11'd0, thr_low_p8} + 27'd128;

  assign valid_o = valid_delay[8];
  assign {gy_o, gx_o} = gradient_delay[3];
  assign rho0_o = rho_rounded[26:11];
  assign thr_o = |thr_sum[26:24] ? 16'hffff : thr_sum[23:8];

endmodule
