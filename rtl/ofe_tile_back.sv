// Flow step alignment and write word

module ofe_tile_back
  import ofe_tile_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_en_i,
  input  logic         front_valid_i,
  input  logic [107:0] front_keep_i,
  input  logic [87:0]  front_duals_i,
  input  logic [67:0]  front_relaxed_i,
  input  logic [21:0]  west_duals_i,
  output logic         send_duals_o,
  output logic         back_valid_o,
  output logic [67:0]  back_relaxed_o,
  output logic [87:0]  back_duals_o,
  output logic [43:0]  back_west_o,
  output logic [43:0]  back_north_o,
  input  logic         flow_valid_i,
  input  logic [59:0]  flow_i,
  output logic         write_o,
  output logic [255:0] write_word_o
);

  localparam int KEEP_DELAY = ofe_lane_pkg::BACK_LATENCY + WRITE_ALIGN;
  localparam int KEEP_ENTRIES = (KEEP_DELAY + 1) / 2;

  logic [1:0]   column;
  logic [5:0]   row;
  logic [1:0]   row_end;
  logic         first_slot;
  logic         hold_valid;

  logic [43:0]  north_q [4];
  logic         north_clk;
  logic [43:0]  north;
  logic [21:0]  west_q;

  logic [107:0] hold_keep;
  logic [87:0]  hold_duals;
  logic [67:0]  hold_relaxed;
  logic [43:0]  hold_north;
  logic         hold_clk;

  logic         back_valid;
  logic [107:0] keep;
  logic [87:0]  duals;
  logic [43:0]  west;
  logic [107:0] keep_q;
  logic         back_clk;
  logic [195:0] keep_out;
  logic         keep_clk;
  logic [59:0]  flow;

  // Count words and rows
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      column <= 2'd0;
      row <= 6'd0;
    end
    else if (front_valid_i) begin
      column <= column + 2'd1;
      if (column == 2'd3)
        row <= row + 6'd1;
    end
  end

  // Mark the slot after row 63
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      row_end <= 2'd0;
    else
      row_end <= {row_end[0], front_valid_i && column == 2'd3 && row == 6'd63};
  end

  // Hold word 0 of each row for one row, until the west neighbour's column 7
  // duals are in. Its slot then takes the word held before.
  assign first_slot = (front_valid_i && column == 2'd0) || row_end[1];

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (first_slot)
      hold_valid <= front_valid_i;
  end

  assign back_valid = (front_valid_i && column != 2'd0) || (first_slot && hold_valid);
  assign send_duals_o = front_valid_i && column == 2'd3;

  // Keep one row of north duals
  ofe_clk_gate u_north_gate (
    .clk_i     (clk_core),
    .enable_i  (front_valid_i),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_q[0] <= {front_duals_i[87:77], front_duals_i[65:55], front_duals_i[43:33], front_duals_i[21:11]};
    for (int stage = 1; stage < 4; stage++)
      north_q[stage] <= north_q[stage-1];
  end

  assign north = row == 6'd0 ? 44'd0 : north_q[3];

  // Keep the odd pixel's west duals
  always_ff @(posedge clk_core) begin
    if (front_valid_i)
      west_q <= {front_duals_i[76:66], front_duals_i[54:44]};
  end

  // Hold word 0
  ofe_clk_gate u_hold_gate (
    .clk_i     (clk_core),
    .enable_i  (front_valid_i && column == 2'd0),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_keep <= front_keep_i;
    hold_duals <= front_duals_i;
    hold_relaxed <= front_relaxed_i;
    hold_north <= north;
  end

  // Register the lane inputs
  assign keep = first_slot ? hold_keep : front_keep_i;
  assign duals = first_slot ? hold_duals : front_duals_i;
  assign west[21:0] = first_slot ? west_duals_i : west_q;
  assign west[43:22] = {duals[32:22], duals[10:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      back_valid_o <= 1'b0;
    else
      back_valid_o <= back_valid;
  end

  ofe_clk_gate u_back_gate (
    .clk_i     (clk_core),
    .enable_i  (back_valid),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (back_clk)
  );

  always_ff @(posedge back_clk) begin
    keep_q <= keep;
    back_duals_o <= duals;
    back_relaxed_o <= first_slot ? hold_relaxed : front_relaxed_i;
    back_north_o <= first_slot ? hold_north : north;
    back_west_o <= west;
  end

  // Carry the kept fields beside the flow step. A word enters at most every
  // other cycle, so one entry spans two cycles of the lane.
  ofe_clk_gate u_keep_gate (
    .clk_i     (clk_core),
    .enable_i  (back_valid_o),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (keep_clk)
  );

  if (KEEP_ENTRIES == 1) begin : g_keep_one
    logic [195:0] keep_entry;

    always_ff @(posedge keep_clk) begin
      keep_entry <= {keep_q[107:54], back_duals_o[87:44], keep_q[53:0], back_duals_o[43:0]};
    end

    assign keep_out = keep_entry;
  end
  else begin : g_keep_ring
    logic [195:0]                    keep_entry [KEEP_ENTRIES];
    logic [$clog2(KEEP_ENTRIES)-1:0] write_pointer;
    logic [$clog2(KEEP_ENTRIES)-1:0] read_pointer;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end
      else begin
        if (back_valid_o)
          write_pointer <= write_pointer == KEEP_ENTRIES - 1 ? '0 : write_pointer + 1'b1;
        if (write_o)
          read_pointer <= read_pointer == KEEP_ENTRIES - 1 ? '0 : read_pointer + 1'b1;
      end
    end

    always_ff @(posedge keep_clk) begin
      keep_entry[write_pointer] <= {keep_q[107:54], back_duals_o[87:44], keep_q[53:0], back_duals_o[43:0]};
    end

    assign keep_out = keep_entry[read_pointer];
  end

  // Align the writes
  if (WRITE_ALIGN == 1) begin : g_align
    always_ff @(posedge clk_core) begin
      if (!rst_n)
        write_o <= 1'b0;
      else
        write_o <= flow_valid_i;
    end

    always_ff @(posedge clk_core) begin
      if (flow_valid_i)
        flow <= flow_i;
    end
  end
  else begin : g_direct
    assign write_o = flow_valid_i;
    assign flow = flow_i;
  end

  assign write_word_o = {keep_out[195:98], flow[59:30], keep_out[97:0], flow[29:0]};

endmodule
