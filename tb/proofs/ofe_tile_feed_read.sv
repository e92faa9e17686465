// Row buffer as the lanes read it, for equivalence proofs of mutants
//
// The lanes take front_state_i, front_flow_east_i, front_flow_south_i,
// front_last_col_i and front_last_row_i only in a cycle with front_valid_i:
// into registers on the clock gate that front_valid_i enables (age 0), and
// into the operand registers of pair gate 0 only in the branch of age 0. So
// this wrapper passes the front outputs of ofe_tile_feed only with
// front_valid_o, and zero otherwise; its other outputs pass unchanged.

module ofe_tile_feed_read (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_en_i,
  input  logic         last_tile_i,
  input  logic         word_slot_i,
  input  logic         word_valid_i,
  input  logic [255:0] word_i,
  input  logic [29:0]  east_flow_i,
  output logic         send_flow_o,
  output logic         capture_flow_o,
  output logic         row_parity_o,
  output logic         front_valid_o,
  output logic [255:0] front_state_o,
  output logic [59:0]  front_flow_east_o,
  output logic [59:0]  front_flow_south_o,
  output logic [1:0]   front_last_col_o,
  output logic         front_last_row_o
);

  logic [255:0] state;
  logic [59:0]  flow_east;
  logic [59:0]  flow_south;
  logic [1:0]   last_col;
  logic         last_row;

  ofe_tile_feed u_feed (
    .front_state_o      (state),
    .front_flow_east_o  (flow_east),
    .front_flow_south_o (flow_south),
    .front_last_col_o   (last_col),
    .front_last_row_o   (last_row),
    .*
  );

  assign front_state_o = front_valid_o ? state : '0;
  assign front_flow_east_o = front_valid_o ? flow_east : '0;
  assign front_flow_south_o = front_valid_o ? flow_south : '0;
  assign front_last_col_o = front_valid_o ? last_col : '0;
  assign front_last_row_o = front_valid_o ? last_row : '0;

endmodule
