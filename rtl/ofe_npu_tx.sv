// NPU flow output

module ofe_npu_tx (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         both_rst_n,
  input  logic         test_en_i,

  input  logic         start_i,
  input  logic         macro_i,
  output logic         done_o,
  output logic         cut_o,

  output logic         req_valid_o,
  output logic [3:0]   req_tile_o,
  output logic [7:0]   req_addr_o,
  output logic         req_macro_o,

  input  logic         ul_valid_i,
  input  logic [255:0] ul_word_i,

  output logic         npu_valid,
  output logic [127:0] npu_data,
  output logic         npu_last,
  input  logic         npu_ready
);

  // The farthest tile returns a word about 52 cycles after its request, so
  // 64 words keep one request a cycle going
  localparam int BUFFER_WORDS = 64;
  localparam logic [11:0] FLOW_WORDS = 12'd3072;
  localparam logic [10:0] LAST_BEAT = 11'd1535;

  logic         active_q;
  logic         macro_q;
  logic [11:0]  request_count;
  logic [6:0]   credit;
  logic         issue;
  logic [6:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [31:0]  read_select;
  logic         beat_ready;
  logic         load;
  logic         load_clock;
  logic [10:0]  beat_count;
  logic         valid_q;
  logic         taken;
  logic         open_q;
  logic         cut_pending;
  logic [59:0]  packed_word;
  logic [119:0] buffer [BUFFER_WORDS/2];
  logic [119:0] head;

  // Request words only against free buffer entries
  assign issue = active_q && request_count != FLOW_WORDS && credit != 7'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      request_count <= FLOW_WORDS;
      credit <= 7'(BUFFER_WORDS);
      req_valid_o <= 1'b0;
    end
    else begin
      if (start_i)
        active_q <= 1'b1;
      else if (taken && npu_last)
        active_q <= 1'b0;
      if (start_i)
        request_count <= '0;
      else if (issue)
        request_count <= request_count + 12'd1;
      credit <= credit - {6'd0, issue} + {5'd0, load, 1'b0};
      req_valid_o <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_i)
      macro_q <= macro_i;
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      req_tile_o <= request_count[11:8];
      req_addr_o <= request_count[7:0];
    end
  end

  assign req_macro_o = macro_q;

  // Keep the two flows of each pixel; two words make one beat entry
  assign packed_word = {ul_word_i[157:128], ul_word_i[29:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (active_q && ul_valid_i)
      write_pointer <= write_pointer + 7'd1;
  end

  for (genvar entry = 0; entry < BUFFER_WORDS/2; entry++) begin : g_entry
    logic        low_clock;
    logic        high_clock;
    logic [59:0] low_q;
    logic [59:0] high_q;

    ofe_clk_gate u_low_gate (
      .clk_i     (clk_core),
      .enable_i  (active_q && ul_valid_i && write_pointer[5:0] == 6'(2*entry)),
      .reset_i   (1'b0),
      .test_en_i (test_en_i),
      .gclk_o    (low_clock)
    );

    ofe_clk_gate u_high_gate (
      .clk_i     (clk_core),
      .enable_i  (active_q && ul_valid_i && write_pointer[5:0] == 6'(2*entry + 1)),
      .reset_i   (1'b0),
      .test_en_i (test_en_i),
      .gclk_o    (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_q <= packed_word;
    end

    always_ff @(posedge high_clock) begin
      high_q <= packed_word;
    end

    assign buffer[entry] = {high_q, low_q};
  end

  // Move a whole beat into the output register once it is empty. Waiting a
  // cycle after each take keeps npu_ready off the buffer pointers, and one
  // beat every other cycle still matches one word requested a cycle.
  assign beat_ready = write_pointer[6:1] != read_pointer;
  assign taken = valid_q && npu_ready;
  assign load = rst_n && !cut_pending && beat_ready && !valid_q;

  // Select the head entry with a one-hot copy of the read pointer, which
  // keeps each select line to one entry's width
  always_comb begin
    head = '0;
    for (int entry = 0; entry < BUFFER_WORDS/2; entry++)
      head = head | (buffer[entry] & {120{read_select[entry]}});
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select <= 32'd1;
      beat_count <= '0;
    end
    else if (start_i) begin
      beat_count <= '0;
    end
    else if (load) begin
      read_pointer <= read_pointer + 6'd1;
      read_select <= {read_select[30:0], read_select[31]};
      beat_count <= beat_count + 11'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      done_o <= 1'b0;
    else
      done_o <= active_q && taken && npu_last;
  end

  // Output register, reset only when both resets are asserted
  ofe_clk_gate u_out_gate (
    .clk_i     (clk_core),
    .enable_i  (load),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (load_clock)
  );

  always_ff @(posedge load_clock) begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      npu_data[32*pixel +: 16] <= {head[30*pixel + 14], head[30*pixel +: 15]};
      npu_data[32*pixel + 16 +: 16] <= {head[30*pixel + 29], head[30*pixel + 15 +: 15]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!both_rst_n) begin
      valid_q <= 1'b0;
      npu_last <= 1'b0;
    end
    else if (load) begin
      valid_q <= 1'b1;
      npu_last <= beat_count == LAST_BEAT;
    end
    else if (npu_ready) begin
      valid_q <= 1'b0;
    end
  end

  assign npu_valid = valid_q && both_rst_n;

  // Cut an open flow after a core reset, once its offered beat is taken
  always_ff @(posedge clk_core) begin
    if (!both_rst_n) begin
      open_q <= 1'b0;
      cut_pending <= 1'b0;
    end
    else begin
      if (!rst_n && open_q)
        open_q <= 1'b0;
      else if (load)
        open_q <= beat_count != LAST_BEAT;
      if (!rst_n && open_q)
        cut_pending <= 1'b1;
      else if (!valid_q)
        cut_pending <= 1'b0;
    end
  end

  assign cut_o = cut_pending && !valid_q;

endmodule
