// Behavioural lane for the tile tests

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

  function automatic longint rshift(longint value, int amount);
    longint half;
    if (amount <= 0)
      return value <<< -amount;
    half = longint'(1) <<< (amount - 1);
    if (value >= 0)
      return (value + half) >>> amount;
    return -((half - value) >>> amount);
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint signed_field(logic [127:0] word, int low, int bits);
    longint value;
    value = longint'((word >> low) & ((128'd1 << bits) - 1));
    if (value >= (longint'(1) <<< (bits - 1)))
      value -= longint'(1) <<< bits;
    return value;
  endfunction

  // Take the table entry as round(2**18 / sqrt(i + 0.5)), from the integer
  // square root of 2**39 / (2i + 1) by bisection
  function automatic longint table_entry(longint index);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = longint'(1) <<< 21;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle * (2 * index + 1) <= (longint'(1) <<< 39))
        low = middle;
      else
        high = middle;
    end
    return (low + 1) / 2;
  endfunction

  function automatic longint rsqrt(longint x, int frac, output int exponent);
    int length;
    int shift;
    longint m;
    longint y0;
    longint a;
    longint b;
    length = 0;
    for (int position = 0; position < 62; position++)
      if (((x >>> position) & 1) != 0)
        length = position + 1;
    shift = 24 - length >= 0 ? 2 * ((24 - length) / 2) : -2 * ((length - 23) / 2);
    m = shift >= 0 ? x <<< shift : x >>> -shift;
    exponent = 11 - (shift + frac) / 2;
    y0 = table_entry(m >>> 18);
    a = rshift(y0 * y0, 16);
    b = rshift(m * a, 16);
    return rshift(y0 * (3 * (longint'(1) <<< 22) - b), 23);
  endfunction

  function automatic logic [21:0] dual_step(longint u, longint east, longint south, longint p1, longint p2,
                                            logic last_col, logic last_row, longint tau_theta);
    longint q1;
    longint q2;
    longint y;
    int exponent;
    q1 = sat(p1 + rshift(tau_theta * (last_col ? 0 : east - u), 14), 14);
    q2 = sat(p2 + rshift(tau_theta * (last_row ? 0 : south - u), 14), 14);
    if (last_col)
      q1 = 0;
    if (last_row)
      q2 = 0;
    if (q1 * q1 + q2 * q2 > (longint'(1) <<< 18)) begin
      y = rsqrt(q1 * q1 + q2 * q2, 18, exponent);
      q1 = rshift(q1 * y, 16 + exponent);
      q2 = rshift(q2 * y, 16 + exponent);
    end
    return {q2[10:0], q1[10:0]};
  endfunction

  function automatic logic [33:0] threshold_step(logic [127:0] state, longint lambda_theta);
    longint u1;
    longint u2;
    longint gx;
    longint gy;
    longint rho;
    longint limit;
    longint y;
    longint s;
    longint w;
    longint v1;
    longint v2;
    int exponent;
    u1 = signed_field(state, 0, 15);
    u2 = signed_field(state, 15, 15);
    gx = signed_field(state, 74, 11);
    gy = signed_field(state, 85, 11);
    rho = signed_field(state, 96, 16) * 2048 + gx * u1 + gy * u2;
    limit = longint'(state[127:112]) * 2048;
    if (rho < -limit) begin
      v1 = u1 + rshift(lambda_theta * gx, 8);
      v2 = u2 + rshift(lambda_theta * gy, 8);
    end
    else if (rho > limit) begin
      v1 = u1 - rshift(lambda_theta * gx, 8);
      v2 = u2 - rshift(lambda_theta * gy, 8);
    end
    else if (gx == 0 && gy == 0) begin
      v1 = u1;
      v2 = u2;
    end
    else begin
      y = rsqrt(gx * gx + gy * gy, 4, exponent);
      s = rshift(y * y, 16);
      w = sat(rshift(rshift(rho, 11) * s, 2 * exponent - 3), 22);
      v1 = u1 - rshift(w * gx, 12);
      v2 = u2 - rshift(w * gy, 12);
    end
    return {v2[16:0], v1[16:0]};
  endfunction

  function automatic logic [14:0] flow_step(longint v, longint p1, longint p2, longint west, longint north,
                                            longint theta);
    longint u;
    u = sat(v + rshift(theta * (p1 - west + p2 - north), 15), 15);
    return u[14:0];
  endfunction

  logic         front_valid_q [FRONT_LATENCY];
  logic [127:0] front_state_q [FRONT_LATENCY];
  logic [43:0]  front_duals_q [FRONT_LATENCY];
  logic [33:0]  front_relaxed_q [FRONT_LATENCY];
  logic         back_valid_q [BACK_LATENCY];
  logic [29:0]  back_flow_q [BACK_LATENCY];

  logic [21:0]  duals_u;
  logic [21:0]  duals_v;
  logic [14:0]  flow_u;
  logic [14:0]  flow_v;

  // Compute on entry, then delay by the lane's latencies
  assign duals_u = dual_step(signed_field(front_state_i, 0, 15), signed_field({98'd0, front_flow_east_i}, 0, 15),
                             signed_field({98'd0, front_flow_south_i}, 0, 15), signed_field(front_state_i, 30, 11),
                             signed_field(front_state_i, 41, 11), front_last_col_i, front_last_row_i,
                             longint'(tau_theta_i));
  assign duals_v = dual_step(signed_field(front_state_i, 15, 15), signed_field({98'd0, front_flow_east_i}, 15, 15),
                             signed_field({98'd0, front_flow_south_i}, 15, 15), signed_field(front_state_i, 52, 11),
                             signed_field(front_state_i, 63, 11), front_last_col_i, front_last_row_i,
                             longint'(tau_theta_i));

  assign flow_u = flow_step(signed_field({94'd0, back_relaxed_i}, 0, 17), signed_field({84'd0, back_duals_i}, 0, 11),
                            signed_field({84'd0, back_duals_i}, 11, 11), signed_field({106'd0, back_west_i}, 0, 11),
                            signed_field({106'd0, back_north_i}, 0, 11), longint'(theta_i));
  assign flow_v = flow_step(signed_field({94'd0, back_relaxed_i}, 17, 17), signed_field({84'd0, back_duals_i}, 22, 11),
                            signed_field({84'd0, back_duals_i}, 33, 11), signed_field({106'd0, back_west_i}, 11, 11),
                            signed_field({106'd0, back_north_i}, 11, 11), longint'(theta_i));

  always_ff @(posedge clk_core) begin
    front_valid_q[0] <= rst_n && front_valid_i;
    front_state_q[0] <= front_state_i;
    front_duals_q[0] <= {duals_v, duals_u};
    front_relaxed_q[0] <= threshold_step(front_state_i, longint'(lambda_theta_i));
    for (int stage = 1; stage < FRONT_LATENCY; stage++) begin
      front_valid_q[stage] <= rst_n && front_valid_q[stage-1];
      front_state_q[stage] <= front_state_q[stage-1];
      front_duals_q[stage] <= front_duals_q[stage-1];
      front_relaxed_q[stage] <= front_relaxed_q[stage-1];
    end
    back_valid_q[0] <= rst_n && back_valid_i;
    back_flow_q[0] <= {flow_v, flow_u};
    for (int stage = 1; stage < BACK_LATENCY; stage++) begin
      back_valid_q[stage] <= rst_n && back_valid_q[stage-1];
      back_flow_q[stage] <= back_flow_q[stage-1];
    end
  end

  assign front_valid_o = front_valid_q[FRONT_LATENCY-1];
  assign front_state_o = front_state_q[FRONT_LATENCY-1];
  assign front_duals_o = front_duals_q[FRONT_LATENCY-1];
  assign front_relaxed_o = front_relaxed_q[FRONT_LATENCY-1];
  assign back_valid_o = back_valid_q[BACK_LATENCY-1];
  assign back_flow_o = back_flow_q[BACK_LATENCY-1];

endmodule
