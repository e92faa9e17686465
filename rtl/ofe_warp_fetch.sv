// Warp patch fetch

module ofe_warp_fetch (
  input  logic               clk_core,
  input  logic               clk_data,
  input  logic               rst_n,
  input  logic               test_en_i,
  input  logic               valid_i,
  input  logic [6:0]         x_i,
  input  logic [5:0]         y_i,
  input  logic [14:0]        u1_i,
  input  logic [14:0]        u2_i,
  output logic [3:0]         rd1_en_o,
  output logic [35:0]        rd1_addr_o,
  input  logic [255:0]       rd1_data_i,
  output logic               rd0_en_o,
  output logic [1:0]         rd0_bank_o,
  output logic [7:0]         rd0_addr_o,
  input  logic [63:0]        rd0_data_i,
  output logic               valid_o,
  output logic [7:0]         a_o,
  output logic signed [8:0]  diff_top_o,
  output logic signed [8:0]  diff_left_o,
  output logic signed [9:0]  diff_cross_o,
  output logic [7:0]         first_o
);

  logic [6:0]       column;
  logic [6:0]       row;
  logic [5:0]       pair_even;
  logic [2:0]       word_even;
  logic             wrap;
  logic             need_even_word;
  logic             need_odd_word;
  logic [35:0]      bank_addr_inverted;

  logic             valid_delay [1:3];
  logic [3:1][11:0] select_delay;
  logic [3:0]       left;
  logic [3:0]       right;
  logic             row_odd;
  logic [2:0]       lane;

  logic [31:0][7:0] bank_pixels;
  logic [7:0][7:0]  first_pixels;
  logic [7:0][7:0]  first_word;
  logic             lane_zero;
  logic             clk_first;
  logic [7:0]       a;
  logic [7:0]       b;
  logic [7:0]       c;
  logic [7:0]       d;

  // Patch corner in the second-frame buffer
  // The specification's clamp never acts, because a 15-bit flow moves the
  // sample at most 16 pixels into the 16-pixel margin. The column therefore
  // stays within 0 to 126 and the row within 0 to 94.
  assign column = x_i + 7'd16 + {{2{u1_i[14]}}, u1_i[14:10]};
  assign row = {1'b0, y_i} + 7'd16 + {{2{u2_i[14]}}, u2_i[14:10]};

  // Bank addresses of the two rows and two words
  assign pair_even = row[6:1] + {5'd0, row[0]};
  assign word_even = column[6:4] + {2'd0, column[3]};
  assign wrap = &column[2:0];
  assign need_even_word = ~column[3] | wrap;
  assign need_odd_word = column[3] | wrap;

  always_ff @(posedge clk_data) begin
    if (!rst_n) begin
      rd1_en_o <= '0;
      rd0_en_o <= 1'b0;
    end else begin
      rd1_en_o <= {valid_i & need_odd_word, valid_i & need_even_word, valid_i & need_odd_word, valid_i & need_even_word};
      rd0_en_o <= valid_i & (x_i[2:0] == 3'd0);
    end
  end

  // Hold the bank addresses inverted, so the flops' inverted outputs drive
  // the port directly.
  always_ff @(posedge clk_data) begin
    bank_addr_inverted <= ~{row[6:1], column[6:4], row[6:1], word_even, pair_even, column[6:4], pair_even, word_even};
    rd0_bank_o <= {y_i[0], x_i[3]};
    rd0_addr_o <= 8'(y_i[5:1]) * 8'd6 + 8'(x_i[6:4]);
  end

  assign rd1_addr_o = ~bank_addr_inverted;

  // Wait for the frame reads
  always_ff @(posedge clk_data) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++)
        valid_delay[stage] <= 1'b0;
    end else begin
      valid_delay[1] <= valid_i;
      for (int stage = 2; stage <= 3; stage++)
        valid_delay[stage] <= valid_delay[stage - 1];
    end
  end

  ofe_warp_delay #(
    .WIDTH (12),
    .DEPTH (3)
  ) u_select_delay (
    .clk_i   (clk_data),
    .data_i  ({x_i[2:0], row[0], column[3:0] + 4'd1, column[3:0]}),
    .stage_o (select_delay)
  );

  assign {lane, row_odd, right, left} = select_delay[3];

  // Hold the first-frame word for the rest of its stripe row
  // Only lane 0 of a stripe row reads the first frame. Lanes 1 to 7 follow it
  // in the pixel order, so they take their pixel from this register.
  assign bank_pixels = rd1_data_i;
  assign first_pixels = rd0_data_i;
  assign lane_zero = lane == 3'd0;

  ofe_clk_gate u_first_gate (
    .clk_i     (clk_core),
    .enable_i  (valid_delay[3] & lane_zero),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (clk_first)
  );

  always_ff @(posedge clk_first) begin
    first_word <= first_pixels;
  end

  // Pick the patch and take its differences
  assign a = bank_pixels[{row_odd, left}];
  assign b = bank_pixels[{row_odd, right}];
  assign c = bank_pixels[{~row_odd, left}];
  assign d = bank_pixels[{~row_odd, right}];

  always_ff @(posedge clk_data) begin
    if (!rst_n)
      valid_o <= 1'b0;
    else
      valid_o <= valid_delay[3];
  end

  always_ff @(posedge clk_data) begin
    a_o <= a;
    diff_top_o <= signed'({1'b0, b}) - signed'({1'b0, a});
    diff_left_o <= signed'({1'b0, c}) - signed'({1'b0, a});
    diff_cross_o <= signed'({2'b0, a}) + signed'({2'b0, d}) - signed'({2'b0, b}) - signed'({2'b0, c});
    first_o <= lane_zero ? first_pixels[0] : first_word[lane];
  end

endmodule
