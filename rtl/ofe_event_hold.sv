// Core event stretcher

module ofe_event_hold #(
  parameter int WIDTH = 5
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pulse_i,
  output logic [WIDTH-1:0] level_o
);

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;

  // Hold each pulse for two cycles, so that a clk_cfg edge sees it
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      first_q <= '0;
      second_q <= '0;
    end
    else begin
      first_q <= pulse_i;
      second_q <= first_q;
    end
  end

  assign level_o = first_q | second_q;

endmodule
