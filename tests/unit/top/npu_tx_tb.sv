// NPU output unit bench

`timescale 1ns/1ps

module npu_tx_tb;

  localparam real HALF = 0.347;
  localparam int FLOW_BEATS = 1536;

  // Command register, three registers a tile each way and the unload read
  localparam int BASE_LATENCY = 8;

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         core_sync_n;
  logic         core_rst_n;
  logic         cfg_sync_n;
  logic         cfg_rst_n;
  logic         both_rst_n;
  logic         tile_rst_n;

  logic         start;
  logic         macro;
  logic         done_pulse;
  logic         cut_pulse;
  logic         req_valid;
  logic [3:0]   req_tile;
  logic [7:0]   req_addr;
  logic         req_macro;
  logic         ul_valid;
  logic [255:0] ul_word;
  logic         npu_valid;
  logic [127:0] npu_data;
  logic         npu_last;
  logic         npu_ready;

  logic [255:0] state [2][12][256];
  logic [255:0] schedule [int];
  int           cycle;
  int           ready_percent;
  int           beats_seen;
  int           done_count;
  int           cut_count;
  int           requests;
  int           errors;
  logic         offered;
  logic         ready_seen;
  logic [127:0] offered_data;
  logic         offered_last;
  logic         expect_macro;

  // Clocks rise together, clk_cfg at half the rate
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    #1;
    forever begin
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #HALF;
      clk_core = 1'b0;
      #HALF;
      clk_core = 1'b1;
      clk_cfg = 1'b0;
      #HALF;
      clk_core = 1'b0;
      #HALF;
    end
  end

  ofe_reset_ctrl u_reset (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode   (1'b0),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .cfg_sync_n  (cfg_sync_n),
    .cfg_rst_n   (cfg_rst_n),
    .both_rst_n  (both_rst_n),
    .tile_rst_n  (tile_rst_n)
  );

  ofe_npu_tx dut (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .both_rst_n  (both_rst_n),
    .test_en_i   (1'b0),
    .start_i     (start),
    .macro_i     (macro),
    .done_o      (done_pulse),
    .cut_o       (cut_pulse),
    .req_valid_o (req_valid),
    .req_tile_o  (req_tile),
    .req_addr_o  (req_addr),
    .req_macro_o (req_macro),
    .ul_valid_i  (ul_valid),
    .ul_word_i   (ul_word),
    .npu_valid   (npu_valid),
    .npu_data    (npu_data),
    .npu_last    (npu_last),
    .npu_ready   (npu_ready)
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Tile row: a word returns four cycles later for each tile further east,
  // with no back-pressure; a core reset clears the words in flight
  always @(negedge clk_core) begin
    cycle++;
    if (!core_rst_n) begin
      schedule.delete();
    end
    else if (req_valid) begin
      int arrival;
      arrival = cycle + BASE_LATENCY + 4 * int'(req_tile);
      requests++;
      check(req_macro == expect_macro, "UNLOAD names the current macro");
      check(!schedule.exists(arrival), "two words meet on the unload chain");
      schedule[arrival] = state[req_macro][req_tile][req_addr];
    end
    ul_valid = schedule.exists(cycle);
    ul_word = ul_valid ? schedule[cycle] : 'x;
    if (ul_valid)
      schedule.delete(cycle);
  end

  function automatic logic [127:0] expected_beat(input logic flow_macro, input int beat);
    logic [255:0] low_word;
    logic [255:0] high_word;
    logic [29:0]  pixels [4];
    logic [127:0] result;
    low_word = state[flow_macro][(2 * beat) / 256][(2 * beat) % 256];
    high_word = state[flow_macro][(2 * beat + 1) / 256][(2 * beat + 1) % 256];
    pixels[0] = low_word[29:0];
    pixels[1] = low_word[157:128];
    pixels[2] = high_word[29:0];
    pixels[3] = high_word[157:128];
    for (int pixel = 0; pixel < 4; pixel++) begin
      result[32 * pixel +: 16] = {pixels[pixel][14], pixels[pixel][14:0]};
      result[32 * pixel + 16 +: 16] = {pixels[pixel][29], pixels[pixel][29:15]};
    end
    return result;
  endfunction

  // NPU sink: checks each beat and that an offered beat is held
  always @(negedge clk_core) begin
    if (offered && ready_seen) begin
      check(offered_data == expected_beat(expect_macro, beats_seen), $sformatf("beat %0d data", beats_seen));
      check(offered_last == (beats_seen == FLOW_BEATS - 1), $sformatf("beat %0d last", beats_seen));
      beats_seen++;
    end
    else if (offered) begin
      check(npu_valid && npu_data == offered_data && npu_last == offered_last, "offered beat held until taken");
    end
    if (done_pulse)
      done_count++;
    if (cut_pulse)
      cut_count++;
    npu_ready = $urandom_range(99) < ready_percent;
    offered = npu_valid;
    offered_data = npu_data;
    offered_last = npu_last;
    ready_seen = npu_ready;
  end

  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic start_flow(input logic flow_macro);
    beats_seen = 0;
    expect_macro = flow_macro;
    macro = flow_macro;
    start = 1'b1;
    @(negedge clk_core);
    start = 1'b0;
  endtask

  task automatic wait_beats(input int count);
    int cycles;
    cycles = 0;
    while (beats_seen < count && cycles < 60000) begin
      @(negedge clk_core);
      cycles++;
    end
    check(beats_seen == count, $sformatf("%0d of %0d beats arrive", beats_seen, count));
  endtask

  int done_before;
  int seen_before;

  initial begin
    errors = 0;
    cycle = 0;
    requests = 0;
    beats_seen = 0;
    done_count = 0;
    cut_count = 0;
    ready_percent = 100;
    start = 1'b0;
    macro = 1'b0;
    expect_macro = 1'b0;
    foreach (state[m, t, a])
      state[m][t][a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    // Power up with both resets
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #10.3;
    check(npu_valid === 1'b0, "npu_valid low in reset");
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_cycles(6);

    $display("npu_tx: flow from macro 1 with random stalls");
    ready_percent = 50;
    start_flow(1'b1);
    wait_beats(FLOW_BEATS);
    core_cycles(4);
    check(done_count == 1, "DONE after the last beat");
    check(requests == 2 * FLOW_BEATS, $sformatf("%0d unload requests", requests));

    $display("npu_tx: flow from macro 0 with long stalls");
    ready_percent = 0;
    start_flow(1'b0);
    core_cycles(300);
    check(beats_seen == 0 && npu_valid, "first beat offered during the stall");
    ready_percent = 100;
    wait_beats(200);
    ready_percent = 0;
    core_cycles(500);
    ready_percent = 90;
    wait_beats(1000);
    ready_percent = 5;
    wait_beats(1100);
    ready_percent = 70;
    wait_beats(FLOW_BEATS);
    core_cycles(4);
    check(done_count == 2, "DONE after the second flow");

    $display("npu_tx: core reset during a stall");
    ready_percent = 60;
    start_flow(1'b1);
    wait_beats(500);
    ready_percent = 0;
    core_cycles(100);
    seen_before = beats_seen;
    check(npu_valid, "beat offered at the reset");
    #0.31;
    rst_core_n = 1'b0;
    core_cycles(5);
    rst_core_n = 1'b1;
    core_cycles(30);
    check(npu_valid && beats_seen == seen_before, "beat still offered after the reset");
    check(cut_count == 0, "no NPU_CUT while the beat waits");
    ready_percent = 100;
    core_cycles(300);
    check(beats_seen == seen_before + 1, $sformatf("only the offered beat follows the reset (%0d)", beats_seen - seen_before));
    check(cut_count == 1, "NPU_CUT after the offered beat is taken");
    check(done_count == 2, "no DONE for a cut flow");

    $display("npu_tx: full flow after the cut");
    ready_percent = 80;
    start_flow(1'b0);
    wait_beats(FLOW_BEATS);
    core_cycles(4);
    check(done_count == 3, "DONE after the flow that follows a cut");

    $display("npu_tx: core reset with no flow open");
    done_before = done_count;
    rst_core_n = 1'b0;
    core_cycles(5);
    rst_core_n = 1'b1;
    core_cycles(30);
    check(cut_count == 1 && !npu_valid && done_count == done_before, "no NPU_CUT without an open flow");

    $display("npu_tx: core reset before the first beat is taken");
    ready_percent = 0;
    start_flow(1'b1);
    core_cycles(200);
    rst_core_n = 1'b0;
    core_cycles(5);
    rst_core_n = 1'b1;
    core_cycles(20);
    ready_percent = 100;
    core_cycles(100);
    check(beats_seen == 1 && cut_count == 2, "first beat taken, then NPU_CUT");

    core_cycles(4);
    if (errors == 0)
      $display("PASS npu_tx");
    else
      $display("FAIL npu_tx: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #500000;
    $display("FAIL npu_tx: watchdog");
    $finish;
  end

endmodule
