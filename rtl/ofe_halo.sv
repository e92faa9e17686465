// Boundary column exchange

module ofe_halo
  import ofe_tile_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       first_tile_i,
  input  logic                       send_duals_i,
  input  logic [HALO_DUAL_WIDTH-1:0] duals_i,
  output logic [HALO_DUAL_WIDTH-1:0] halo_e_o,
  input  logic [HALO_DUAL_WIDTH-1:0] halo_w_i,
  output logic [HALO_DUAL_WIDTH-1:0] west_duals_o,
  input  logic                       send_flow_i,
  input  logic [HALO_FLOW_WIDTH-1:0] flow_i,
  output logic [HALO_FLOW_WIDTH-1:0] halo_w_o,
  input  logic [HALO_FLOW_WIDTH-1:0] halo_e_i,
  input  logic                       capture_flow_i,
  input  logic                       row_parity_i,
  output logic [HALO_FLOW_WIDTH-1:0] east_flow_o
);

  logic [HALO_DUAL_WIDTH-1:0] duals_in_q;
  logic [HALO_FLOW_WIDTH-1:0] flow_in_q;
  logic [HALO_FLOW_WIDTH-1:0] flow_entry [2];
  logic                       capture;
  logic                       capture_parity;

  // Send column 7's new duals east
  always_ff @(posedge clk_core) begin
    if (send_duals_i)
      halo_e_o <= duals_i;
  end

  // Take the west duals
  always_ff @(posedge clk_core) begin
    duals_in_q <= halo_w_i;
  end

  assign west_duals_o = first_tile_i ? '0 : duals_in_q;

  // Send column 0's old flow west
  always_ff @(posedge clk_core) begin
    if (send_flow_i)
      halo_w_o <= flow_i;
  end

  // Keep the east flow by row parity. The next row's value reaches the input
  // register one cycle before this row's is used.
  always_ff @(posedge clk_core) begin
    flow_in_q <= halo_e_i;
    capture <= capture_flow_i;
    capture_parity <= row_parity_i;
  end

  always_ff @(posedge clk_core) begin
    if (capture)
      flow_entry[capture_parity] <= flow_in_q;
  end

  assign east_flow_o = flow_entry[row_parity_i];

endmodule
