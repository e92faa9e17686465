// State macro wrapper

module ofe_sram_256x256 (
  input  logic         clk_i,
  input  logic         ce_i,
  input  logic         we_i,
  input  logic [7:0]   addr_i,
  input  logic [255:0] wd_i,
  output logic [255:0] rd_o
);

  fakeram7_256x256 u_macro (
    .clk     (clk_i),
    .ce_in   (ce_i),
    .we_in   (we_i),
    .addr_in (addr_i),
    .wd_in   (wd_i),
    .rd_out  (rd_o)
  );

endmodule
