// Tile row testbench


module tb;
  import ofe_tile_pkg::*;

  localparam int TILES = 12;
  localparam int WORDS = 256;
  localparam int ITERATIONS = 3;
  localparam int PERIOD = 694;
  localparam int FRONT = ofe_lane_pkg::FRONT_LATENCY;
  localparam int BACK = ofe_lane_pkg::BACK_LATENCY;

  // Schedule of a tile, in cycles after the ITERATE on its cmd_w_i
  localparam int READ_OFFSET = 4;
  localparam int WRITE_OFFSET = READ_OFFSET + 13 + FRONT + BACK + WRITE_ALIGN;
  localparam int FLOW_SEND_OFFSET = READ_OFFSET + 3;
  localparam int DUAL_SEND_OFFSET = READ_OFFSET + 18 + FRONT;
  localparam int ROWS = 64 * ITERATIONS;
  localparam int SLOTS = WORDS * ITERATIONS;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [CMD_WIDTH-1:0] cmd_in = '0;
  logic [LD_WIDTH-1:0]  ld_in = '0;
  longint cycle = 0;
  int errors = 0;

  logic [CMD_WIDTH-1:0]       cmd [TILES+1];
  logic [LD_WIDTH-1:0]        ld [TILES+1];
  logic [UL_WIDTH-1:0]        ul [TILES+1];
  logic [HALO_DUAL_WIDTH-1:0] duals [TILES+1];
  logic [HALO_FLOW_WIDTH-1:0] flows [TILES+1];
  logic                       rst [TILES+1];
  logic [7:0]                 mem0_addr [TILES];
  logic                       mem0_ce [TILES];
  logic                       mem0_we [TILES];
  logic [7:0]                 mem1_addr [TILES];
  logic                       mem1_ce [TILES];
  logic                       mem1_we [TILES];
  logic [255:0]               mem_wd [TILES];
  logic [255:0]               mem0_rd [TILES];
  logic [255:0]               mem1_rd [TILES];
  logic [7:0]                 scan_e [TILES];
  logic [7:0]                 scan_w [TILES];

  logic [255:0] states [(ITERATIONS+1)*TILES*WORDS];
  logic [15:0]  params [3];
  string        case_dir;

  longint start [TILES];
  bit     iterating = 1'b0;
  bit     quiet = 1'b0;
  longint last_write [TILES];
  int     write_count [TILES];
  int     compare_errors [TILES];
  int     edge_words [TILES];
  int     edge_errors [TILES];
  bit     reset_seen [TILES];
  event   compare_event;

  typedef struct {
    longint       due;
    logic [255:0] word;
  } arrival_t;
  arrival_t arrivals [$];
  int       unloaded = 0;

  typedef struct {
    longint       due;
    int           tile;
    bit           macro;
    logic [7:0]   address;
    logic [255:0] word;
  } store_t;
  store_t stores [$];

  always #(PERIOD / 2) clk_core = !clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Twelve tiles and their macros, wired as at the top
  assign rst[0] = rst_n;
  assign cmd[0] = cmd_in;
  assign ld[0] = ld_in;
  assign duals[0] = 22'h2a_5a5a;
  assign flows[TILES] = 30'h1234_5678;
  assign ul[TILES] = {1'b0, {8{32'hdead_beef}}};

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    ofe_tile u_tile (
      .clk_core  (clk_core),
      .tile_id   (4'(k)),
      .rst_w_n   (rst[k]),
      .rst_e_n   (rst[k+1]),
      .test_mode (1'b0),
      .scan_en   (1'b0),
      .cmd_w_i   (cmd[k]),
      .cmd_e_o   (cmd[k+1]),
      .ld_w_i    (ld[k]),
      .ld_e_o    (ld[k+1]),
      .ul_e_i    (ul[k+1]),
      .ul_w_o    (ul[k]),
      .halo_w_i  (duals[k]),
      .halo_e_o  (duals[k+1]),
      .halo_e_i  (flows[k+1]),
      .halo_w_o  (flows[k]),
      .scan_w_i  (8'd0),
      .scan_e_o  (scan_e[k]),
      .scan_e_i  (8'd0),
      .scan_w_o  (scan_w[k]),
      .mem0_addr (mem0_addr[k]),
      .mem0_ce   (mem0_ce[k]),
      .mem0_we   (mem0_we[k]),
      .mem1_addr (mem1_addr[k]),
      .mem1_ce   (mem1_ce[k]),
      .mem1_we   (mem1_we[k]),
      .mem_wd    (mem_wd[k]),
      .mem0_rd   (mem0_rd[k]),
      .mem1_rd   (mem1_rd[k])
    );

    ofe_sram_256x256 u_mem0 (
      .clk_i  (clk_core),
      .ce_i   (mem0_ce[k]),
      .we_i   (mem0_we[k]),
      .addr_i (mem0_addr[k]),
      .wd_i   (mem_wd[k]),
      .rd_o   (mem0_rd[k])
    );

    ofe_sram_256x256 u_mem1 (
      .clk_i  (clk_core),
      .ce_i   (mem1_ce[k]),
      .we_i   (mem1_we[k]),
      .addr_i (mem1_addr[k]),
      .wd_i   (mem_wd[k]),
      .rd_o   (mem1_rd[k])
    );

    // Compare both macros with the model, word for word, and count apart the
    // words at tile boundaries and in rows 0 and 63
    always @(compare_event) begin
      compare_errors[k] = 0;
      edge_words[k] = 0;
      edge_errors[k] = 0;
      for (int address = 0; address < WORDS; address++) begin
        for (int macro = 0; macro < 2; macro++) begin
          logic [255:0] stored;
          logic [255:0] wanted;
          bit           edge_word;
          stored = macro == 0 ? u_mem0.u_macro.memory[address] : u_mem1.u_macro.memory[address];
          wanted = model_word(macro == 0 ? ITERATIONS - 1 : ITERATIONS, k, address);
          edge_word = (address % 4 == 0 && k > 0) || (address % 4 == 3 && k < TILES - 1) || address / 4 == 0
                      || address / 4 == 63;
          edge_words[k] += edge_word;
          if (stored !== wanted) begin
            compare_errors[k]++;
            edge_errors[k] += edge_word;
            if (compare_errors[k] <= 4)
              $display("tile row: tile %0d macro %0d word %0d (row %0d, columns %0d and %0d) is %h, model %h",
                       k, macro, address, address / 4, 8 * k + 2 * (address % 4), 8 * k + 2 * (address % 4) + 1,
                       stored, wanted);
          end
        end
      end
    end
  end

  // Fields of the model states
  function automatic logic [255:0] model_word(int state, int tile, int address);
    return states[(state*TILES + tile)*WORDS + address];
  endfunction

  function automatic logic [21:0] column7_duals(int state, int tile, int row);
    logic [127:0] pixel;
    pixel = model_word(state, tile, 4 * row + 3) >> 128;
    return {pixel[62:52], pixel[40:30]};
  endfunction

  function automatic logic [29:0] column0_flow(int state, int tile, int row);
    return model_word(state, tile, 4 * row)[29:0];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("tile row: cycle %0d: %s", cycle, message);
  endtask

  // Check each macro access of an iterating tile against the schedule
  task automatic check_schedule(int k);
    longint offset;
    int     slot;
    int     word;
    bit     want_read;
    bit     want_write;
    bit     read_macro;
    int     read_word;
    bit     write_macro;
    int     write_word;

    want_read = 1'b0;
    want_write = 1'b0;
    offset = cycle - start[k] - READ_OFFSET;
    if (start[k] >= 0 && offset >= 0 && offset % 2 == 0 && offset / 2 < SLOTS) begin
      want_read = 1'b1;
      read_word = int'(offset / 2);
      read_macro = (read_word / WORDS) % 2 == 1;
    end
    offset = cycle - start[k] - WRITE_OFFSET;
    if (start[k] >= 0 && offset >= 0 && offset % 2 == 0) begin
      slot = int'(offset / 2);
      word = slot % 4 == 0 ? slot - 4 : slot;
      if (word >= 0 && word < SLOTS) begin
        want_write = 1'b1;
        write_word = word;
        write_macro = (word / WORDS) % 2 == 0;
      end
    end

    for (int macro = 0; macro < 2; macro++) begin
      logic       ce;
      logic       we;
      logic [7:0] address;
      ce = macro == 0 ? mem0_ce[k] : mem1_ce[k];
      we = macro == 0 ? mem0_we[k] : mem1_we[k];
      address = macro == 0 ? mem0_addr[k] : mem1_addr[k];
      if (want_read && read_macro == macro) begin
        if (ce !== 1'b1 || we !== 1'b0 || address !== 8'(read_word % WORDS))
          fail($sformatf("tile %0d should read word %0d of macro %0d, has ce %b we %b address %0d",
                         k, read_word % WORDS, macro, ce, we, address));
      end
      else if (want_write && write_macro == macro) begin
        if (ce !== 1'b1 || we !== 1'b1 || address !== 8'(write_word % WORDS))
          fail($sformatf("tile %0d should write word %0d of macro %0d, has ce %b we %b address %0d",
                         k, write_word % WORDS, macro, ce, we, address));
        else if (mem_wd[k] !== model_word(write_word / WORDS + 1, k, write_word % WORDS))
          fail($sformatf("tile %0d writes word %0d of iteration %0d as %h, model %h", k, write_word % WORDS,
                         write_word / WORDS, mem_wd[k], model_word(write_word / WORDS + 1, k, write_word % WORDS)));
      end
      else if (ce !== 1'b0) begin
        fail($sformatf("tile %0d has macro %0d enabled outside its slots (we %b address %0d)", k, macro, we, address));
      end
    end
  endtask

  // Check both halo outputs of an iterating tile over their stated windows
  task automatic check_halo(int k);
    longint offset;
    int     row;

    if (start[k] < 0)
      return;

    offset = cycle - start[k] - DUAL_SEND_OFFSET;
    if (offset >= 0 && offset / 8 < ROWS) begin
      row = int'(offset / 8);
      if (duals[k+1] !== column7_duals(row / 64 + 1, k, row % 64))
        fail($sformatf("tile %0d halo_e_o is %h in row %0d of iteration %0d, model %h", k, duals[k+1], row % 64,
                       row / 64, column7_duals(row / 64 + 1, k, row % 64)));
    end

    offset = cycle - start[k] - FLOW_SEND_OFFSET;
    if (offset >= 0 && offset / 8 < ROWS) begin
      row = int'(offset / 8);
      if (flows[k] !== column0_flow(row / 64, k, row % 64))
        fail($sformatf("tile %0d halo_w_o is %h in row %0d of iteration %0d, model %h", k, flows[k], row % 64,
                       row / 64, column0_flow(row / 64, k, row % 64)));
    end
  endtask

  // Watch every tile on every cycle, once its own reset has been in
  always @(posedge clk_core) begin
    for (int k = 0; k < TILES; k++) begin
      if (rst[k+1] === 1'b1 && reset_seen[k]
          && $isunknown({mem0_ce[k], mem0_we[k], mem1_ce[k], mem1_we[k], ul[k][UL_WIDTH-1], cmd[k+1][CMD_WIDTH-1]}))
        fail($sformatf("tile %0d has an unknown control output", k));
      if (rst[k+1] === 1'b0)
        reset_seen[k] = 1'b1;
    end

    if (rst_n) begin
      for (int k = 0; k < TILES; k++) begin

        // Note each ITERATE as it reaches the tile
        if (cmd[k][CMD_WIDTH-1] && cmd[k][22:20] == OP_ITERATE) begin
          start[k] = cycle;
          if (k > 0 && cycle != start[k-1] + CMD_STAGES)
            fail($sformatf("ITERATE reaches tile %0d after %0d cycles", k, cycle - start[k-1]));
        end

        // Count the writes
        if ((mem0_ce[k] && mem0_we[k]) || (mem1_ce[k] && mem1_we[k])) begin
          last_write[k] = cycle;
          write_count[k]++;
        end

        if (iterating) begin
          check_schedule(k);
          check_halo(k);
        end

        if (quiet && (mem0_ce[k] || mem1_ce[k]))
          fail($sformatf("tile %0d uses a macro after an ITERATE with count 0", k));

      end

      // Loads must reach the named macro two cycles after they enter the tile
      if (stores.size() > 0 && stores[0].due == cycle) begin
        store_t store;
        store = stores.pop_front();
        if ((store.macro ? {mem1_ce[store.tile], mem1_we[store.tile], mem1_addr[store.tile]}
                         : {mem0_ce[store.tile], mem0_we[store.tile], mem0_addr[store.tile]})
            !== {2'b11, store.address} || mem_wd[store.tile] !== store.word)
          fail($sformatf("tile %0d misses the load of word %0d", store.tile, store.address));
      end

      // Take unloaded words at the west end of the chain
      if (ul[0][UL_WIDTH-1]) begin
        if (arrivals.size() == 0)
          fail("an unloaded word arrives with none outstanding");
        else begin
          arrival_t arrival;
          arrival = arrivals.pop_front();
          if (arrival.due != cycle)
            fail($sformatf("an unloaded word arrives %0d cycles late", cycle - arrival.due));
          else if (ul[0][255:0] !== arrival.word)
            fail($sformatf("unloaded word is %h, model %h", ul[0][255:0], arrival.word));
          unloaded++;
        end
      end
      else if (arrivals.size() > 0 && arrivals[0].due == cycle) begin
        fail("an unloaded word is missing");
        void'(arrivals.pop_front());
      end
    end
  end

  // Drive the stimulus on the falling edge, each value for the cycle it
  // starts in
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic command(logic [2:0] op, logic [19:0] arg);
    cmd_in = {1'b1, op, arg};
    @(negedge clk_core);
    cmd_in = '0;
  endtask

  task automatic unload_all(bit macro, int state);
    for (int k = 0; k < TILES; k++) begin
      for (int address = 0; address < WORDS; address++) begin
        arrival_t arrival;
        arrival.due = cycle + 4 * k + UNLOAD_LATENCY;
        arrival.word = model_word(state, k, address);
        arrivals.push_back(arrival);
        cmd_in = {1'b1, OP_UNLOAD, 4'(k), 8'(address), 7'd0, macro};
        @(negedge clk_core);
      end
    end
    cmd_in = '0;
    idle(4 * TILES + UNLOAD_LATENCY + 8);
  endtask

  task automatic load_all(bit macro, int state);
    for (int k = 0; k < TILES; k++) begin
      for (int address = 0; address < WORDS; address++) begin
        store_t store;
        store.due = cycle + k + 2;
        store.tile = k;
        store.macro = macro;
        store.address = 8'(address);
        store.word = model_word(state, k, address);
        stores.push_back(store);
        ld_in = {1'b1, macro, 4'(k), 8'(address), model_word(state, k, address)};
        @(negedge clk_core);
      end
    end
    ld_in = '0;
    idle(TILES + 4);
    if (stores.size() != 0)
      fail($sformatf("%0d loads never reached their macro", stores.size()));
    for (int k = 0; k < TILES; k++)
      write_count[k] = 0;
  endtask

  initial begin
    int count;
    longint finish;
    longint iteration_cycles;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("tile row: no +case=DIR given; FAIL");
      $fatal(1);
    end
    for (int state = 0; state <= ITERATIONS; state++)
      $readmemh($sformatf("%s/state%0d.hex", case_dir, state), states, state * TILES * WORDS,
                (state + 1) * TILES * WORDS - 1);
    $readmemh($sformatf("%s/params.hex", case_dir), params);
    for (int k = 0; k < TILES; k++) begin
      write_count[k] = 0;
      start[k] = -1;
    end
    $display("tile row: case %s, front latency %0d, back latency %0d, write align %0d", case_dir, FRONT, BACK,
             WRITE_ALIGN);

    // Reset. The lanes' assertions judge state that is open until the reset
    // has passed along the row.
    $assertoff;
    idle(5);
    rst_n = 1'b1;
    idle(TILES + 4);
    $asserton;
    $display("tile row: reset done at cycle %0d", cycle);

    // Load macro 0 of every tile over the load chain
    load_all(1'b0, 0);
    $display("tile row: %0d words loaded at cycle %0d", TILES * WORDS, cycle);

    // Send the parameters
    command(OP_PARAM, {2'd0, 2'd0, params[0]});
    command(OP_PARAM, {2'd0, 2'd1, params[1]});
    command(OP_PARAM, {2'd0, 2'd2, params[2]});
    idle(4);

    // Run the iterations back to back
    iterating = 1'b1;
    command(OP_ITERATE, {11'd0, 1'b0, 8'(ITERATIONS)});
    finish = cycle + ITERATIONS * ITERATION_CYCLES + ITERATE_TAIL + CMD_STAGES * TILES + 8;
    while (cycle < finish) begin
      @(negedge clk_core);
      if (cycle % 256 == 0)
        $display("tile row: cycle %0d, %0d words written", cycle, write_count.sum());
    end
    iterating = 1'b0;

    // Check the tail and the iteration time
    for (int k = 0; k < TILES; k++) begin
      if (write_count[k] != SLOTS)
        fail($sformatf("tile %0d wrote %0d words, not %0d", k, write_count[k], SLOTS));
      if (last_write[k] != start[k] + ITERATIONS * ITERATION_CYCLES + ITERATE_TAIL)
        fail($sformatf("tile %0d writes last %0d cycles after its ITERATE, not %0d", k, last_write[k] - start[k],
                       ITERATIONS * ITERATION_CYCLES + ITERATE_TAIL));
    end
    iteration_cycles = (last_write[TILES-1] - start[0] + ITERATIONS - 1) / ITERATIONS;
    $display("tile row: %0d iterations in %0d cycles, %0d cycles an iteration", ITERATIONS,
             last_write[TILES-1] - start[0], iteration_cycles);
    if (iteration_cycles > 600)
      fail("iteration time over 600 cycles");

    // Compare the macros
    -> compare_event;
    @(negedge clk_core);
    count = 0;
    for (int k = 0; k < TILES; k++) begin
      count += compare_errors[k];
      if (compare_errors[k] != 0)
        fail($sformatf("tile %0d has %0d words unlike the model", k, compare_errors[k]));
    end
    $display("tile row: %0d words compared with the model, %0d differ", 2 * TILES * WORDS, count);
    $display("tile row: of them %0d words at tile boundaries or in rows 0 and 63, %0d differ", edge_words.sum(),
             edge_errors.sum());

    // Unload macro 1 while macro 0 takes the start state again, as in a warp
    // pass, then unload macro 0
    fork
      unload_all(1'b1, ITERATIONS);
      load_all(1'b0, 0);
    join
    unload_all(1'b0, 0);
    if (arrivals.size() != 0)
      fail($sformatf("%0d unloaded words never arrived", arrivals.size()));
    $display("tile row: %0d words unloaded", unloaded);

    // An ITERATE with count 0 runs nothing
    quiet = 1'b1;
    command(OP_ITERATE, {11'd0, 1'b1, 8'd0});
    idle(CMD_STAGES * TILES + ITERATE_TAIL + 16);
    quiet = 1'b0;
    $display("tile row: ITERATE with count 0 checked");

    if (errors == 0) begin
      $display("tile row: PASS");
      $finish;
    end
    else begin
      $display("tile row: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Stop a run that hangs
  initial begin
    #(longint'(PERIOD) * 20000);
    $display("tile row: timed out; FAIL");
    $fatal(1);
  end

endmodule
