// Warp unit rate check

module ofe_warp_rate_check (
  input logic clk_core,
  input logic rst_n,
  input logic word_valid,
  input logic odd_pending
);

  // Judge only once a reset has acted. The flag starts clear in every
  // simulator, whereas rst_n and the unit's registers may start at any value.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

    // Leave a cycle free after each returned word for its odd pixel
    if (reset_seen && rst_n)
      assert (!(word_valid && odd_pending))
      else $fatal(1, "ofe_warp took a returned word while the odd pixel was pending");
  end

endmodule

bind ofe_warp ofe_warp_rate_check u_rate_check (
  .clk_core    (clk_core),
  .rst_n       (rst_n),
  .word_valid  (word_valid),
  .odd_pending (odd_pending)
);
