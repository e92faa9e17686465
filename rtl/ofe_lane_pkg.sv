// Lane pipeline depths

package ofe_lane_pkg;

  // Cycles from front_valid_i to front_valid_o
  localparam int FRONT_LATENCY = 10;

  // Cycles from back_valid_i to back_valid_o
  localparam int BACK_LATENCY = 2;

  // Cycles from valid_i to valid_o of ofe_rsqrt
  localparam int RSQRT_LATENCY = 3;

endpackage
