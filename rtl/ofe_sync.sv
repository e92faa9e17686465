// Two-flop synchroniser

module ofe_sync (
  input  logic clk_i,
  input  logic d_i,
  output logic q_o
);

  logic first;

  always_ff @(posedge clk_i) begin
    first <= d_i;
    q_o <= first;
  end

endmodule
