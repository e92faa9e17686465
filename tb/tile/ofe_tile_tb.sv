// Tile testbench

module ofe_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Lane latencies of the built tile. A netlist carries no package, so the
  // bench holds its own copy of them.
  localparam int FRONT = 10;
  localparam int BACK = 2;
  localparam int ALIGN = (FRONT + BACK) % 2;

  // Schedule offsets from the ITERATE on cmd_w_i
  localparam int READ_OFFSET = 4;
  localparam int WRITE_OFFSET = 17 + FRONT + BACK + ALIGN;
  localparam int FIRST_WRITE_OFFSET = 25 + FRONT + BACK + ALIGN;
  localparam int ITERATE_TAIL = 17 + FRONT + BACK + ALIGN;
  localparam int ITERATION_CYCLES = 512;
  localparam int FLOW_OUT_OFFSET = 7;
  localparam int DUAL_OUT_OFFSET = 22 + FRONT;
  localparam int FLOW_IN_OFFSET = 14;
  localparam int DUAL_IN_OFFSET = 22 + FRONT;
  localparam int NEIGHBOUR_SKEW = 3;
  localparam int ROW_CYCLES = 8;

  // Chain latencies from the tile's input
  localparam int CMD_DELAY = 3;
  localparam int LOAD_WRITE_DELAY = 2;
  localparam int UNLOAD_READ_DELAY = 3;
  localparam int UNLOAD_LATENCY = 6;

  localparam logic [2:0] OP_PARAM = 3'd1;
  localparam logic [2:0] OP_ITERATE = 3'd2;
  localparam logic [2:0] OP_UNLOAD = 3'd3;

  localparam int WORDS = 256;
  localparam int ROWS = 64;
  localparam int MAX_STATES = 9;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_REPORTS = 20;
  localparam int NEVER = 32'h7fffffff;

  // Ports
  logic         clk_core = 1'b0;
  logic [3:0]   tile_id;
  logic         rst_w_n = 1'b0;
  logic         rst_e_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  cmd_w_i = '0;
  logic [23:0]  cmd_e_o;
  logic [269:0] ld_w_i = '0;
  logic [269:0] ld_e_o;
  logic [256:0] ul_e_i = '0;
  logic [256:0] ul_w_o;
  logic [21:0]  halo_w_i = '0;
  logic [21:0]  halo_e_o;
  logic [29:0]  halo_e_i = '0;
  logic [29:0]  halo_w_o;
  logic [7:0]   scan_w_i = '0;
  logic [7:0]   scan_e_o;
  logic [7:0]   scan_e_i = '0;
  logic [7:0]   scan_w_o;
  logic [7:0]   mem0_addr;
  logic         mem0_ce;
  logic         mem0_we;
  logic [7:0]   mem1_addr;
  logic         mem1_ce;
  logic         mem1_we;
  logic [255:0] mem_wd;
  logic [255:0] mem0_rd;
  logic [255:0] mem1_rd;

  ofe_tile dut (
    .clk_core  (clk_core),
    .tile_id   (tile_id),
    .rst_w_n   (rst_w_n),
    .rst_e_n   (rst_e_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cmd_w_i   (cmd_w_i),
    .cmd_e_o   (cmd_e_o),
    .ld_w_i    (ld_w_i),
    .ld_e_o    (ld_e_o),
    .ul_e_i    (ul_e_i),
    .ul_w_o    (ul_w_o),
    .halo_w_i  (halo_w_i),
    .halo_e_o  (halo_e_o),
    .halo_e_i  (halo_e_i),
    .halo_w_o  (halo_w_o),
    .scan_w_i  (scan_w_i),
    .scan_e_o  (scan_e_o),
    .scan_e_i  (scan_e_i),
    .scan_w_o  (scan_w_o),
    .mem0_addr (mem0_addr),
    .mem0_ce   (mem0_ce),
    .mem0_we   (mem0_we),
    .mem1_addr (mem1_addr),
    .mem1_ce   (mem1_ce),
    .mem1_we   (mem1_we),
    .mem_wd    (mem_wd),
    .mem0_rd   (mem0_rd),
    .mem1_rd   (mem1_rd)
  );

  ofe_sram_256x256 u_mem0 (
    .clk_i  (clk_core),
    .ce_i   (mem0_ce),
    .we_i   (mem0_we),
    .addr_i (mem0_addr),
    .wd_i   (mem_wd),
    .rd_o   (mem0_rd)
  );

  ofe_sram_256x256 u_mem1 (
    .clk_i  (clk_core),
    .ce_i   (mem1_ce),
    .we_i   (mem1_we),
    .addr_i (mem1_addr),
    .wd_i   (mem_wd),
    .rd_o   (mem1_rd)
  );

  // Run settings
  string test_name = "iterate";
  string case_name = "tile_mixed";
  int tile = 5;
  int load_macro = 0;
  int seed = 1;
  real period_ns = 0.694;
  bit narrow_halo = 1'b0;

  // Model data: the start state and the state after each iteration
  logic [255:0] state_words [MAX_STATES * WORDS];
  logic [21:0]  west_links [(MAX_STATES - 1) * ROWS];
  logic [29:0]  east_links [(MAX_STATES - 1) * ROWS];
  logic [15:0]  settings [4];
  int states = 0;

  // Expected macro accesses, keyed by cycle
  typedef enum logic [1:0] {LOAD, ITERATION, UNLOAD} purpose_t;

  typedef struct packed {
    purpose_t     purpose;
    logic         we;
    logic [7:0]   addr;
    logic [255:0] word;
    logic [7:0]   state;
  } access_t;

  access_t macro0_plan [int];
  access_t macro1_plan [int];

  // Expected outputs and neighbour inputs, keyed by cycle
  logic [29:0]  flow_out_plan [int];
  logic [21:0]  dual_out_plan [int];
  logic [29:0]  flow_in_plan [int];
  logic [21:0]  dual_in_plan [int];
  logic [255:0] unload_plan [int];
  bit           unload_slot [int];

  // Cycle count and input history
  int cycle = 0;
  logic [23:0]  cmd_history [8];
  logic [269:0] ld_history [8];
  logic [256:0] ul_history [8];
  logic         rst_history [8];

  // Judgement window and tallies
  int judge_from = NEVER;
  int judge_until = NEVER;
  int errors = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int unloads_checked = 0;
  int idle_words_checked = 0;
  int halos_checked = 0;
  int chain_cycles_checked = 0;
  int iteration_period = 0;
  int previous_start = 0;

  // Stimulus position
  int drive_cycle = 0;
  int iterate_end = 0;
  int east_quiet_from = NEVER;
  int east_quiet_until = NEVER;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = $urandom;
    return word;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Compare command and load items. Only the valid bit of an idle item is
  // compared, because no rule fixes its payload on these chains.
  function automatic bit same_item(logic [269:0] actual, logic [269:0] expected, int width);
    if (actual[width - 1] !== expected[width - 1])
      return 1'b0;
    return expected[width - 1] !== 1'b1 || actual === expected;
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_REPORTS)
      $display("further errors are counted but not printed");
  endtask

  // Compare two pixels field by field
  function automatic string pixel_difference(logic [127:0] expected, logic [127:0] actual);
    string names [10] = '{"u1", "u2", "pu1", "pu2", "pv1", "pv2", "gx", "gy", "rho0", "thr"};
    int lows [10] = '{0, 15, 30, 41, 52, 63, 74, 85, 96, 112};
    int widths [10] = '{15, 15, 11, 11, 11, 11, 11, 11, 16, 16};
    string text = "";
    for (int field = 0; field < 10; field++) begin
      logic [15:0] want;
      logic [15:0] got;
      want = 16'((expected >> lows[field]) & ((128'd1 << widths[field]) - 1));
      got = 16'((actual >> lows[field]) & ((128'd1 << widths[field]) - 1));
      if (want !== got)
        text = {text, $sformatf(" %s %h (expected %h)", names[field], got, want)};
    end
    return text == "" ? " equal" : text;
  endfunction

  function automatic string word_difference(logic [255:0] expected, logic [255:0] actual);
    return {"even pixel", pixel_difference(expected[127:0], actual[127:0]),
            "; odd pixel", pixel_difference(expected[255:128], actual[255:128])};
  endfunction

  task automatic give_up(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Read the case files
  task automatic read_case();
    string folder;
    string paths [4];
    folder = $sformatf("tests/cases/%s/", case_name);
    paths = '{{folder, "settings.hex"}, $sformatf("%stile%02d_state.hex", folder, tile),
              $sformatf("%stile%02d_west.hex", folder, tile), $sformatf("%stile%02d_east.hex", folder, tile)};
    foreach (paths[index]) begin
      int handle;
      handle = $fopen(paths[index], "r");
      if (handle == 0)
        give_up({"cannot open ", paths[index]});
      $fclose(handle);
    end

    foreach (settings[index])
      settings[index] = '0;
    $readmemh(paths[0], settings);
    $readmemh(paths[1], state_words);
    $readmemh(paths[2], west_links);
    $readmemh(paths[3], east_links);
    states = settings[3] + 1;
    if (states < 2 || states > MAX_STATES)
      give_up($sformatf("%s holds %0d iterations", paths[0], settings[3]));
    $display("case %s, tile %0d: %0d iterations, TAU_THETA %0d, THETA %0d, LAMBDA_THETA %0d", case_name, tile,
             states - 1, settings[0], settings[1], settings[2]);
  endtask

  // Plan one macro access
  task automatic plan_access(int macro, int at, purpose_t purpose, logic we, int addr, logic [255:0] word,
                             int state);
    access_t access;
    access.purpose = purpose;
    access.we = we;
    access.addr = 8'(addr);
    access.word = word;
    access.state = 8'(state);
    if (macro == 0 ? macro0_plan.exists(at) : macro1_plan.exists(at))
      report_error($sformatf("bench plans two accesses of macro %0d in cycle %0d", macro, at));
    if (macro == 0)
      macro0_plan[at] = access;
    else
      macro1_plan[at] = access;
  endtask

  // Plan the accesses, halo values and neighbour links of one ITERATE
  task automatic plan_iterate(int t0, int count, int first_macro, int first_state);
    for (int n = 0; n < count; n++) begin
      int state;
      int source;
      state = first_state + n;
      source = first_macro ^ (n & 1);

      for (int y = 0; y < ROWS; y++) begin
        int row;
        logic [127:0] column7;
        row = ROWS * n + y;

        // Plan the reads and writes of the row
        for (int j = 0; j < 4; j++) begin
          int word;
          int address;
          int write_offset;
          word = WORDS * n + 4 * y + j;
          address = 4 * y + j;
          write_offset = j == 0 ? FIRST_WRITE_OFFSET : WRITE_OFFSET;
          plan_access(source, t0 + READ_OFFSET + 2 * word, ITERATION, 1'b0, address, '0, state);
          plan_access(1 - source, t0 + write_offset + 2 * word, ITERATION, 1'b1, address,
                      state_words[(state + 1) * WORDS + address], state + 1);
        end

        // Plan the halo outputs
        column7 = state_words[(state + 1) * WORDS + 4 * y + 3][255:128];
        for (int k = 0; k < ROW_CYCLES; k++) begin
          flow_out_plan[t0 + FLOW_OUT_OFFSET + ROW_CYCLES * row + k] = state_words[state * WORDS + 4 * y][29:0];
          dual_out_plan[t0 + DUAL_OUT_OFFSET + ROW_CYCLES * row + k] = {column7[62:52], column7[40:30]};
        end

        // Drive the neighbours' halo outputs, or only the cycle in which the tile takes them
        if (narrow_halo) begin
          flow_in_plan[t0 + FLOW_IN_OFFSET + ROW_CYCLES * row] = east_links[state * ROWS + y];
          dual_in_plan[t0 + DUAL_IN_OFFSET + ROW_CYCLES * row] = west_links[state * ROWS + y];
        end
        else begin
          for (int k = 0; k < ROW_CYCLES; k++) begin
            flow_in_plan[t0 + NEIGHBOUR_SKEW + FLOW_OUT_OFFSET + ROW_CYCLES * row + k] = east_links[state * ROWS + y];
            dual_in_plan[t0 - NEIGHBOUR_SKEW + DUAL_OUT_OFFSET + ROW_CYCLES * row + k] = west_links[state * ROWS + y];
          end
        end
      end
    end
  endtask

  // Drop every plan after a cycle, when a reset cuts the work short
  task automatic drop_plans_after(int last);
    int keys [$];
    foreach (macro0_plan[at]) if (at > last) keys.push_back(at);
    foreach (keys[index]) macro0_plan.delete(keys[index]);
    keys = {};
    foreach (macro1_plan[at]) if (at > last) keys.push_back(at);
    foreach (keys[index]) macro1_plan.delete(keys[index]);
    keys = {};
    foreach (flow_out_plan[at]) if (at > last) keys.push_back(at);
    foreach (keys[index]) flow_out_plan.delete(keys[index]);
    keys = {};
    foreach (dual_out_plan[at]) if (at > last) keys.push_back(at);
    foreach (keys[index]) dual_out_plan.delete(keys[index]);
    keys = {};
    foreach (flow_in_plan[at]) if (at > last) keys.push_back(at);
    foreach (keys[index]) flow_in_plan.delete(keys[index]);
    keys = {};
    foreach (dual_in_plan[at]) if (at > last) keys.push_back(at);
    foreach (keys[index]) dual_in_plan.delete(keys[index]);
    keys = {};
    foreach (unload_plan[at]) if (at > last) keys.push_back(at);
    foreach (keys[index]) unload_plan.delete(keys[index]);
  endtask

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  // Watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    give_up($sformatf("watchdog expired after %0d cycles", cycle));
  end

  // Record the inputs on the rising edge, as the tile takes them. The stimulus
  // changes them on the falling edge, where reading them would race with it.
  always @(posedge clk_core) begin
    cmd_history[cycle & 7] = cmd_w_i;
    ld_history[cycle & 7] = ld_w_i;
    ul_history[cycle & 7] = ul_e_i;
    rst_history[cycle & 7] = rst_w_n;
    cycle <= cycle + 1;
  end

  // Expected unload chain output. The tile's word register loads only with a
  // valid item, and from ul_e_i in every cycle of its reset.
  logic [256:0] unload_expected = '0;
  logic [255:0] unload_held = '0;
  bit           unload_from_east = 1'b0;

  task automatic expect_unload(int at);
    logic [256:0] east;
    east = ul_history[(at - 1) & 7];
    unload_from_east = 1'b0;
    if (at >= 2 && rst_history[(at - 2) & 7] !== 1'b1) begin
      unload_expected = {1'b0, east[255:0]};
    end
    else if (unload_plan.exists(at)) begin
      unload_expected = {1'b1, unload_plan[at]};
    end
    else if (east[256] === 1'b1) begin
      unload_expected = east;
      unload_from_east = 1'b1;
    end
    else begin
      unload_expected = {1'b0, unload_held};
    end
    unload_held = unload_expected[255:0];
  endtask

  // Drive the neighbour links and the unload chain's east input
  always @(negedge clk_core) begin
    if (flow_in_plan.exists(cycle))
      halo_e_i <= flow_in_plan[cycle];
    else
      halo_e_i <= 30'($urandom);
    if (dual_in_plan.exists(cycle))
      halo_w_i <= dual_in_plan[cycle];
    else
      halo_w_i <= 22'($urandom);
    if (unload_slot.exists(cycle) || (cycle >= east_quiet_from && cycle < east_quiet_until))
      ul_e_i <= {1'b0, random_word()};
    else
      ul_e_i <= {chance(50), random_word()};
  end

  // Check one macro's pins against its plan
  task automatic check_macro(int macro, logic ce, logic we, logic [7:0] addr);
    access_t access;
    bit planned;
    planned = macro == 0 ? macro0_plan.exists(cycle) : macro1_plan.exists(cycle);
    if (!planned) begin
      if (ce !== 1'b0)
        report_error($sformatf("macro %0d: access (we %b, address %0d) where none is due", macro, we, addr));
      return;
    end

    // Take the plan out in an if and else. A conditional expression may read
    // both arrays, and reading a missing key adds it.
    if (macro == 0) begin
      access = macro0_plan[cycle];
      macro0_plan.delete(cycle);
    end
    else begin
      access = macro1_plan[cycle];
      macro1_plan.delete(cycle);
    end

    if (ce !== 1'b1 || we !== access.we || addr !== access.addr) begin
      report_error($sformatf("macro %0d: ce %b we %b address %0d, expected a %0s of address %0d (state %0d)",
                             macro, ce, we, addr, access.we ? "write" : "read", access.addr, access.state));
      return;
    end

    // Check a written word
    if (access.we) begin
      writes_checked++;
      if (mem_wd !== access.word)
        report_error($sformatf("macro %0d: word %0d (row %0d, word %0d) of state %0d differs: %s", macro,
                               access.addr, access.addr / 4, access.addr % 4, access.state,
                               word_difference(access.word, mem_wd)));
      if (access.purpose == ITERATION && access.addr == 8'(WORDS - 4))
        $display("cycle %0d: state %0d written to macro %0d, %0d writes checked, %0d errors", cycle, access.state,
                 macro, writes_checked, errors);
      return;
    end

    // Time the iterations by their first reads
    reads_checked++;
    if (access.purpose == ITERATION && access.addr == 8'd0) begin
      if (previous_start != 0) begin
        if (iteration_period != 0 && cycle - previous_start != iteration_period)
          report_error($sformatf("iteration period %0d after %0d", cycle - previous_start, iteration_period));
        iteration_period = cycle - previous_start;
      end
      previous_start = cycle;
    end
  endtask

  // Check the outputs in the middle of each cycle
  always @(negedge clk_core) begin
    int at;
    at = cycle;
    expect_unload(at);

    if (at >= 2 && rst_e_n !== rst_history[(at - 1) & 7])
      report_error($sformatf("rst_e_n %b, expected %b", rst_e_n, rst_history[(at - 1) & 7]));

    if (at >= judge_from && at <= judge_until) begin
      chain_cycles_checked++;

      // Check the chain feedthroughs and unloaded words
      if (!same_item(cmd_e_o, cmd_history[(at - CMD_DELAY) & 7], 24))
        report_error($sformatf("cmd_e_o %h, expected %h", cmd_e_o, cmd_history[(at - CMD_DELAY) & 7]));
      if (!same_item(ld_e_o, ld_history[(at - 1) & 7], 270))
        report_error($sformatf("ld_e_o %h, expected %h", ld_e_o, ld_history[(at - 1) & 7]));
      if (unload_plan.exists(at)) begin
        unloads_checked++;
        if (ul_w_o !== unload_expected)
          report_error($sformatf("ul_w_o valid %b, expected an unloaded word: %s", ul_w_o[256],
                                 word_difference(unload_plan[at], ul_w_o[255:0])));
        unload_plan.delete(at);
      end
      else if (unload_from_east) begin
        if (ul_w_o !== unload_expected)
          report_error($sformatf("ul_w_o %h, expected the east input %h", ul_w_o, unload_expected));
      end
      else begin
        idle_words_checked++;
        if (ul_w_o !== unload_expected)
          report_error($sformatf("ul_w_o %h, expected idle with the last word %h", ul_w_o, unload_expected));
      end

      // Check the macro pins
      check_macro(0, mem0_ce, mem0_we, mem0_addr);
      check_macro(1, mem1_ce, mem1_we, mem1_addr);

      // Check the halo outputs
      if (flow_out_plan.exists(at)) begin
        halos_checked++;
        if (halo_w_o !== flow_out_plan[at])
          report_error($sformatf("halo_w_o %h, expected %h", halo_w_o, flow_out_plan[at]));
        flow_out_plan.delete(at);
      end
      if (dual_out_plan.exists(at)) begin
        halos_checked++;
        if (halo_e_o !== dual_out_plan[at])
          report_error($sformatf("halo_e_o %h, expected %h", halo_e_o, dual_out_plan[at]));
        dual_out_plan.delete(at);
      end
    end
  end

  // Drive one cycle of the command and load chains
  task automatic step(logic [23:0] command, logic [269:0] load);
    @(negedge clk_core);
    drive_cycle = cycle;
    cmd_w_i <= command;
    ld_w_i <= load;
  endtask

  function automatic logic [23:0] idle_command();
    return {1'b0, 23'($urandom)};
  endfunction

  function automatic logic [269:0] idle_load();
    return {1'b0, 13'($urandom), random_word()};
  endfunction

  function automatic logic [3:0] other_tile();
    return 4'(tile + 1 + $urandom % 15);
  endfunction

  function automatic logic [269:0] foreign_load();
    return {1'b1, 1'($urandom), other_tile(), 8'($urandom), random_word()};
  endfunction

  function automatic logic [23:0] param_command(int select, logic [15:0] value);
    return {1'b1, OP_PARAM, 2'b00, 2'(select), value};
  endfunction

  function automatic logic [23:0] iterate_command(int count, int macro);
    return {1'b1, OP_ITERATE, 11'd0, 1'(macro), 8'(count)};
  endfunction

  function automatic logic [23:0] unload_command(logic [3:0] target, int address, int macro);
    return {1'b1, OP_UNLOAD, target, 8'(address), 7'd0, 1'(macro)};
  endfunction

  // Idle the command chain, with other tiles' load words passing
  task automatic idle_until(int target);
    while (drive_cycle + 1 < target)
      step(idle_command(), chance(25) ? foreign_load() : idle_load());
  endtask

  task automatic idle(int cycles);
    idle_until(drive_cycle + 1 + cycles);
  endtask

  // Reset the tile and judge its outputs again once it has settled. The
  // unload chain stays idle from the release into the judged cycles, so that
  // they show the word that the tile took in its last cycle of reset.
  task automatic reset_tile(int cycles);
    judge_until = drive_cycle;
    drop_plans_after(drive_cycle);
    rst_w_n <= 1'b0;
    idle(cycles);
    east_quiet_from = drive_cycle + 1;
    east_quiet_until = east_quiet_from + SETTLE_CYCLES + 4;
    step(idle_command(), idle_load());
    rst_w_n <= 1'b1;
    judge_from = drive_cycle + SETTLE_CYCLES;
    judge_until = NEVER;
    $display("cycle %0d: reset released, outputs judged from cycle %0d", drive_cycle, judge_from);
  endtask

  // Send the parameters, either random decoys or the case's values
  task automatic send_params(bit decoy);
    for (int select = 0; select < 3; select++) begin
      step(param_command(select, decoy ? 16'($urandom) : settings[select]), idle_load());
      if (decoy)
        step(idle_command(), idle_load());
    end
  endtask

  // Load the start state in a shuffled order, among other tiles' words
  task automatic load_state(int macro);
    int order [WORDS];
    int first;
    foreach (order[index])
      order[index] = index;
    order.shuffle();
    first = drive_cycle + 1;
    foreach (order[index]) begin
      int address;
      address = order[index];
      while (chance(30))
        step(idle_command(), chance(70) ? foreign_load() : idle_load());
      step(idle_command(), {1'b1, 1'(macro), 4'(tile), 8'(address), state_words[address]});
      plan_access(macro, drive_cycle + LOAD_WRITE_DELAY, LOAD, 1'b1, address, state_words[address], 0);
    end
    $display("cycle %0d: %0d start words loaded into macro %0d in %0d cycles", drive_cycle, WORDS, macro,
             drive_cycle + 1 - first);
  endtask

  // Issue an ITERATE and plan its work
  task automatic iterate(int count, int macro, int first_state);
    if (first_state + count >= states)
      give_up($sformatf("the case holds too few iterations for states %0d to %0d", first_state + 1,
                        first_state + count));
    step(iterate_command(count, macro), idle_load());
    if (count == 0)
      return;
    previous_start = 0;
    plan_iterate(drive_cycle, count, macro, first_state);
    iterate_end = drive_cycle + ITERATION_CYCLES * count + ITERATE_TAIL;
    $display("cycle %0d: ITERATE %0d from macro %0d (states %0d to %0d), last write due in cycle %0d",
             drive_cycle, count, macro, first_state + 1, first_state + count, iterate_end);
  endtask

  // Hold the next command until the cycle after the last write
  task automatic finish_iterate();
    idle_until(iterate_end + 1);
  endtask

  // Unload words and check them on ul_w_o, with other tiles' UNLOADs among them
  task automatic unload(int macro, int state, int words, bit shuffle, int gap_percent);
    int order [WORDS];
    foreach (order[index])
      order[index] = index;
    if (shuffle)
      order.shuffle();
    for (int index = 0; index < words; index++) begin
      int address;
      address = order[index];
      while (chance(gap_percent)) begin
        if (chance(40))
          step(unload_command(other_tile(), $urandom % WORDS, $urandom % 2), idle_load());
        else
          step(idle_command(), idle_load());
      end
      step(unload_command(4'(tile), address, macro), idle_load());
      plan_access(macro, drive_cycle + UNLOAD_READ_DELAY, UNLOAD, 1'b0, address, '0, state);
      unload_plan[drive_cycle + UNLOAD_LATENCY] = state_words[state * WORDS + address];
      unload_slot[drive_cycle + UNLOAD_LATENCY - 1] = 1'b1;
    end
    idle(UNLOAD_LATENCY + 2);
    $display("cycle %0d: %0d words of macro %0d (state %0d) unloaded, %0d errors", drive_cycle, words, macro,
             state, errors);
  endtask

  // End the run with its verdict
  task automatic finish_run();
    int missed;
    idle(SETTLE_CYCLES);
    missed = macro0_plan.num() + macro1_plan.num() + unload_plan.num() + flow_out_plan.num() + dual_out_plan.num();
    if (missed != 0)
      report_error($sformatf("%0d planned checks were never reached", missed));
    if (iteration_period != ITERATION_CYCLES)
      report_error($sformatf("iteration period %0d cycles, expected %0d", iteration_period, ITERATION_CYCLES));
    $display("checked: %0d macro reads, %0d macro writes, %0d unloaded words, %0d idle unload words,",
             reads_checked, writes_checked, unloads_checked, idle_words_checked);
    $display("  %0d halo values, %0d chain cycles", halos_checked, chain_cycles_checked);
    $display("FIGURE iteration_cycles %0d", iteration_period);
    $display("FIGURE cycles %0d", drive_cycle);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Sequence
  initial begin : run_sequence
    int unload_gap;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("macro=%d", load_macro));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tile_id = 4'(tile);
    narrow_halo = test_name == "narrow";
    unload_gap = narrow_halo ? 0 : 30;
    $display("test %s, tile %0d, start state in macro %0d, seed %0d", test_name, tile, load_macro, seed);
    if (test_name != "iterate" && test_name != "narrow" && test_name != "reset")
      give_up({"unknown test ", test_name});
    read_case();

    // Reset, decoy parameters and start state
    // The design's assertions judge state that a random start leaves open until
    // the first reset has reached the lanes
    $assertoff;
    reset_tile(RESET_CYCLES);
    $asserton;
    idle(4);
    send_params(1'b1);
    load_state(load_macro);
    idle(3);

    // Cut a first ITERATE short with a reset, in its first iteration
    if (test_name == "reset") begin
      send_params(1'b0);
      iterate(3, load_macro, 0);
      idle_until(drive_cycle + 300);
      $display("cycle %0d: reset asserted during the ITERATE", drive_cycle);
      reset_tile(4);
      idle(4);
      send_params(1'b1);
      idle(2);
    end

    // Iterate back to back, then once more from the macro last written
    send_params(1'b0);
    iterate(0, load_macro, 0);
    if (test_name == "reset") begin
      iterate(4, load_macro, 0);
      finish_iterate();
    end
    else begin
      iterate(3, load_macro, 0);
      finish_iterate();
      iterate(1, 1 - load_macro, 3);
      finish_iterate();
    end

    // Unload the last state, then part of the one before
    unload(load_macro, 4, WORDS, 1'b0, unload_gap);
    unload(1 - load_macro, 3, WORDS / 4, 1'b1, unload_gap);
    finish_run();
  end

endmodule
