// Row buffer and lane front inputs

module ofe_tile_feed (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_en_i,
  input  logic         last_tile_i,
  input  logic         word_slot_i,
  input  logic         word_valid_i,
  input  logic [255:0] word_i,
  input  logic [29:0]  east_flow_i,
  output logic         send_flow_o,
  output logic         capture_flow_o,
  output logic         row_parity_o,
  output logic         front_valid_o,
  output logic [255:0] front_state_o,
  output logic [59:0]  front_flow_east_o,
  output logic [59:0]  front_flow_south_o,
  output logic [1:0]   front_last_col_o,
  output logic         front_last_row_o
);

  logic         shift;
  logic         shift_valid;
  logic [255:0] row_q [4];
  logic [3:0]   row_valid;
  logic         row_clk;
  logic [1:0]   column;
  logic [5:0]   row;
  logic         feeding;
  logic [29:0]  east_q;
  logic         last_col_q;
  logic         feed_clk;

  // Shift the row buffer a cycle after each slot, while the read register
  // still holds the word.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      shift <= 1'b0;
    else
      shift <= word_slot_i;
  end

  always_ff @(posedge clk_core) begin
    shift_valid <= word_valid_i;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      row_valid <= 4'd0;
    else if (shift)
      row_valid <= {row_valid[2:0], shift_valid};
  end

  ofe_clk_gate u_row_gate (
    .clk_i     (clk_core),
    .enable_i  (shift),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q[0] <= word_i;
    for (int stage = 1; stage < 4; stage++)
      row_q[stage] <= row_q[stage-1];
  end

  // Count words and rows
  assign feeding = word_slot_i && row_valid[3];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      column <= 2'd0;
      row <= 6'd0;
    end
    else if (word_slot_i) begin
      column <= column + 2'd1;
      if (feeding && column == 2'd3)
        row <= row + 6'd1;
    end
  end

  // Register the other lane inputs
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      front_valid_o <= 1'b0;
    else
      front_valid_o <= feeding;
  end

  ofe_clk_gate u_feed_gate (
    .clk_i     (clk_core),
    .enable_i  (word_slot_i),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    front_flow_south_o <= {word_i[157:128], word_i[29:0]};
    east_q <= column == 2'd3 ? east_flow_i : row_q[2][29:0];
    last_col_q <= last_tile_i && column == 2'd3;
    front_last_row_o <= row == 6'd63;
  end

  assign front_last_col_o = {last_col_q, 1'b0};
  assign front_state_o = row_q[3];
  assign front_flow_east_o = {east_q, row_q[3][157:128]};

  // Time the halo flow
  assign send_flow_o = word_slot_i && word_valid_i && column == 2'd0;
  assign capture_flow_o = feeding && column == 2'd0;
  assign row_parity_o = row[0];

endmodule
