// ISP intake and frame buffer unit bench

`timescale 1ns/1ps

module isp_rx_tb;

  localparam real HALF = 0.347;
  localparam int FIRST_BEATS = 384;
  localparam int SECOND_BEATS = 768;
  localparam int FLOW_BEATS = 1536;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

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

  logic         isp_valid;
  logic [127:0] isp_data;
  logic         isp_last;
  logic         isp_ready;
  logic         load_start;
  logic         init_flow;
  logic         load_done;
  logic         fb_we;
  logic         fb_frame;
  logic         fb_parity;
  logic [8:0]   fb_addr;
  logic [127:0] fb_data;
  logic         ld_valid;
  logic [3:0]   ld_tile;
  logic [7:0]   ld_addr;
  logic [255:0] ld_word;
  logic         short_pulse;
  logic         long_pulse;
  logic         drop_pulse;

  logic [3:0]   rd1_en;
  logic [35:0]  rd1_addr;
  logic [255:0] rd1_data;
  logic         rd0_en;
  logic [1:0]   rd0_bank;
  logic [7:0]   rd0_addr;
  logic [63:0]  rd0_data;

  beat_t        isp_queue[$];
  int           gap_percent;
  int           beats_taken;
  logic         ready_seen;
  int           short_count;
  int           long_count;
  int           drop_count;
  int           done_count;
  int           ld_count;
  int           errors;

  logic [127:0] first_expect [FIRST_BEATS];
  logic [127:0] second_expect [SECOND_BEATS];
  logic [127:0] flow_expect [FLOW_BEATS];
  logic [255:0] state_seen [12][256];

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

  ofe_isp_rx dut (
    .clk_core     (clk_core),
    .sync_n       (core_sync_n),
    .rst_n        (core_rst_n),
    .both_rst_n   (both_rst_n),
    .test_en_i    (1'b0),
    .isp_valid    (isp_valid),
    .isp_data     (isp_data),
    .isp_last     (isp_last),
    .isp_ready    (isp_ready),
    .load_start_i (load_start),
    .init_flow_i  (init_flow),
    .load_done_o  (load_done),
    .fb_we_o      (fb_we),
    .fb_frame_o   (fb_frame),
    .fb_parity_o  (fb_parity),
    .fb_addr_o    (fb_addr),
    .fb_data_o    (fb_data),
    .ld_valid_o   (ld_valid),
    .ld_tile_o    (ld_tile),
    .ld_addr_o    (ld_addr),
    .ld_word_o    (ld_word),
    .short_o      (short_pulse),
    .long_o       (long_pulse),
    .drop_o       (drop_pulse)
  );

  ofe_frame_buf u_frame_buf (
    .clk_core   (clk_core),
    .test_en_i  (1'b0),
    .we_i       (fb_we),
    .frame_i    (fb_frame),
    .parity_i   (fb_parity),
    .addr_i     (fb_addr),
    .data_i     (fb_data),
    .rd1_en_i   (rd1_en),
    .rd1_addr_i (rd1_addr),
    .rd1_data_o (rd1_data),
    .rd0_en_i   (rd0_en),
    .rd0_bank_i (rd0_bank),
    .rd0_addr_i (rd0_addr),
    .rd0_data_o (rd0_data)
  );

  // ISP source: holds each beat until it is taken, with random gaps
  initial begin
    isp_valid = 1'b0;
    isp_last = 1'b0;
    isp_data = '0;
    ready_seen = 1'b0;
    forever begin
      @(negedge clk_core);
      if (isp_valid && ready_seen) begin
        void'(isp_queue.pop_front());
        beats_taken++;
        isp_valid = 1'b0;
      end
      if (!isp_valid && isp_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        isp_valid = 1'b1;
        isp_data = isp_queue[0].data;
        isp_last = isp_queue[0].last;
      end
      ready_seen = isp_ready;
    end
  end

  // Monitor events, load words and the ready gating
  always @(negedge clk_core) begin
    if (short_pulse)
      short_count++;
    if (long_pulse)
      long_count++;
    if (drop_pulse)
      drop_count++;
    if (load_done)
      done_count++;
    if (ld_valid) begin
      ld_count++;
      state_seen[ld_tile][ld_addr] = ld_word;
    end
    if (!core_sync_n && isp_ready) begin
      $display("ERROR: isp_ready high while the core reset is asserted at %0t", $time);
      errors++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Queue a packet of count beats with isp_last on beat last_index (none if negative)
  task automatic queue_packet(input logic [127:0] beats[], input int count, input int last_index);
    beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.data = (index < beats.size()) ? beats[index] : random_beat();
      beat.last = index == last_index;
      isp_queue.push_back(beat);
    end
  endtask

  task automatic new_frames();
    foreach (first_expect[index])
      first_expect[index] = random_beat();
    foreach (second_expect[index])
      second_expect[index] = random_beat();
    foreach (flow_expect[index])
      flow_expect[index] = random_beat();
  endtask

  task automatic queue_first();
    queue_packet(first_expect, FIRST_BEATS, FIRST_BEATS - 1);
  endtask

  task automatic queue_second();
    queue_packet(second_expect, SECOND_BEATS, SECOND_BEATS - 1);
  endtask

  task automatic queue_flow();
    queue_packet(flow_expect, FLOW_BEATS, FLOW_BEATS - 1);
  endtask

  task automatic start_load(input logic with_flow);
    init_flow = with_flow;
    load_start = 1'b1;
    @(negedge clk_core);
    load_start = 1'b0;
  endtask

  task automatic wait_done(input int count);
    int cycles;
    cycles = 0;
    while (done_count < count && cycles < 20000) begin
      @(negedge clk_core);
      cycles++;
    end
    check(done_count == count, "load phase ends");
    core_cycles(4);
  endtask

  function automatic logic [14:0] saturate(input logic [15:0] value);
    if ($signed(value) > 16'sd16383)
      return 15'h3FFF;
    if ($signed(value) < -16'sd16384)
      return 15'h4000;
    return value[14:0];
  endfunction

  // Read both frames back through the warp unit's ports
  task automatic check_frames();
    int mismatches;
    logic [63:0] expected;
    mismatches = 0;

    for (int y = 0; y < 64; y++) begin
      for (int k = 0; k < 12; k++) begin
        rd0_en = 1'b1;
        rd0_bank = 2'(2 * (y % 2) + (k % 2));
        rd0_addr = 8'((y / 2) * 6 + k / 2);
        @(negedge clk_core);
        rd0_en = 1'b0;
        core_cycles(1);
        expected = first_expect[y * 6 + k / 2][64 * (k % 2) +: 64];
        if (rd0_data !== expected)
          mismatches++;
      end
    end

    for (int address = 0; address < 384; address++) begin
      rd1_en = 4'hF;
      for (int bank = 0; bank < 4; bank++)
        rd1_addr[9 * bank +: 9] = 9'(address);
      @(negedge clk_core);
      rd1_en = 4'h0;
      core_cycles(1);
      for (int bank = 0; bank < 4; bank++) begin
        int row;
        int word;
        row = 2 * (address / 8) + bank / 2;
        word = 2 * (address % 8) + bank % 2;
        expected = second_expect[row * 8 + word / 2][64 * (word % 2) +: 64];
        if (rd1_data[64 * bank +: 64] !== expected)
          mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("frame buffer contents, %0d words wrong", mismatches));
  endtask

  // Compare every state word that the initial flow wrote
  task automatic check_flow();
    int mismatches;
    logic [255:0] expected;
    mismatches = 0;
    for (int beat = 0; beat < FLOW_BEATS; beat++) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] pair;
        pair = flow_expect[beat][64 * half +: 64];
        expected = {98'd0, saturate(pair[63:48]), saturate(pair[47:32]),
                    98'd0, saturate(pair[31:16]), saturate(pair[15:0])};
        if (state_seen[beat / 128][{beat[6:0], half[0]}] !== expected)
          mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("initial flow words, %0d wrong", mismatches));
  endtask

  task automatic core_reset(input real offset);
    #offset;
    rst_core_n = 1'b0;
    core_cycles(4);
    #offset;
    rst_core_n = 1'b1;
  endtask

  task automatic wait_taken(input int count);
    while (beats_taken < count)
      @(negedge clk_core);
  endtask

  int taken_before;
  logic [127:0] short_beats[];

  initial begin
    errors = 0;
    gap_percent = 30;
    beats_taken = 0;
    short_count = 0;
    long_count = 0;
    drop_count = 0;
    done_count = 0;
    ld_count = 0;
    load_start = 1'b0;
    init_flow = 1'b0;
    rd0_en = 1'b0;
    rd0_bank = '0;
    rd0_addr = '0;
    rd1_en = '0;
    rd1_addr = '0;

    // Power up with both resets
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #10.3;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_cycles(6);

    $display("isp_rx: frames and initial flow with random gaps");
    new_frames();
    queue_first();
    queue_second();
    queue_flow();
    core_cycles(20);
    check(beats_taken == 0 && !isp_ready, "no beat taken before the job expects one");
    start_load(1'b1);
    wait_done(1);
    check_frames();
    check_flow();
    check(ld_count == 2 * FLOW_BEATS, $sformatf("%0d load words for the initial flow", ld_count));
    check(short_count == 0 && long_count == 0 && drop_count == 0, "no events on good packets");

    $display("isp_rx: no beat taken between jobs");
    new_frames();
    taken_before = beats_taken;
    queue_first();
    core_cycles(50);
    check(beats_taken == taken_before && !isp_ready, "isp_ready stays low with no job");

    $display("isp_rx: short, long and missing-last frames");
    ld_count = 0;
    gap_percent = 0;
    short_beats = new[FIRST_BEATS];
    foreach (short_beats[index])
      short_beats[index] = random_beat();
    isp_queue.delete();
    queue_packet(short_beats, FIRST_BEATS - 10, FIRST_BEATS - 11);
    queue_first();
    queue_packet(short_beats, SECOND_BEATS + 5, SECOND_BEATS + 4);
    queue_packet(short_beats, SECOND_BEATS, -1);
    queue_packet(short_beats, 20, 19);
    queue_second();
    start_load(1'b0);
    wait_done(2);
    check_frames();
    check(short_count == 1, $sformatf("ISP_SHORT raised %0d times", short_count));
    check(long_count == 2, $sformatf("ISP_LONG raised %0d times", long_count));
    check(ld_count == 0, "no load words without INIT_FLOW");

    $display("isp_rx: short initial flow");
    new_frames();
    queue_first();
    queue_second();
    queue_packet(short_beats, 1001, 1000);
    queue_flow();
    start_load(1'b1);
    wait_done(3);
    check_frames();
    check_flow();
    check(short_count == 2, "ISP_SHORT on a short initial flow");

    $display("isp_rx: core reset in mid-frame");
    gap_percent = 20;
    new_frames();
    queue_first();
    queue_packet(short_beats, SECOND_BEATS, SECOND_BEATS - 1);
    taken_before = beats_taken;
    start_load(1'b0);
    wait_taken(taken_before + FIRST_BEATS + 300);
    core_reset(0.23);
    check(drop_count == 0, "ISP_DROP waits for the reset to end");
    core_cycles(4);
    check(drop_count == 1, "ISP_DROP after a core reset in mid-frame");
    wait_taken(taken_before + FIRST_BEATS + SECOND_BEATS);
    core_cycles(4);
    check(!isp_ready, "isp_ready falls once the open packet is discarded");
    queue_first();
    queue_second();
    start_load(1'b0);
    wait_done(4);
    check_frames();
    check(long_count == 2 && short_count == 2, "no length events from the discarded packet");

    $display("isp_rx: core reset between frames");
    new_frames();
    queue_first();
    taken_before = beats_taken;
    start_load(1'b0);
    wait_taken(taken_before + FIRST_BEATS);
    core_cycles(3);
    core_reset(0.51);
    core_cycles(20);
    check(!isp_ready && drop_count == 1, "nothing to discard after a reset between packets");
    queue_first();
    queue_second();
    start_load(1'b0);
    wait_done(5);
    check_frames();
    check(drop_count == 1 && long_count == 2 && short_count == 2, "next frame taken whole after the reset");

    core_cycles(4);
    if (errors == 0)
      $display("PASS isp_rx");
    else
      $display("FAIL isp_rx: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL isp_rx: watchdog");
    $finish;
  end

endmodule
