// Original and mutated lane side by side, for induction proofs that a mutant changes no output
//
// Both lanes take the same inputs, with test_en_i at 0 (the functional mode) and a front that keeps the rate of
// the lane's assertion a_front_rate: a pixel offered in the cycle after one was taken is dropped. Every register
// of the mutated lane starts at the value of the same register of the original, the first clock edge comes with
// rst_n low, and from that edge on every output of the two lanes must agree in every cycle.
//
// The proof script writes three files beside this one for each mutant:
//   ofe_lane_pair_init.svh   the common start, one assumption per register that both lanes have
//   ofe_lane_pair_state.svh  the registers that the mutant leaves equal, asserted equal (empty for a control)
//   ofe_lane_pair_extra.svh  the mutant's own relations between the two lanes (empty for a control)
// Every assertion is proved along with the outputs, so a wrong relation fails the proof, never passes it.

module ofe_lane_pair
  import ofe_lane_pkg::*;
#(
  // The outputs that the assertions compare, one bit each in the order valid, state, duals, relaxed, back valid,
  // flow: all of them by default. A control's bounded check compares one output a run, in six runs side by side.
  parameter bit [5:0] CHECKED = 6'b111111
)
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         front_valid_i,
  input  logic [127:0] front_state_i,
  input  logic [29:0]  front_flow_east_i,
  input  logic [29:0]  front_flow_south_i,
  input  logic         front_last_col_i,
  input  logic         front_last_row_i,
  input  logic [15:0]  tau_theta_i,
  input  logic [15:0]  lambda_theta_i,
  input  logic         back_valid_i,
  input  logic [33:0]  back_relaxed_i,
  input  logic [43:0]  back_duals_i,
  input  logic [21:0]  back_west_i,
  input  logic [21:0]  back_north_i,
  input  logic [15:0]  theta_i
);

  // High until the first clock edge, which comes in reset
  logic first_q = 1'b1;

  always_ff @(posedge clk_core)
    first_q <= 1'b0;

  always_comb
    if (first_q)
      assume (!rst_n);

  // Drop a pixel offered in the cycle after one was taken
  logic taken_q;
  logic front_valid;

  assign front_valid = front_valid_i & ~taken_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      taken_q <= 1'b0;
    else
      taken_q <= front_valid;
  end

  // The original lane and the mutated copy
  logic         valid [2];
  logic [127:0] state [2];
  logic [43:0]  duals [2];
  logic [33:0]  relaxed [2];
  logic         back_valid [2];
  logic [29:0]  flow [2];

  ofe_lane u_ref (
    .clk_core,
    .rst_n,
    .test_en_i          (1'b0),
    .front_valid_i      (front_valid),
    .front_state_i,
    .front_flow_east_i,
    .front_flow_south_i,
    .front_last_col_i,
    .front_last_row_i,
    .tau_theta_i,
    .lambda_theta_i,
    .front_valid_o      (valid[0]),
    .front_state_o      (state[0]),
    .front_duals_o      (duals[0]),
    .front_relaxed_o    (relaxed[0]),
    .back_valid_i,
    .back_relaxed_i,
    .back_duals_i,
    .back_west_i,
    .back_north_i,
    .theta_i,
    .back_valid_o       (back_valid[0]),
    .back_flow_o        (flow[0])
  );

  ofe_lane_mut u_mut (
    .clk_core,
    .rst_n,
    .test_en_i          (1'b0),
    .front_valid_i      (front_valid),
    .front_state_i,
    .front_flow_east_i,
    .front_flow_south_i,
    .front_last_col_i,
    .front_last_row_i,
    .tau_theta_i,
    .lambda_theta_i,
    .front_valid_o      (valid[1]),
    .front_state_o      (state[1]),
    .front_duals_o      (duals[1]),
    .front_relaxed_o    (relaxed[1]),
    .back_valid_i,
    .back_relaxed_i,
    .back_duals_i,
    .back_west_i,
    .back_north_i,
    .theta_i,
    .back_valid_o       (back_valid[1]),
    .back_flow_o        (flow[1])
  );

  // Every output agrees from the first clock edge on
  always_comb begin
    if (!first_q) begin
      if (CHECKED[0]) a_valid: assert (valid[0] == valid[1]);
      if (CHECKED[1]) a_state: assert (state[0] == state[1]);
      if (CHECKED[2]) a_duals: assert (duals[0] == duals[1]);
      if (CHECKED[3]) a_relaxed: assert (relaxed[0] == relaxed[1]);
      if (CHECKED[4]) a_back_valid: assert (back_valid[0] == back_valid[1]);
      if (CHECKED[5]) a_flow: assert (flow[0] == flow[1]);
    end
  end

  // The common start
  `include "ofe_lane_pair_init.svh"

  // The front's rate, as the pixel ages of the original lane show it
  always_comb begin
    if (!first_q) begin
      a_taken: assert (taken_q == u_ref.front_age[1]);
      for (int age = 1; age < FRONT_LATENCY; age++)
        assert (!(u_ref.front_age[age] && u_ref.front_age[age+1]));
    end
  end

  // The registers that the mutant leaves equal, and the mutant's own relations
  `include "ofe_lane_pair_state.svh"
  `include "ofe_lane_pair_extra.svh"

endmodule
