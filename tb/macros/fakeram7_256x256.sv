// State macro model

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Fill with random words, as a macro powers up
  initial begin
    for (int address = 0; address < 256; address++) begin
      for (int part = 0; part < 8; part++)
        memory[address][32*part +: 32] = $urandom;
    end
  end

  // Write the addressed word whole, with no mask and no merge; an unknown
  // control spoils every word, as in the kit's model
  always_ff @(posedge clk) begin
    if (ce_in && $isunknown({we_in, addr_in})) begin
      for (int address = 0; address < 256; address++)
        memory[address] <= 'x;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read before write; the output is unknown after a cycle without ce_in
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
