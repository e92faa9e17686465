// Warp pipeline delay line

module ofe_warp_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit FIRST_INVERTED = 1'b0
) (
  input  logic                      clk_i,
  input  logic [WIDTH-1:0]          data_i,
  output logic [DEPTH:1][WIDTH-1:0] stage_o
);

  logic [DEPTH:1][WIDTH-1:0] stored;

  // Store alternate stages inverted
  // The kit's flops have only an inverted output. Each stage loads the
  // inverted output of the stage before it, so a stage maps to a bare flop
  // with no inverter between flops.
  always_ff @(posedge clk_i) begin
    stored[1] <= FIRST_INVERTED ? ~data_i : data_i;
    for (int stage = 2; stage <= DEPTH; stage++)
      stored[stage] <= ~stored[stage - 1];
  end

  always_comb begin
    for (int stage = 1; stage <= DEPTH; stage++)
      stage_o[stage] = (FIRST_INVERTED ^ (stage % 2 == 0)) ? ~stored[stage] : stored[stage];
  end

endmodule
