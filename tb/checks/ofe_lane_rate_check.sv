// Lane rate check

module ofe_lane_rate_check (
  input logic clk_core,
  input logic rst_n,
  input logic front_valid_i,
  input logic front_taken
);

  // Judge only once a reset has acted. The flag starts clear in every
  // simulator, whereas rst_n and the lane's registers may start at any value.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

    // Take at most one pixel every other cycle
    if (reset_seen && rst_n && front_valid_i)
      assert (!front_taken)
      else $fatal(1, "ofe_lane took pixels in two cycles in a row");
  end

endmodule

bind ofe_lane ofe_lane_rate_check u_rate_check (
  .clk_core      (clk_core),
  .rst_n         (rst_n),
  .front_valid_i (front_valid_i),
  .front_taken   (front_age[1])
);
