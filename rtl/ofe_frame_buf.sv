// Frame buffers

module ofe_frame_buf (
  input  logic         clk_core,
  input  logic         test_en_i,

  input  logic         we_i,
  input  logic         frame_i,
  input  logic         parity_i,
  input  logic [8:0]   addr_i,
  input  logic [127:0] data_i,

  input  logic [3:0]   rd1_en_i,
  input  logic [35:0]  rd1_addr_i,
  output logic [255:0] rd1_data_o,

  input  logic         rd0_en_i,
  input  logic [1:0]   rd0_bank_i,
  input  logic [7:0]   rd0_addr_i,
  output logic [63:0]  rd0_data_o
);

  logic [63:0] second_rd [8];
  logic [63:0] first_rd [4];
  logic [3:0]  first_select_q;
  logic [63:0] first_data;
  logic        first_read_q;
  logic        first_clock;

  // Second frame: four banks by row and word parity, two macros deep. The
  // address follows the read enable, which comes early from a register,
  // because reads and writes never overlap.
  for (genvar bank = 0; bank < 4; bank++) begin : g_second
    logic [8:0]  read_addr;
    logic        write_bank;
    logic        read_q;
    logic        low_q;
    logic        high_q;
    logic        data_clock;
    logic [63:0] data_q;

    assign read_addr = rd1_addr_i[9*bank +: 9];
    assign write_bank = we_i && frame_i && parity_i == bank[1];

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic read_here;
      logic write_here;

      assign read_here = rd1_en_i[bank] && read_addr[8] == half[0];
      assign write_here = write_bank && addr_i[8] == half[0];

      ofe_sram_256x64 u_sram (
        .clk_i  (clk_core),
        .ce_i   (read_here || write_here),
        .we_i   (write_here),
        .addr_i (rd1_en_i[bank] ? read_addr[7:0] : addr_i[7:0]),
        .wd_i   (data_i[64*bank[0] +: 64]),
        .rd_o   (second_rd[2*bank + half])
      );
    end

    // Select the macro a cycle after the read, with a select register for
    // each macro to halve the load on each
    always_ff @(posedge clk_core) begin
      read_q <= rd1_en_i[bank];
      low_q <= !read_addr[8];
      high_q <= read_addr[8];
    end

    ofe_clk_gate u_data_gate (
      .clk_i     (clk_core),
      .enable_i  (read_q),
      .reset_i   (1'b0),
      .test_en_i (test_en_i),
      .gclk_o    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_q <= (second_rd[2*bank] & {64{low_q}}) | (second_rd[2*bank + 1] & {64{high_q}});
    end

    assign rd1_data_o[64*bank +: 64] = data_q;
  end

  // First frame: four banks by row and stripe parity, one macro each
  for (genvar bank = 0; bank < 4; bank++) begin : g_first
    logic read_here;
    logic write_here;

    assign read_here = rd0_en_i && rd0_bank_i == bank[1:0];
    assign write_here = we_i && !frame_i && parity_i == bank[1];

    ofe_sram_256x64 u_sram (
      .clk_i  (clk_core),
      .ce_i   (read_here || write_here),
      .we_i   (write_here),
      .addr_i (read_here ? rd0_addr_i : addr_i[7:0]),
      .wd_i   (data_i[64*bank[0] +: 64]),
      .rd_o   (first_rd[bank])
    );
  end

  // Select the bank a cycle after the read, one select register a bank
  always_ff @(posedge clk_core) begin
    first_read_q <= rd0_en_i;
    for (int bank = 0; bank < 4; bank++)
      first_select_q[bank] <= rd0_bank_i == 2'(bank);
  end

  always_comb begin
    first_data = '0;
    for (int bank = 0; bank < 4; bank++)
      first_data = first_data | (first_rd[bank] & {64{first_select_q[bank]}});
  end

  ofe_clk_gate u_first_gate (
    .clk_i     (clk_core),
    .enable_i  (first_read_q),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (first_clock)
  );

  always_ff @(posedge first_clock) begin
    rd0_data_o <= first_data;
  end

endmodule
