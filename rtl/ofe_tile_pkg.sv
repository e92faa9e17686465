// Tile constants

package ofe_tile_pkg;

  // Chain widths
  localparam int CMD_WIDTH = 24;
  localparam int LD_WIDTH = 270;
  localparam int UL_WIDTH = 257;

  // Command codes
  localparam logic [2:0] OP_PARAM = 3'd1;
  localparam logic [2:0] OP_ITERATE = 3'd2;
  localparam logic [2:0] OP_UNLOAD = 3'd3;

  // Halo widths, new {pv1, pu1} eastbound and old {u2, u1} westbound
  localparam int HALO_DUAL_WIDTH = 22;
  localparam int HALO_FLOW_WIDTH = 30;

  // Command registers in each tile
  localparam int CMD_STAGES = 3;

  // Cycles of one iteration in every tile
  localparam int ITERATION_CYCLES = 512;

  // Extra cycle that keeps writes off the read cycles
  localparam int WRITE_ALIGN = (ofe_lane_pkg::FRONT_LATENCY + ofe_lane_pkg::BACK_LATENCY) % 2;

  // Cycles from an UNLOAD on cmd_w_i to its word on ul_w_o
  localparam int UNLOAD_LATENCY = 6;

  // Cycles from an ITERATE on cmd_w_i to the last macro write, less
  // ITERATION_CYCLES for each iteration
  localparam int ITERATE_TAIL = 17 + ofe_lane_pkg::FRONT_LATENCY + ofe_lane_pkg::BACK_LATENCY + WRITE_ALIGN;

endpackage
