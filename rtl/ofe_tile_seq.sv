// Tile command sequencer

module ofe_tile_seq
  import ofe_tile_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic [3:0]           tile_id,
  input  logic [CMD_WIDTH-1:0] cmd_w_i,
  output logic [CMD_WIDTH-1:0] cmd_e_o,
  output logic [15:0]          tau_theta_o,
  output logic [15:0]          theta_o,
  output logic [15:0]          lambda_theta_o,
  output logic                 slot_o,
  output logic                 read_o,
  output logic                 read_macro_o,
  output logic [7:0]           read_address_o,
  output logic                 unload_o,
  output logic                 unload_macro_o,
  output logic [7:0]           unload_address_o,
  input  logic                 write_i,
  output logic                 write_macro_o,
  output logic [7:0]           write_address_o
);

  logic                 cmd_valid_q [CMD_STAGES];
  logic [CMD_WIDTH-2:0] cmd_data_q [CMD_STAGES];
  logic                 cmd_valid;
  logic [2:0]           cmd_op;
  logic                 param;
  logic                 iterate;
  logic                 unload;
  logic [19:0]          arg;

  logic                 active;
  logic                 reading;
  logic                 phase;
  logic [7:0]           iterations_left;
  logic                 last_word;
  logic                 last_iteration;
  logic [1:0]           flush_count;
  logic [7:0]           write_count;

  // Pass the command chain through three registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CMD_STAGES; stage++)
        cmd_valid_q[stage] <= 1'b0;
    end
    else begin
      cmd_valid_q[0] <= cmd_w_i[CMD_WIDTH-1];
      for (int stage = 1; stage < CMD_STAGES; stage++)
        cmd_valid_q[stage] <= cmd_valid_q[stage-1];
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_data_q[0] <= cmd_w_i[CMD_WIDTH-2:0];
    for (int stage = 1; stage < CMD_STAGES; stage++)
      cmd_data_q[stage] <= cmd_data_q[stage-1];
  end

  assign cmd_e_o = {cmd_valid_q[CMD_STAGES-1], cmd_data_q[CMD_STAGES-1]};

  // Decode into registers
  assign cmd_valid = cmd_valid_q[0];
  assign cmd_op = cmd_data_q[0][22:20];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      param <= 1'b0;
      iterate <= 1'b0;
      unload <= 1'b0;
    end
    else begin
      param <= cmd_valid && cmd_op == OP_PARAM;
      iterate <= cmd_valid && cmd_op == OP_ITERATE && cmd_data_q[0][7:0] != 8'd0;
      unload <= cmd_valid && cmd_op == OP_UNLOAD && cmd_data_q[0][19:16] == tile_id;
    end
  end

  assign arg = cmd_data_q[1][19:0];
  assign unload_o = unload;
  assign unload_macro_o = arg[0];
  assign unload_address_o = arg[15:8];

  // Latch the job parameters
  always_ff @(posedge clk_core) begin
    if (param && arg[17:16] == 2'd0)
      tau_theta_o <= arg[15:0];
    if (param && arg[17:16] == 2'd1)
      theta_o <= arg[15:0];
    if (param && arg[17:16] == 2'd2)
      lambda_theta_o <= arg[15:0];
  end

  // Run the read slots. Four slots without reads follow, to empty the row
  // buffer.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
    end
    else if (iterate) begin
      active <= 1'b1;
      reading <= 1'b1;
    end
    else if (slot_o && reading && last_word && last_iteration) begin
      reading <= 1'b0;
    end
    else if (slot_o && !reading && flush_count == 2'd3) begin
      active <= 1'b0;
    end
  end

  // Step the address and count. Their last values are kept as flags, off the
  // carry paths.
  always_ff @(posedge clk_core) begin
    if (iterate) begin
      phase <= 1'b0;
      read_address_o <= 8'd0;
      last_word <= 1'b0;
      read_macro_o <= arg[8];
      iterations_left <= arg[7:0];
      last_iteration <= arg[7:0] == 8'd1;
      flush_count <= 2'd0;
    end
    else if (active) begin
      phase <= !phase;
      if (slot_o && reading) begin
        read_address_o <= read_address_o + 8'd1;
        last_word <= read_address_o == 8'd254;
        if (last_word) begin
          read_macro_o <= !read_macro_o;
          iterations_left <= iterations_left - 8'd1;
          last_iteration <= iterations_left == 8'd2;
        end
      end
      if (slot_o && !reading)
        flush_count <= flush_count + 2'd1;
    end
  end

  assign slot_o = active && !phase;
  assign read_o = slot_o && reading;

  // Count the writes. Word 0 of a row comes after words 1 to 3.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      write_count <= 8'd0;
    else if (write_i)
      write_count <= write_count + 8'd1;
  end

  assign write_address_o = {write_count[7:2], write_count[1:0] + 2'd1};

  // Swap the write macro with each iteration
  always_ff @(posedge clk_core) begin
    if (iterate)
      write_macro_o <= !arg[8];
    else if (write_i && write_count == 8'd255)
      write_macro_o <= !write_macro_o;
  end

endmodule
