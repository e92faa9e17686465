// Crowfoot-OFE top-level testbench

`timescale 1ns/1ps

module ofe_tb;

  // Stream lengths in beats
  localparam int FRAME0_BEATS = 384;
  localparam int FRAME1_BEATS = 768;
  localparam int FLOW_BEATS = 1536;

  // Packet kinds on the ISP stream
  localparam int FRAME0 = 0;
  localparam int FRAME1 = 1;
  localparam int FLOW_IN = 2;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_WARPS = 12'h014;
  localparam logic [11:0] REG_ITERATIONS = 12'h018;
  localparam logic [11:0] REG_TAU_THETA = 12'h01C;
  localparam logic [11:0] REG_THETA = 12'h020;
  localparam logic [11:0] REG_LAMBDA_THETA = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;

  // Register fields
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] INIT_FLOW = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;

  // Event flags
  localparam logic [31:0] EVENT_DONE = 32'h01;
  localparam logic [31:0] EVENT_START_REFUSED = 32'h02;
  localparam logic [31:0] EVENT_ABORTED = 32'h04;
  localparam logic [31:0] EVENT_ISP_SHORT = 32'h08;
  localparam logic [31:0] EVENT_ISP_LONG = 32'h10;
  localparam logic [31:0] EVENT_ISP_DROP = 32'h20;
  localparam logic [31:0] EVENT_NPU_CUT = 32'h40;
  localparam logic [31:0] ALL_EVENTS = 32'h7F;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Limits of the throughput figures
  localparam int ITERATION_LIMIT = 600;
  localparam int WARP_LIMIT = 6400;

  // Case slots and parameter order of params.hex
  localparam int SLOTS = 4;
  localparam int PARAM_TAU_THETA = 0;
  localparam int PARAM_THETA = 1;
  localparam int PARAM_LAMBDA_THETA = 2;
  localparam int PARAM_WARPS = 3;
  localparam int PARAM_ITERATIONS = 4;
  localparam int PARAM_INIT_FLOW = 5;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic isp_valid = 1'b0;
  logic [127:0] isp_data = '0;
  logic isp_last = 1'b0;
  logic isp_ready;
  logic npu_valid;
  logic [127:0] npu_data;
  logic npu_last;
  logic npu_ready = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_cfg_in = 1'b0;
  logic scan_cfg_out;

  ofe_top dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .isp_valid    (isp_valid),
    .isp_data     (isp_data),
    .isp_last     (isp_last),
    .isp_ready    (isp_ready),
    .npu_valid    (npu_valid),
    .npu_data     (npu_data),
    .npu_last     (npu_last),
    .npu_ready    (npu_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_cfg_in  (scan_cfg_in),
    .scan_cfg_out (scan_cfg_out)
  );

  // Run control
  real period_ns = 0.694;
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  int error_count = 0;
  int watchdog_cycles = 90000;
  bit powered_up = 1'b0;

  // Clocks
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.694;

    // clk_cfg rises on every second rising edge of clk_core
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Edge counters
  int core_cycle = 0;
  int cfg_cycle = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_reset_edges <= rst_cfg_n ? 0 : cfg_reset_edges + 1;
  end

  // Error reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR: cycle %0d: %s", core_cycle, message);
    if (error_count == 20)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  task automatic abort(input string message);
    fail(message);
    $display("ofe_tb: stopped at clk_core cycle %0d after %0d errors", core_cycle, error_count);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endtask

  initial begin : watchdog
    @(posedge clk_core);
    while (core_cycle < watchdog_cycles)
      @(posedge clk_core);
    abort($sformatf("watchdog expired after %0d clk_core cycles", watchdog_cycles));
  end

  // Random numbers
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  logic [31:0] isp_random = 32'h1;
  logic [31:0] npu_random = 32'h2;
  logic [31:0] test_random = 32'h3;

  function automatic logic [31:0] random_word();
    test_random = next_random(test_random);
    return test_random;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Slot timing
  task automatic core_tick(input int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  // A cfg slot is the falling clk_core edge just before a rising clk_cfg edge
  task automatic cfg_tick(input int count = 1);
    repeat (count) begin
      @(negedge clk_core);
      while (clk_cfg !== 1'b0)
        @(negedge clk_core);
    end
  endtask

  // Move to a slot unless the time lies between a slot and its clk_cfg edge
  task automatic cfg_align();
    if (clk_core !== 1'b0 || clk_cfg !== 1'b0)
      cfg_tick();
  endtask

  task automatic cfg_tick_until(input int edge_number);
    while (cfg_cycle + 1 < edge_number)
      cfg_tick();
  endtask

  //--------------------------------------------------------------------------
  // Cases from the reference model
  //--------------------------------------------------------------------------

  logic [127:0] case_frame0 [SLOTS][FRAME0_BEATS];
  logic [127:0] case_frame1 [SLOTS][FRAME1_BEATS];
  logic [127:0] case_flow_in [SLOTS][FLOW_BEATS];
  logic [127:0] case_flow_out [SLOTS][FLOW_BEATS];
  logic [15:0] case_params [SLOTS][6];
  string case_name [SLOTS];

  // Words start with bit 131 set, so that a short or missing file is seen
  logic [131:0] file_words [FLOW_BEATS];

  task automatic read_hex(input string path, input int count);
    for (int index = 0; index < FLOW_BEATS; index++)
      file_words[index] = {4'h8, 128'h0};
    $readmemh(path, file_words, 0, count - 1);
    for (int index = 0; index < count; index++)
      if (file_words[index][131:128] !== 4'h0)
        abort($sformatf("%s has fewer than %0d words", path, count));
  endtask

  task automatic load_case(input int slot, input string name);
    string directory;
    directory = {case_root, "/", name, "/"};
    case_name[slot] = name;

    read_hex({directory, "params.hex"}, 6);
    for (int index = 0; index < 6; index++)
      case_params[slot][index] = file_words[index][15:0];

    read_hex({directory, "frame0.hex"}, FRAME0_BEATS);
    for (int index = 0; index < FRAME0_BEATS; index++)
      case_frame0[slot][index] = file_words[index][127:0];

    read_hex({directory, "frame1.hex"}, FRAME1_BEATS);
    for (int index = 0; index < FRAME1_BEATS; index++)
      case_frame1[slot][index] = file_words[index][127:0];

    if (case_params[slot][PARAM_INIT_FLOW] != 0) begin
      read_hex({directory, "flow_in.hex"}, FLOW_BEATS);
      for (int index = 0; index < FLOW_BEATS; index++)
        case_flow_in[slot][index] = file_words[index][127:0];
    end

    read_hex({directory, "flow_out.hex"}, FLOW_BEATS);
    for (int index = 0; index < FLOW_BEATS; index++)
      case_flow_out[slot][index] = file_words[index][127:0];

    $display("ofe_tb: case %s loaded: WARPS %0d, ITERATIONS %0d, INIT_FLOW %0d", name,
             case_params[slot][PARAM_WARPS], case_params[slot][PARAM_ITERATIONS],
             case_params[slot][PARAM_INIT_FLOW]);
  endtask

  function automatic int packet_beats(input int kind);
    return kind == FRAME0 ? FRAME0_BEATS : kind == FRAME1 ? FRAME1_BEATS : FLOW_BEATS;
  endfunction

  function automatic logic [127:0] case_beat(input int slot, input int kind, input int index);
    if (kind == FRAME0)
      return case_frame0[slot][index];
    if (kind == FRAME1)
      return case_frame1[slot][index];
    return case_flow_in[slot][index];
  endfunction

  //--------------------------------------------------------------------------
  // ISP source
  //--------------------------------------------------------------------------

  // Queue entries are {end of load, kind, last, data}. Kind 3 marks a packet that is not a whole frame.
  logic [131:0] isp_queue [$];
  bit isp_take_next = 1'b0;
  bit isp_rate_check = 1'b0;
  int isp_previous_cycle = 0;
  bit isp_previous_open = 1'b0;
  bit isp_hold = 1'b0;
  int isp_stall_percent = 0;
  int isp_release_cycle = 0;
  int isp_taken = 0;
  int isp_beat_cycle = 0;
  bit isp_open = 1'b0;
  int isp_next_job_beats = 0;

  // Decide at each falling edge what the next rising edge transfers
  initial begin : isp_source
    logic [131:0] beat;
    int gap;
    forever begin
      @(negedge clk_core);

      // Retire the taken beat
      if (isp_take_next) begin
        beat = isp_queue.pop_front();
        isp_taken++;

        // At full rate frame beats follow each other, flow beats leave one cycle between them
        gap = beat[130:129] == FLOW_IN ? 2 : 1;
        if (isp_rate_check && isp_previous_open && beat[130:129] != 2'd3 && core_cycle - isp_previous_cycle != gap)
          fail($sformatf("ISP beat taken %0d cycles after the one before it, expected %0d", core_cycle
                         - isp_previous_cycle, gap));
        if (isp_rate_check && beat[131] && isp_ready !== 1'b0)
          fail("isp_ready is still high in the cycle after the last beat of the load");
        isp_beat_cycle = core_cycle;
        isp_open = !beat[128];
        isp_previous_cycle = core_cycle;
        isp_previous_open = !beat[128];
      end

      // Offer, hold or withhold a beat
      if (!isp_valid || isp_take_next) begin
        isp_random = next_random(isp_random);
        if (isp_queue.size() != 0 && !isp_hold && core_cycle + 1 >= isp_release_cycle
            && isp_random % 100 >= 32'(isp_stall_percent)) begin
          isp_valid = 1'b1;
          isp_last = isp_queue[0][128];
          isp_data = isp_queue[0][127:0];
        end else begin
          isp_valid = 1'b0;
          isp_last = isp_random[20];
          isp_data = {4{isp_random}};
        end
      end

      isp_take_next = isp_valid && isp_ready === 1'b1;
    end
  end

  task automatic isp_queue_packet(input int slot, input int kind, input int length, input bit with_last,
                                  input bit garbage);
    logic [127:0] data;
    logic [1:0] tag;
    tag = garbage || length != packet_beats(kind) || !with_last ? 2'd3 : 2'(kind);
    for (int index = 0; index < length; index++) begin
      data = garbage || index >= packet_beats(kind) ? random_beat() : case_beat(slot, kind, index);
      isp_queue.push_back({1'b0, tag, with_last && index == length - 1, data});
    end
  endtask

  // Queue the packets of a job and mark the last beat of its load
  task automatic isp_queue_job(input int slot);
    isp_queue_packet(slot, FRAME0, FRAME0_BEATS, 1'b1, 1'b0);
    isp_queue_packet(slot, FRAME1, FRAME1_BEATS, 1'b1, 1'b0);
    if (case_params[slot][PARAM_INIT_FLOW] != 0)
      isp_queue_packet(slot, FLOW_IN, FLOW_BEATS, 1'b1, 1'b0);
    isp_queue[isp_queue.size() - 1][131] = 1'b1;
  endtask

  task automatic isp_wait_empty(input int limit, input string what);
    int waited;
    waited = 0;
    while (isp_queue.size() != 0) begin
      core_tick();
      waited++;
      if (waited > limit)
        abort($sformatf("%s: the ISP intake took %0d beats and stopped with %0d queued",
                        what, isp_taken, isp_queue.size()));
    end
  endtask

  // Drop the queue and the beat on offer, as the ISP's own reset does. Call it only while isp_ready is low
  // and away from a falling clk_core edge, where the source process runs.
  task automatic isp_source_reset();
    isp_queue.delete();
    isp_valid = 1'b0;
    isp_last = 1'b0;
    isp_take_next = 1'b0;
    isp_open = 1'b0;
    isp_previous_open = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // NPU sink
  //--------------------------------------------------------------------------

  bit npu_armed = 1'b0;
  int npu_slot = 0;
  int npu_limit = 0;
  int npu_received = 0;
  int npu_ready_percent = 100;
  bit npu_hold = 1'b0;
  int npu_stop_at = FLOW_BEATS;
  bit npu_take_next = 1'b0;
  bit npu_stalled = 1'b0;
  logic [128:0] npu_offered;
  bit npu_seen_valid = 1'b0;
  int npu_first_valid_cycle = 0;
  int npu_beat_cycle = 0;
  int npu_mismatches = 0;
  int npu_boundary_mismatches = 0;

  function automatic string pixel_place(input int column, input int row);
    string place;
    place = $sformatf("pixel (%0d, %0d)", column, row);
    if (column % 8 == 0 && column != 0)
      place = {place, ", west column of a tile boundary"};
    if (column % 8 == 7 && column != 95)
      place = {place, ", east column of a tile boundary"};
    if (row == 0 || row == 63)
      place = {place, ", window border row"};
    return place;
  endfunction

  function automatic void check_flow_beat(input int slot, input int index, input logic [127:0] data,
                                          input logic last);
    logic [127:0] expected;
    int tile;
    int row;
    int column;
    logic signed [15:0] got_u1;
    logic signed [15:0] got_u2;
    logic signed [15:0] expected_u1;
    logic signed [15:0] expected_u2;

    expected = case_flow_out[slot][index];
    if ($isunknown(data))
      fail($sformatf("NPU beat %0d of case %s holds unknown bits", index, case_name[slot]));
    if (last !== (index == FLOW_BEATS - 1))
      fail($sformatf("NPU beat %0d of case %s: npu_last is %b", index, case_name[slot], last));
    if (data === expected)
      return;

    // Name every pixel that differs
    npu_mismatches++;
    tile = index / 128;
    row = index % 128 / 2;
    for (int lane = 0; lane < 4; lane++) begin
      column = 8 * tile + 4 * (index % 2) + lane;
      got_u1 = data[32 * lane +: 16];
      got_u2 = data[32 * lane + 16 +: 16];
      expected_u1 = expected[32 * lane +: 16];
      expected_u2 = expected[32 * lane + 16 +: 16];
      if (got_u1 !== expected_u1 || got_u2 !== expected_u2) begin
        if (column % 8 == 0 && column != 0 || column % 8 == 7 && column != 95)
          npu_boundary_mismatches++;
        fail($sformatf("case %s, NPU beat %0d, %s: u1 %0d u2 %0d, model %0d %0d", case_name[slot], index,
                       pixel_place(column, row), got_u1, got_u2, expected_u1, expected_u2));
      end
    end
  endfunction

  initial begin : npu_sink
    forever begin
      @(negedge clk_core);

      // Retire the taken beat
      if (npu_take_next) begin
        npu_received++;
        npu_beat_cycle = core_cycle;
      end

      // A stalled beat must stay on offer unchanged, and a taken one is replaced a cycle later
      if (npu_stalled && (npu_valid !== 1'b1 || {npu_last, npu_data} !== npu_offered))
        fail($sformatf("NPU beat %0d changed or was withdrawn while stalled", npu_received));
      if (npu_take_next && npu_valid !== 1'b0)
        fail($sformatf("npu_valid is high in the cycle after beat %0d was taken", npu_received - 1));

      if (npu_valid === 1'b1 && npu_armed && !npu_seen_valid) begin
        npu_seen_valid = 1'b1;
        npu_first_valid_cycle = core_cycle;
      end

      // Keep the NPU in reset, and taking nothing, until the block's power-up reset has acted
      npu_random = next_random(npu_random);
      npu_ready = powered_up && !npu_hold && npu_received < npu_stop_at && npu_random % 100 < 32'(npu_ready_percent);

      npu_take_next = npu_valid === 1'b1 && npu_ready;
      if (npu_take_next) begin
        if (!npu_armed || npu_received >= npu_limit)
          fail($sformatf("NPU beat taken that no job should send (beat %0d of a packet of %0d)", npu_received,
                         npu_limit));
        else
          check_flow_beat(npu_slot, npu_received, npu_data, npu_last);
      end

      npu_stalled = powered_up && npu_valid === 1'b1 && !npu_ready;
      npu_offered = {npu_last, npu_data};
    end
  end

  task automatic npu_expect(input int slot, input int limit);
    npu_slot = slot;
    npu_limit = limit;
    npu_received = 0;
    npu_seen_valid = 1'b0;
    npu_mismatches = 0;
    npu_boundary_mismatches = 0;
    npu_armed = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------------

  // One process serves each direction, so that the channel logic exists once
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  int response_delay = 0;
  localparam int AXI_TIMEOUT = 400;

  bit write_request = 1'b0;
  logic [11:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  int write_request_address_edge;
  int write_request_data_edge;
  logic [1:0] served_write_response;
  int served_write_edge;
  bit served_write_aborted;

  bit read_request = 1'b0;
  logic [11:0] read_request_address;
  int read_request_address_edge;
  logic [31:0] served_read_data;
  logic [1:0] served_read_response;
  int served_read_edge;
  bit served_read_aborted;

  // Drop the master's outputs, as its own reset does
  function automatic void axi_master_reset();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endfunction

  // The taken edge is the clk_cfg edge that takes the later of address and data. BVALID must rise on the
  // edge after it.
  initial begin : axi_write_master
    int address_taken;
    int data_taken;
    int waited;
    int response_wait;
    logic [1:0] first_response;

    forever begin
      wait (write_request);
      address_taken = -1;
      data_taken = -1;
      waited = 0;
      served_write_aborted = 1'b0;
      served_write_response = 2'bxx;
      served_write_edge = -1;
      cfg_align();
      write_busy = 1'b1;

      // Address and data
      while (!served_write_aborted && (address_taken < 0 || data_taken < 0)) begin
        if (address_taken < 0 && cfg_cycle + 1 >= write_request_address_edge) begin
          axi_awvalid = 1'b1;
          axi_awaddr = write_request_address;
          axi_awprot = 3'(random_word());
        end
        if (data_taken < 0 && cfg_cycle + 1 >= write_request_data_edge) begin
          axi_wvalid = 1'b1;
          axi_wdata = write_request_data;
          axi_wstrb = write_request_strobe;
        end
        if (axi_awvalid && axi_awready === 1'b1)
          address_taken = cfg_cycle + 1;
        if (axi_wvalid && axi_wready === 1'b1)
          data_taken = cfg_cycle + 1;
        cfg_tick();
        if (!rst_cfg_n) begin
          served_write_aborted = 1'b1;
        end else begin
          if (address_taken >= 0)
            axi_awvalid = 1'b0;
          if (data_taken >= 0)
            axi_wvalid = 1'b0;
          if (address_taken < 0 || data_taken < 0) begin
            if (axi_bvalid === 1'b1)
              fail($sformatf("BVALID for the write to 0x%03h before its address and data were taken",
                             write_request_address));
            waited++;
            if (waited > AXI_TIMEOUT)
              abort($sformatf("write to 0x%03h: AWREADY or WREADY never came", write_request_address));
          end
        end
      end
      served_write_edge = address_taken > data_taken ? address_taken : data_taken;

      // Response, held back for response_delay slots
      response_wait = 0;
      waited = 0;
      while (!served_write_aborted) begin
        if (axi_bvalid === 1'b1) begin
          if (response_wait == 0) begin
            first_response = axi_bresp;
            if (cfg_cycle != served_write_edge + 1)
              fail($sformatf("BVALID of the write to 0x%03h rose %0d clk_cfg edges after it was taken",
                             write_request_address, cfg_cycle - served_write_edge));
          end else if (axi_bresp !== first_response) begin
            fail($sformatf("BRESP of the write to 0x%03h changed while BREADY was low", write_request_address));
          end
          axi_bready = response_wait >= response_delay;
          response_wait++;
        end else if (response_wait != 0) begin
          fail($sformatf("BVALID of the write to 0x%03h fell before BREADY", write_request_address));
        end
        if (axi_bready && axi_bvalid === 1'b1) begin
          served_write_response = axi_bresp;
          break;
        end
        cfg_tick();
        if (!rst_cfg_n)
          served_write_aborted = 1'b1;
        waited++;
        if (waited > AXI_TIMEOUT)
          abort($sformatf("write to 0x%03h: BVALID never came", write_request_address));
      end
      if (!served_write_aborted) begin
        cfg_tick();
        axi_bready = 1'b0;
        if (!rst_cfg_n)
          served_write_aborted = 1'b1;
      end
      write_busy = 1'b0;
      write_request = 1'b0;
    end
  end

  // The taken edge is the clk_cfg edge that takes the address. RVALID must rise on the edge after it.
  initial begin : axi_read_master
    int waited;
    int response_wait;
    logic [33:0] first_response;

    forever begin
      wait (read_request);
      served_read_aborted = 1'b0;
      served_read_data = 'x;
      served_read_response = 2'bxx;
      served_read_edge = -1;
      waited = 0;
      cfg_align();
      read_busy = 1'b1;

      // Address
      while (!served_read_aborted && served_read_edge < 0) begin
        if (cfg_cycle + 1 >= read_request_address_edge) begin
          axi_arvalid = 1'b1;
          axi_araddr = read_request_address;
          axi_arprot = 3'(random_word());
        end
        if (axi_arvalid && axi_arready === 1'b1)
          served_read_edge = cfg_cycle + 1;
        cfg_tick();
        if (!rst_cfg_n) begin
          served_read_aborted = 1'b1;
        end else if (served_read_edge >= 0) begin
          axi_arvalid = 1'b0;
        end else begin
          if (axi_rvalid === 1'b1)
            fail($sformatf("RVALID for the read of 0x%03h before its address was taken", read_request_address));
          waited++;
          if (waited > AXI_TIMEOUT)
            abort($sformatf("read of 0x%03h: ARREADY never came", read_request_address));
        end
      end

      // Data, held back for response_delay slots
      response_wait = 0;
      waited = 0;
      while (!served_read_aborted) begin
        if (axi_rvalid === 1'b1) begin
          if (response_wait == 0) begin
            first_response = {axi_rresp, axi_rdata};
            if (cfg_cycle != served_read_edge + 1)
              fail($sformatf("RVALID of the read of 0x%03h rose %0d clk_cfg edges after its address was taken",
                             read_request_address, cfg_cycle - served_read_edge));
          end else if ({axi_rresp, axi_rdata} !== first_response) begin
            fail($sformatf("RDATA or RRESP of the read of 0x%03h changed while RREADY was low", read_request_address));
          end
          axi_rready = response_wait >= response_delay;
          response_wait++;
        end else if (response_wait != 0) begin
          fail($sformatf("RVALID of the read of 0x%03h fell before RREADY", read_request_address));
        end
        if (axi_rready && axi_rvalid === 1'b1) begin
          served_read_data = axi_rdata;
          served_read_response = axi_rresp;
          break;
        end
        cfg_tick();
        if (!rst_cfg_n)
          served_read_aborted = 1'b1;
        waited++;
        if (waited > AXI_TIMEOUT)
          abort($sformatf("read of 0x%03h: RVALID never came", read_request_address));
      end
      if (!served_read_aborted) begin
        cfg_tick();
        axi_rready = 1'b0;
        if (!rst_cfg_n)
          served_read_aborted = 1'b1;
      end
      read_busy = 1'b0;
      read_request = 1'b0;
    end
  end

  // Write with the address and the data first offered for the given clk_cfg edges (0 at once)
  task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int address_edge, input int data_edge, output logic [1:0] response,
                              output int taken_edge, output bit aborted);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_address_edge = address_edge;
    write_request_data_edge = data_edge;
    write_request = 1'b1;
    wait (!write_request);
    response = served_write_response;
    taken_edge = served_write_edge;
    aborted = served_write_aborted;
  endtask

  task automatic axi_read_at(input logic [11:0] address, input int address_edge, output logic [31:0] data,
                             output logic [1:0] response, output int taken_edge, output bit aborted);
    read_request_address = address;
    read_request_address_edge = address_edge;
    read_request = 1'b1;
    wait (!read_request);
    data = served_read_data;
    response = served_read_response;
    taken_edge = served_read_edge;
    aborted = served_read_aborted;
  endtask

  // Spurious responses
  always @(negedge clk_core) begin
    if (clk_cfg === 1'b0 && rst_cfg_n) begin
      if (axi_bvalid === 1'b1 && !write_busy)
        fail("BVALID with no write outstanding");
      if (axi_rvalid === 1'b1 && !read_busy)
        fail("RVALID with no read outstanding");
    end
  end

  // Register access
  function automatic string register_name(input logic [11:0] address);
    case (address & 12'hFFC)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_EVENTS: return "EVENTS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_WARPS: return "WARPS";
      REG_ITERATIONS: return "ITERATIONS";
      REG_TAU_THETA: return "TAU_THETA";
      REG_THETA: return "THETA";
      REG_LAMBDA_THETA: return "LAMBDA_THETA";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input logic [1:0] expected_response);
    logic [1:0] response;
    int performed_edge;
    bit aborted;
    axi_write_at(address, data, strobe, 0, 0, response, performed_edge, aborted);
    if (aborted)
      abort($sformatf("write to %s cut by a configuration reset", register_name(address)));
    if (response !== expected_response)
      fail($sformatf("write to %s answered %b, expected %b", register_name(address), response, expected_response));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF, OKAY);
  endtask

  task automatic reg_read_response(input logic [11:0] address, output logic [31:0] data,
                                   input logic [1:0] expected_response);
    logic [1:0] response;
    int performed_edge;
    bit aborted;
    axi_read_at(address, 0, data, response, performed_edge, aborted);
    if (aborted)
      abort($sformatf("read of %s cut by a configuration reset", register_name(address)));
    if (response !== expected_response)
      fail($sformatf("read of %s answered %b, expected %b", register_name(address), response, expected_response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_read_response(address, data, OKAY);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, register_name(address), data, expected));
  endtask

  task automatic clear_events();
    reg_write(REG_EVENTS, ALL_EVENTS);
    reg_expect(REG_EVENTS, 0, "events cleared");
  endtask

  // Poll until every flag of the mask is set
  task automatic wait_events(input logic [31:0] mask, input int limit, input string what,
                             output logic [31:0] events);
    int start;
    start = core_cycle;
    events = 0;
    while ((events & mask) != mask) begin
      if (core_cycle - start > limit)
        abort($sformatf("%s: EVENTS 0x%02h after %0d cycles, waiting for 0x%02h", what, events, limit, mask));
      cfg_tick(8);
      reg_read(REG_EVENTS, events);
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    int start;
    start = core_cycle;
    reg_read(REG_STATUS, status);
    while ((status & mask) != value) begin
      if (core_cycle - start > limit)
        abort($sformatf("%s: STATUS 0x%02h after %0d cycles", what, status, limit));
      cfg_tick(4);
      reg_read(REG_STATUS, status);
    end
  endtask

  //--------------------------------------------------------------------------
  // Port monitors
  //--------------------------------------------------------------------------

  always @(negedge clk_core) begin
    if (powered_up) begin
      if ($isunknown({isp_ready, npu_valid, npu_last, axi_awready, axi_wready, axi_bvalid, axi_arready,
                      axi_rvalid, irq}))
        fail("a control output is unknown after reset");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp) || axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
        fail("an AXI4-Lite response holds unknown bits");
    end

    // Readies and valids stay low while the logic behind them is in reset
    if (!rst_core_n && core_reset_edges >= 3 && isp_ready !== 1'b0)
      fail("isp_ready is not low during the core reset");
    if (!rst_core_n && !rst_cfg_n && core_reset_edges >= 3 && npu_valid !== 1'b0)
      fail("npu_valid is not low while both resets are asserted");
    if (!rst_cfg_n && cfg_reset_edges >= 3
        && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq} !== 6'b0)
      fail("an AXI4-Lite ready or valid, or irq, is not low during the configuration reset");
  end

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Wait for a rising clk_core edge of a clk_cfg phase (phase 0 rises with clk_cfg)
  task automatic wait_core_edge(input int phase);
    do
      @(posedge clk_core);
    while ((clk_cfg === 1'b1) != (phase == 0));
  endtask

  task automatic assert_core_reset(input int phase, input real fraction);
    wait_core_edge(phase);
    #(period_ns * fraction);
    rst_core_n = 1'b0;
    $display("ofe_tb: core reset asserted at cycle %0d + %0.2f, clk_cfg phase %0d", core_cycle, fraction, phase);
  endtask

  task automatic release_core_reset(input int cycles, input real fraction);
    repeat (cycles) @(posedge clk_core);
    #(period_ns * fraction);
    rst_core_n = 1'b1;
    $display("ofe_tb: core reset released at cycle %0d + %0.2f", core_cycle, fraction);
  endtask

  // The master's reset is asserted with the interface reset
  task automatic assert_cfg_reset(input int phase, input real fraction);
    wait_core_edge(phase);
    #(period_ns * fraction);
    rst_cfg_n = 1'b0;
    axi_master_reset();
    $display("ofe_tb: configuration reset asserted at cycle %0d + %0.2f, clk_cfg phase %0d", core_cycle,
             fraction, phase);
  endtask

  task automatic release_cfg_reset(input int cycles, input real fraction);
    repeat (cycles) @(posedge clk_cfg);
    #(period_ns * fraction);
    rst_cfg_n = 1'b1;
    $display("ofe_tb: configuration reset released at cycle %0d + %0.2f", core_cycle, fraction);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);

    // Outputs must be known and idle once the reset has acted
    core_tick();
    if ({isp_ready, npu_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq} !== 8'b0)
      fail($sformatf("after power-up reset: isp_ready %b npu_valid %b AXI %b%b%b%b%b irq %b", isp_ready,
                     npu_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq));
    if (npu_last !== 1'b0)
      fail($sformatf("after power-up reset: npu_last %b", npu_last));
    powered_up = 1'b1;

    repeat (4) @(posedge clk_cfg);
    core_tick();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_tick(4);
    wait_status(CORE_RESET, 0, 200, "power-up");
    $display("ofe_tb: powered up at cycle %0d", core_cycle);
  endtask

  //--------------------------------------------------------------------------
  // Jobs
  //--------------------------------------------------------------------------

  int job_count = 0;
  int job_start_cycle = 0;
  int job_load_end = 0;
  int job_output_start = 0;

  task automatic program_case(input int slot);
    reg_write(REG_TAU_THETA, {16'h0, case_params[slot][PARAM_TAU_THETA]});
    reg_write(REG_THETA, {16'h0, case_params[slot][PARAM_THETA]});
    reg_write(REG_LAMBDA_THETA, {16'h0, case_params[slot][PARAM_LAMBDA_THETA]});
    reg_write(REG_WARPS, {16'h0, case_params[slot][PARAM_WARPS]});
    reg_write(REG_ITERATIONS, {16'h0, case_params[slot][PARAM_ITERATIONS]});
  endtask

  // Write START and read STATUS in the next clk_cfg cycle, which must show BUSY if START was taken
  task automatic write_start(input bit init_flow, output bit taken, output int write_edge);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] status;
    int read_edge;
    bit write_aborted;
    bit read_aborted;

    cfg_align();
    fork
      axi_write_at(REG_CONTROL, START | (init_flow ? INIT_FLOW : 0), 4'hF, 0, 0, write_response, write_edge,
                   write_aborted);
      begin
        cfg_tick();
        axi_read_at(REG_STATUS, 0, status, read_response, read_edge, read_aborted);
      end
    join
    if (write_aborted || read_aborted)
      abort("START cut by a configuration reset");
    if (write_response !== OKAY || read_response !== OKAY)
      fail("START or the STATUS read after it was not answered OKAY");
    if (read_edge <= write_edge) begin
      reg_read(REG_STATUS, status);
      read_edge = write_edge + 1;
    end
    taken = (status & BUSY) != 0;
    job_start_cycle = core_cycle;
  endtask

  task automatic job_start(input int slot);
    bit taken;
    int write_edge;
    program_case(slot);
    clear_events();
    npu_expect(slot, FLOW_BEATS);
    write_start(case_params[slot][PARAM_INIT_FLOW] != 0, taken, write_edge);
    if (!taken)
      fail("STATUS read in the cycle after START does not show BUSY");
    job_count++;
    $display("ofe_tb: job %0d (case %s) started at cycle %0d", job_count, case_name[slot], core_cycle);
  endtask

  // Wait for the flow, then for BUSY, which falls on the clk_cfg edge that sets DONE
  task automatic job_finish(input int slot, input logic [31:0] other_events, input bit use_irq, input int limit);
    int start;
    int next_poll;
    logic [31:0] events;
    logic [31:0] status;

    start = core_cycle;
    next_poll = core_cycle + 2048;
    while (npu_received < FLOW_BEATS) begin
      if (core_cycle - start > limit)
        abort($sformatf("job %0d (case %s): %0d of %0d flow beats after %0d cycles, %0d ISP beats taken",
                        job_count, case_name[slot], npu_received, FLOW_BEATS, limit, isp_taken));
      if (!use_irq && core_cycle >= next_poll) begin
        reg_read(REG_STATUS, status);
        if ((status & BUSY) == 0 && npu_received < FLOW_BEATS)
          fail($sformatf("job %0d: BUSY fell with %0d flow beats sent", job_count, npu_received));
        reg_read(REG_EVENTS, events);
        if ((events & EVENT_DONE) != 0 && npu_received < FLOW_BEATS)
          fail($sformatf("job %0d: DONE set with %0d flow beats sent", job_count, npu_received));
        next_poll = core_cycle + 2048;
      end else begin
        core_tick();
      end
    end
    job_load_end = isp_beat_cycle;
    job_output_start = npu_first_valid_cycle;

    if (use_irq) begin
      start = core_cycle;
      while (irq !== 1'b1) begin
        if (core_cycle - start > 400)
          abort($sformatf("job %0d: no irq after the last flow beat", job_count));
        core_tick();
      end
    end
    wait_status(BUSY, 0, 400, $sformatf("job %0d", job_count));
    reg_read(REG_EVENTS, events);
    if (events !== (EVENT_DONE | other_events))
      fail($sformatf("job %0d: EVENTS 0x%02h once BUSY fell, expected 0x%02h", job_count, events,
                     EVENT_DONE | other_events));
    reg_expect(REG_STATUS, 0, $sformatf("job %0d done", job_count));
    npu_armed = 1'b0;
    if (isp_queue.size() != isp_next_job_beats)
      fail($sformatf("job %0d: %0d ISP beats left untaken", job_count, isp_queue.size() - isp_next_job_beats));
    $display("ofe_tb: job %0d (case %s) done at cycle %0d, %0d flow beats checked, %0d differ (%0d pixels at tile boundaries)",
             job_count, case_name[slot], core_cycle, npu_received, npu_mismatches, npu_boundary_mismatches);
  endtask

  // A job with both streams at full rate
  task automatic run_job(input int slot);
    job_start(slot);
    isp_rate_check = isp_stall_percent == 0;
    isp_queue_job(slot);
    job_finish(slot, 0, 1'b0, 200000);
    isp_rate_check = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Test: sustained workload
  //--------------------------------------------------------------------------

  // The load ends with the last ISP beat and the output starts with the first npu_valid. Between
  // them a job spends WARPS * (warp + ITERATIONS * iteration) cycles plus a fixed latency, so the
  // differences between jobs of (2, I), (1, I) and (1, 0) give both figures.
  //   iteration_cycles = (T(1, I) - T(1, 0)) / I, which counts the fill of one run of iterations,
  //   warp_cycles = T(2, I) - 2 T(1, I) + T(1, 0).
  task automatic test_workload();
    int span [3];
    int iterations;
    int iteration_cycles;
    int warp_cycles;

    load_case(0, "workload");
    load_case(1, "workload_w1");
    load_case(2, "workload_w1_i0");
    iterations = case_params[0][PARAM_ITERATIONS];
    if (case_params[0][PARAM_WARPS] != 2 || case_params[1][PARAM_WARPS] != 1 || case_params[2][PARAM_WARPS] != 1
        || case_params[1][PARAM_ITERATIONS] != iterations || case_params[2][PARAM_ITERATIONS] != 0
        || iterations == 0)
      abort("workload cases must be (WARPS, ITERATIONS) = (2, I), (1, I) and (1, 0)");

    reg_write(REG_IRQ_ENABLE, EVENT_DONE);
    isp_rate_check = 1'b1;
    for (int slot = 0; slot < 3; slot++) begin
      job_start(slot);
      if (slot == 0)
        $display("FIGURE workload_from_ns %0d", $rtoi($realtime));
      isp_queue_job(slot);
      job_finish(slot, 0, 1'b1, 200000);
      if (slot == 0)
        $display("FIGURE workload_to_ns %0d", $rtoi($realtime));
      span[slot] = job_output_start - job_load_end;
      $display("ofe_tb: job %0d: load end to first flow beat %0d cycles", job_count, span[slot]);
    end

    iteration_cycles = (span[1] - span[2] + iterations / 2) / iterations;
    warp_cycles = span[0] - 2 * span[1] + span[2];
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE warp_cycles %0d", warp_cycles);
    if (iteration_cycles > ITERATION_LIMIT || iteration_cycles <= 0)
      fail($sformatf("iteration_cycles %0d is outside 1 to %0d", iteration_cycles, ITERATION_LIMIT));
    if (warp_cycles > WARP_LIMIT || warp_cycles <= 0)
      fail($sformatf("warp_cycles %0d is outside 1 to %0d", warp_cycles, WARP_LIMIT));
  endtask

  //--------------------------------------------------------------------------
  // Helpers for the directed tests
  //--------------------------------------------------------------------------

  task automatic expect_isp_idle(input int cycles, input string what);
    repeat (cycles) begin
      core_tick();
      if (isp_ready !== 1'b0) begin
        fail($sformatf("%s: isp_ready is high with no job and no packet to discard", what));
        return;
      end
    end
  endtask

  task automatic expect_events(input logic [31:0] expected, input string what);
    logic [31:0] events;
    cfg_tick(8);
    reg_read(REG_EVENTS, events);
    if (events !== expected)
      fail($sformatf("%s: EVENTS 0x%02h, expected 0x%02h", what, events, expected));
  endtask

  // A START in the cycle after a reset may be taken or refused, but never both or neither
  task automatic start_after_reset(input int slot, output bit taken);
    logic [31:0] events;
    int write_edge;
    write_start(case_params[slot][PARAM_INIT_FLOW] != 0, taken, write_edge);
    reg_read(REG_EVENTS, events);
    if (taken == ((events & EVENT_START_REFUSED) != 0))
      fail($sformatf("START after a reset: BUSY %0d and START_REFUSED %0d", taken,
                     (events & EVENT_START_REFUSED) != 0));
    $display("ofe_tb: START in the first clk_cfg cycle after the reset was %s", taken ? "taken" : "refused");
  endtask

  task automatic wait_isp_taken(input int count);
    while (isp_taken < count)
      @(posedge clk_core);
  endtask

  task automatic wait_npu_received(input int count, input int limit, input string what);
    int start;
    start = core_cycle;
    while (npu_received < count) begin
      if (core_cycle - start > limit)
        abort($sformatf("%s: %0d flow beats after %0d cycles, waiting for %0d", what, npu_received, limit, count));
      @(posedge clk_core);
    end
  endtask

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      REG_CONTROL: return INIT_FLOW;
      REG_IRQ_ENABLE: return ALL_EVENTS;
      REG_WARPS: return 32'hF;
      REG_ITERATIONS: return 32'hFF;
      default: return 32'hFFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    case (address)
      REG_WARPS: return 2;
      REG_ITERATIONS: return 5;
      REG_TAU_THETA: return 6827;
      REG_THETA: return 19661;
      REG_LAMBDA_THETA: return 1475;
      default: return 0;
    endcase
  endfunction

  localparam int RW_COUNT = 7;
  localparam logic [11:0] RW_REGISTERS [RW_COUNT] = '{REG_CONTROL, REG_IRQ_ENABLE, REG_WARPS, REG_ITERATIONS,
                                                       REG_TAU_THETA, REG_THETA, REG_LAMBDA_THETA};

  task automatic expect_reset_values(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    for (int index = 0; index < RW_COUNT; index++)
      reg_expect(RW_REGISTERS[index], register_reset(RW_REGISTERS[index]), what);
    reg_expect(REG_EVENTS, 0, what);
  endtask

  //--------------------------------------------------------------------------
  // Test: register accesses that meet
  //--------------------------------------------------------------------------

  // Plan a write and a read of one register for given edges and check the value returned
  task automatic write_read_pair(input logic [11:0] address, input logic [31:0] value, input int address_edge,
                                 input int data_edge, input int read_edge, input logic [31:0] old_value,
                                 output bit met);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_performed;
    int read_performed;
    bit write_aborted;
    bit read_aborted;
    logic [31:0] expected;

    fork
      axi_write_at(address, value, 4'hF, address_edge, data_edge, write_response, write_performed, write_aborted);
      axi_read_at(address, read_edge, data, read_response, read_performed, read_aborted);
    join
    expected = read_performed <= write_performed ? old_value : value & register_mask(address);
    met = read_performed == write_performed;
    if (data !== expected)
      fail($sformatf("%s written at clk_cfg edge %0d and read at edge %0d: read 0x%08h, expected 0x%08h",
                     register_name(address), write_performed, read_performed, data, expected));
  endtask

  task automatic check_write_read_order();
    logic [31:0] value;
    int base;
    bit met;
    int meetings;

    // Address and data together, read from two edges before to three after
    value = register_reset(REG_ITERATIONS);
    meetings = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      cfg_tick(2);
      base = cfg_cycle + 4;
      write_read_pair(REG_ITERATIONS, value + 17, base, base, base + offset, value, met);
      meetings += met;
      value = (value + 17) & 32'hFF;
    end

    // Data two edges after the address
    for (int offset = 1; offset <= 3; offset++) begin
      cfg_tick(2);
      base = cfg_cycle + 4;
      write_read_pair(REG_ITERATIONS, value + 17, base, base + 2, base + offset, value, met);
      meetings += met;
      value = (value + 17) & 32'hFF;
    end
    if (meetings == 0)
      fail("no write and read of one register were performed in the same clk_cfg cycle");
    $display("ofe_tb: write and read order checked on 9 pairs, %0d of them in one clk_cfg cycle", meetings);
    reg_write(REG_ITERATIONS, register_reset(REG_ITERATIONS));
  endtask

  task automatic check_register_fields();
    logic [31:0] data;
    logic [11:0] address;

    // Reset values, also through the ignored low address bits
    expect_reset_values("after power-up");
    reg_expect(REG_STATUS, 0, "after power-up");
    for (int low = 1; low < 4; low++)
      reg_expect(REG_ID + low, ID_VALUE, "ID with low address bits set");

    // Field widths
    for (int index = 0; index < RW_COUNT; index++) begin
      address = RW_REGISTERS[index];
      reg_write(address, address == REG_CONTROL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      reg_expect(address, register_mask(address), "all ones written");
      reg_write(address, 0);
      reg_expect(address, 0, "zero written");
    end
    reg_expect(REG_STATUS, 0, "after the field writes");
    reg_expect(REG_EVENTS, 0, "after the field writes");

    // Byte strobes
    reg_write_strobe(REG_TAU_THETA, 32'h1234_5678, 4'b0001, OKAY);
    reg_expect(REG_TAU_THETA, 32'h0078, "TAU_THETA written with WSTRB 0001");
    reg_write_strobe(REG_TAU_THETA, 32'hAABB_CCDD, 4'b0010, OKAY);
    reg_expect(REG_TAU_THETA, 32'hCC78, "TAU_THETA written with WSTRB 0010");
    reg_write_strobe(REG_TAU_THETA, 32'h1111_2222, 4'b1100, OKAY);
    reg_expect(REG_TAU_THETA, 32'hCC78, "TAU_THETA written with WSTRB 1100");
    reg_write_strobe(REG_TAU_THETA, 32'hFFFF_FFFF, 4'b0000, OKAY);
    reg_expect(REG_TAU_THETA, 32'hCC78, "TAU_THETA written with WSTRB 0000");
    reg_write_strobe(REG_CONTROL, START | INIT_FLOW, 4'b0000, OKAY);
    reg_write_strobe(REG_CONTROL, 32'hFFFF_FF00, 4'b1110, OKAY);
    reg_expect(REG_CONTROL, 0, "CONTROL written without byte 0");
    reg_expect(REG_STATUS, 0, "START written without byte 0");
    reg_expect(REG_EVENTS, 0, "START written without byte 0");

    // Unmapped addresses, and low address bits on a write
    for (int index = 0; index < 6; index++) begin
      address = index == 0 ? 12'h028 : index == 1 ? 12'h02C : index == 2 ? 12'h03C : index == 3 ? 12'h100
                : index == 4 ? 12'h800 : 12'hFFF;
      reg_read_response(address, data, SLVERR);
      if (data !== 0)
        fail($sformatf("unmapped read of 0x%03h returned 0x%08h", address, data));
      reg_write_strobe(address, 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_write(REG_WARPS + 3, 9);
    reg_expect(REG_WARPS, 9, "WARPS written with low address bits set");
    reg_write(REG_ID, 0);
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 0, "STATUS after a write");
    for (int index = 0; index < RW_COUNT; index++) begin
      address = RW_REGISTERS[index];
      reg_write(address, register_reset(address));
    end
    expect_reset_values("registers restored");

    // Held responses
    response_delay = 3;
    reg_expect(REG_THETA, register_reset(REG_THETA), "read with RREADY held low");
    reg_write(REG_THETA, register_reset(REG_THETA));
    response_delay = 0;
  endtask

  // Clear ISP_SHORT and read EVENTS in one clk_cfg cycle, at edges around the one that sets the flag.
  // The flag must be seen by the read, or survive the clear.
  task automatic sweep_clear_against_event(input int phase);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] seen;
    logic [31:0] after;
    int write_performed;
    int read_performed;
    bit write_aborted;
    bit read_aborted;
    int base;
    int offset_from_beat;
    int taken_before;
    int first_seen;
    int last_unseen;
    int points;

    first_seen = 1000;
    last_unseen = -1000;
    points = 0;
    for (int offset = -2; offset <= 8; offset++) begin
      clear_events();
      cfg_tick(2);

      // The beat goes at a clk_core edge of the given phase six clk_cfg cycles ahead
      base = cfg_cycle + 6;
      taken_before = isp_taken;
      isp_release_cycle = 2 * base - 1 + phase;
      isp_queue.push_back({4'b0111, random_beat()});
      fork
        axi_write_at(REG_EVENTS, EVENT_ISP_SHORT, 4'hF, base + phase + offset, base + phase + offset,
                     write_response, write_performed, write_aborted);
        axi_read_at(REG_EVENTS, base + phase + offset, seen, read_response, read_performed, read_aborted);
      join
      while (isp_taken == taken_before)
        core_tick();
      cfg_tick(12);
      reg_read(REG_EVENTS, after);

      // Count the edge from the first clk_cfg edge at or after the beat
      offset_from_beat = write_performed - (isp_beat_cycle + 2) / 2;
      if (read_performed != write_performed)
        continue;
      points++;
      if ((seen & EVENT_ISP_SHORT) == 0 && (after & EVENT_ISP_SHORT) == 0)
        fail($sformatf("phase %0d: ISP_SHORT lost when cleared %0d clk_cfg edges after its beat", phase,
                       offset_from_beat));
      if ((seen & EVENT_ISP_SHORT) != 0 && offset_from_beat < first_seen)
        first_seen = offset_from_beat;
      if ((seen & EVENT_ISP_SHORT) == 0 && offset_from_beat > last_unseen)
        last_unseen = offset_from_beat;
    end
    isp_release_cycle = 0;
    clear_events();

    // The sweep must cover the edge that sets the flag
    if (last_unseen < -100 || first_seen > 100 || first_seen != last_unseen + 1)
      fail($sformatf("phase %0d: the clear sweep did not close on the setting edge (last unseen %0d, first seen %0d, %0d points)",
                     phase, last_unseen, first_seen, points));
    $display("ofe_tb: ISP_SHORT on clk_cfg phase %0d first read %0d clk_cfg edges after its beat, never lost to a clear",
             phase, first_seen);
  endtask

  task automatic check_irq(input logic [31:0] mask, input logic [31:0] events, input string what);
    logic expected;
    expected = (mask & events) != 0;
    cfg_tick(3);
    if (irq !== expected)
      fail($sformatf("%s: irq %b with EVENTS 0x%02h and IRQ_ENABLE 0x%02h", what, irq, events, mask));
  endtask

  task automatic test_registers();
    bit taken;
    int write_edge;
    logic [31:0] events;

    load_case(0, "params");
    check_register_fields();
    check_write_read_order();

    // START, STATUS in the next cycle, and START while busy
    program_case(0);
    clear_events();
    npu_expect(0, FLOW_BEATS);
    write_start(1'b0, taken, write_edge);
    if (!taken)
      fail("STATUS read in the cycle after START does not show BUSY");
    job_count++;
    $display("ofe_tb: job %0d (case %s) started at cycle %0d", job_count, case_name[0], core_cycle);
    for (int attempt = 0; attempt < 2; attempt++) begin
      write_start(1'b1, taken, write_edge);
      expect_events(EVENT_START_REFUSED, "START while busy");
      reg_expect(REG_STATUS, BUSY, "START while busy");
      reg_expect(REG_CONTROL, INIT_FLOW, "CONTROL after START while busy");
    end

    // Writes during a job change the next job only. Each parameter is written as the complement of the
    // value that the job took, so that every latched bit must hold against a change.
    reg_write(REG_CONTROL, 0);
    reg_write(REG_TAU_THETA, {16'h0, ~case_params[0][PARAM_TAU_THETA]});
    reg_write(REG_THETA, {16'h0, ~case_params[0][PARAM_THETA]});
    reg_write(REG_LAMBDA_THETA, {16'h0, ~case_params[0][PARAM_LAMBDA_THETA]});
    reg_write(REG_WARPS, {28'h0, ~case_params[0][PARAM_WARPS][3:0]});
    reg_write(REG_ITERATIONS, {24'h0, ~case_params[0][PARAM_ITERATIONS][7:0]});

    // Clear with strobes off, then on
    reg_write_strobe(REG_EVENTS, ALL_EVENTS, 4'b0000, OKAY);
    reg_expect(REG_EVENTS, EVENT_START_REFUSED, "EVENTS cleared with WSTRB 0000");
    reg_write_strobe(REG_EVENTS, ALL_EVENTS, 4'b0001, OKAY);
    reg_expect(REG_EVENTS, 0, "EVENTS cleared with WSTRB 0001");

    // Clears that meet a new event, on both clk_cfg phases
    sweep_clear_against_event(0);
    sweep_clear_against_event(1);

    // irq follows EVENTS and IRQ_ENABLE
    reg_write(REG_IRQ_ENABLE, EVENT_ISP_SHORT);
    check_irq(EVENT_ISP_SHORT, 0, "no event");
    isp_queue.push_back({4'b0111, random_beat()});
    expect_events(EVENT_ISP_SHORT, "one-beat first frame");
    check_irq(EVENT_ISP_SHORT, EVENT_ISP_SHORT, "ISP_SHORT enabled");
    reg_write(REG_IRQ_ENABLE, ALL_EVENTS & ~EVENT_ISP_SHORT);
    check_irq(ALL_EVENTS & ~EVENT_ISP_SHORT, EVENT_ISP_SHORT, "ISP_SHORT masked");
    reg_write(REG_IRQ_ENABLE, ALL_EVENTS);
    check_irq(ALL_EVENTS, EVENT_ISP_SHORT, "all enabled");
    reg_write(REG_EVENTS, EVENT_ISP_SHORT);
    check_irq(ALL_EVENTS, 0, "ISP_SHORT cleared");
    reg_write(REG_IRQ_ENABLE, 0);

    // The job ends with the parameters it took at START
    isp_queue_job(0);
    job_finish(0, 0, 1'b0, 200000);
    program_case(0);
  endtask

  //--------------------------------------------------------------------------
  // Test: stream stalls and bad frames
  //--------------------------------------------------------------------------

  task automatic isp_send_and_expect(input logic [31:0] expected, input string what);
    isp_wait_empty(40000, what);
    expect_events(expected, what);
    clear_events();
  endtask

  task automatic test_stalls();
    int taken_before_start;
    logic [31:0] events;

    load_case(0, "initflow");
    load_case(1, "short");
    isp_stall_percent = 40;
    npu_ready_percent = 50;
    job_start(0);

    // A first frame ten beats short, then the whole frame
    isp_queue_packet(0, FRAME0, FRAME0_BEATS - 10, 1'b1, 1'b1);
    isp_send_and_expect(EVENT_ISP_SHORT, "short first frame");
    isp_queue_packet(0, FRAME0, FRAME0_BEATS, 1'b1, 1'b0);

    // A second frame seven beats long, then the whole frame with a long ISP stall inside
    isp_queue_packet(0, FRAME1, FRAME1_BEATS + 7, 1'b1, 1'b1);
    isp_send_and_expect(EVENT_ISP_LONG, "long second frame");
    isp_queue_packet(0, FRAME1, FRAME1_BEATS, 1'b1, 1'b0);
    wait_isp_taken(isp_taken + 300);
    isp_hold = 1'b1;
    core_tick(700);
    isp_hold = 1'b0;

    // An initial flow without isp_last, ended by a later packet that is all discarded
    isp_queue_packet(0, FLOW_IN, FLOW_BEATS, 1'b0, 1'b1);
    isp_queue_packet(0, FRAME0, 40, 1'b1, 1'b1);
    isp_send_and_expect(EVENT_ISP_LONG, "initial flow without isp_last");
    isp_queue_packet(0, FLOW_IN, FLOW_BEATS, 1'b1, 1'b0);
    isp_wait_empty(40000, "initial flow");
    isp_stall_percent = 0;

    // A long NPU stall, then the last beat held while DONE is checked
    npu_stop_at = 700;
    wait_npu_received(700, 60000, "first stall");
    core_tick(1500);
    npu_stop_at = FLOW_BEATS - 1;
    wait_npu_received(FLOW_BEATS - 1, 60000, "last beat");
    core_tick(300);
    if (npu_valid !== 1'b1 || npu_last !== 1'b1)
      fail("the last flow beat is not on offer with npu_last");
    reg_read(REG_EVENTS, events);
    if ((events & EVENT_DONE) != 0)
      fail("DONE set while the last flow beat is still on offer");
    core_tick(300);

    // Offer the next job's frames before it starts
    isp_queue_job(1);
    isp_next_job_beats = isp_queue.size();
    taken_before_start = isp_taken;
    npu_stop_at = FLOW_BEATS;
    job_finish(0, 0, 1'b0, 100000);
    isp_next_job_beats = 0;
    core_tick(200);
    if (isp_taken != taken_before_start)
      fail($sformatf("%0d ISP beats taken with no job", isp_taken - taken_before_start));
    isp_stall_percent = 20;
    npu_ready_percent = 70;
    job_start(1);
    job_finish(1, 0, 1'b0, 100000);
  endtask

  //--------------------------------------------------------------------------
  // Test: margin clamp, borders, saturation and ties
  //--------------------------------------------------------------------------

  task automatic test_edges();
    load_case(0, "edges");
    load_case(1, "ties");
    run_job(0);
    run_job(1);
  endtask

  //--------------------------------------------------------------------------
  // Test: core reset during ISP frames
  //--------------------------------------------------------------------------

  // After a core reset the intake discards the rest of a packet that the port saw open
  task automatic finish_isp_after_reset(input bit open, input logic [31:0] other_events, input string what);
    isp_wait_empty(4000, what);
    expect_events(EVENT_ABORTED | other_events | (open ? EVENT_ISP_DROP : 0), what);
    reg_expect(REG_STATUS, 0, what);
    expect_isp_idle(64, what);
    clear_events();
  endtask

  task automatic test_core_reset_isp();
    bit open;
    bit taken;
    int target;
    int closed_count;
    int open_count;

    load_case(0, "short");
    npu_armed = 1'b0;

    // Reset at beat 300 of the second frame, with the stream at full rate
    job_start(0);
    npu_armed = 1'b0;
    isp_queue_job(0);
    wait_isp_taken(FRAME0_BEATS + 297);
    assert_core_reset(0, 0.1);
    release_core_reset(6, 0.3);
    open = isp_open || isp_valid;
    if (!open)
      fail("the second frame was not open at the core reset");
    finish_isp_after_reset(1'b1, 0, "core reset in the second frame");

    // Reset around the last beat of a first frame, at several points of the cycle
    closed_count = 0;
    open_count = 0;
    for (int trial = 0; trial < 8; trial++) begin
      job_start(0);
      npu_armed = 1'b0;
      target = isp_taken + FRAME0_BEATS - 8 + trial;
      isp_queue_packet(0, FRAME0, FRAME0_BEATS, 1'b1, 1'b0);
      wait_isp_taken(target);
      assert_core_reset(trial % 2, 0.05 + 0.13 * trial);
      release_core_reset(4 + trial, 0.1 + 0.11 * trial);
      open = isp_queue.size() != 0;
      if (open)
        open_count++;
      else
        closed_count++;
      finish_isp_after_reset(open, 0, $sformatf("core reset near the end of a first frame, trial %0d", trial));
    end
    $display("ofe_tb: resets near isp_last left the packet open %0d times and closed %0d times", open_count,
             closed_count);

    // Both resets in the second frame, with the ISP reset too. The open packet is forgotten, so nothing is
    // discarded and the next frame is taken whole. The configuration reset ends first, so that an ISP_DROP
    // raised as the core reset ends would be seen.
    job_start(0);
    npu_armed = 1'b0;
    isp_queue_job(0);
    wait_isp_taken(isp_taken + FRAME0_BEATS + 300);
    assert_core_reset(0, 0.4);
    assert_cfg_reset(1, 0.4);
    repeat (3) @(posedge clk_core);
    #(period_ns / 4.0);
    if (isp_ready !== 1'b0)
      fail("isp_ready is high three cycles into both resets");
    isp_source_reset();
    release_cfg_reset(4, 0.3);
    release_core_reset(6, 0.6);
    wait_status(CORE_RESET, 0, 200, "both resets in the second frame");
    expect_events(0, "both resets in the second frame");
    reg_expect(REG_STATUS, 0, "both resets in the second frame");
    expect_isp_idle(64, "both resets in the second frame");

    // Reset between frames, then START in the first cycle after it
    job_start(0);
    npu_armed = 1'b0;
    isp_queue_packet(0, FRAME0, FRAME0_BEATS, 1'b1, 1'b0);
    isp_wait_empty(4000, "first frame before the reset");
    core_tick(40);
    assert_core_reset(1, 0.6);
    release_core_reset(5, 0.45);
    start_after_reset(0, taken);
    expect_events(EVENT_ABORTED | (taken ? 0 : EVENT_START_REFUSED), "core reset between frames");
    if (!taken) begin
      wait_status(CORE_RESET, 0, 200, "core reset between frames");
      clear_events();
      job_start(0);
    end else begin
      clear_events();
      job_count++;
    end

    // The next whole job must be taken
    npu_expect(0, FLOW_BEATS);
    isp_queue_job(0);
    job_finish(0, 0, 1'b0, 100000);
  endtask

  //--------------------------------------------------------------------------
  // Test: core reset while the NPU stalls
  //--------------------------------------------------------------------------

  task automatic cut_flow(input int beat, input int phase, input real fraction, input bit ready_in_reset,
                          input string what);
    int start;
    job_start(0);
    isp_queue_job(0);

    // Stall with a beat on offer
    npu_stop_at = beat;
    wait_npu_received(beat, 40000, what);
    core_tick(20);
    if (npu_valid !== 1'b1)
      abort($sformatf("%s: no flow beat on offer after a stall of 20 cycles", what));
    npu_limit = beat + 1;

    assert_core_reset(phase, fraction);
    if (ready_in_reset) begin
      repeat (4) @(posedge clk_core);
      npu_stop_at = FLOW_BEATS;
    end
    release_core_reset(8, 0.5);

    // The held beat goes in the first cycle after the reset, and no beat follows
    npu_stop_at = FLOW_BEATS;
    start = core_cycle;
    while (npu_received <= beat) begin
      if (core_cycle - start > 100)
        abort($sformatf("%s: the held flow beat was never taken", what));
      core_tick();
    end
    core_tick(1000);
    expect_events(EVENT_ABORTED | EVENT_NPU_CUT, what);
    reg_expect(REG_STATUS, 0, what);
    clear_events();
    npu_armed = 1'b0;
    $display("ofe_tb: %s: flow cut after beat %0d", what, beat);
  endtask

  task automatic test_core_reset_npu();
    int beats_at_reset;
    load_case(0, "short");

    cut_flow(500, 0, 0.3, 1'b0, "core reset during an NPU stall");
    cut_flow(1100, 1, 0.85, 1'b1, "NPU ready during the core reset");

    // Reset with the NPU taking beats at random; only a beat on offer once the reset acts may follow
    npu_ready_percent = 60;
    job_start(0);
    isp_queue_job(0);
    wait_npu_received(800, 40000, "random NPU ready");
    assert_core_reset(0, 0.55);
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    #(period_ns / 4.0);
    npu_limit = npu_received + (npu_valid === 1'b1 ? 1 : 0);
    beats_at_reset = npu_limit;
    release_core_reset(6, 0.1);
    core_tick(1000);
    if (npu_received != beats_at_reset)
      fail($sformatf("%0d flow beats after a core reset with %0d on offer", npu_received, beats_at_reset));
    expect_events(EVENT_ABORTED | EVENT_NPU_CUT, "core reset with random NPU ready");
    clear_events();
    npu_ready_percent = 100;

    run_job(0);
  endtask

  //--------------------------------------------------------------------------
  // Test: core reset during a job
  //--------------------------------------------------------------------------

  // Write START for a clk_cfg edge and assert a reset just after that edge or one clk_core cycle later
  task automatic start_against_reset(input bit core, input int phase);
    logic [1:0] response;
    int performed_edge;
    bit aborted;
    int planned_edge;

    cfg_align();
    planned_edge = cfg_cycle + 3;
    fork
      axi_write_at(REG_CONTROL, START, 4'hF, planned_edge, planned_edge, response, performed_edge, aborted);
      begin
        cfg_tick_until(planned_edge);
        if (core)
          assert_core_reset(phase, 0.05);
        else
          assert_cfg_reset(phase, 0.05);
      end
    join
    if (!core && !aborted && performed_edge != planned_edge || core && performed_edge != planned_edge)
      fail($sformatf("START planned for clk_cfg edge %0d was performed at edge %0d", planned_edge, performed_edge));
  endtask

  // Abort a running job with a core reset, with one or two STARTs written before it
  task automatic abort_job(input int slot, input int starts, input int delay, input int phase, input real fraction,
                           input string what);
    bit taken;
    int write_edge;

    if (starts > 1) begin
      write_start(1'b0, taken, write_edge);
      expect_events(EVENT_START_REFUSED, {what, ", second START"});
      clear_events();
    end
    isp_wait_empty(40000, what);
    npu_armed = 1'b0;
    core_tick(delay);
    assert_core_reset(phase, fraction);

    // BUSY falls, CORE_RESET shows, and a START is refused while the reset lasts
    wait_status(CORE_RESET | BUSY, CORE_RESET, 100, what);
    write_start(1'b0, taken, write_edge);
    if (taken)
      fail($sformatf("%s: START taken during the core reset", what));
    release_core_reset(12, 0.7);
    expect_events(EVENT_ABORTED | EVENT_START_REFUSED, what);
    wait_status(CORE_RESET | BUSY, 0, 200, what);
    expect_isp_idle(200, what);
    clear_events();
  endtask

  // Start a job and read STATUS at one planned clk_cfg edge around a core reset of it. The START handshake
  // is over by then, so BUSY is the core's own busy level alone.
  task automatic status_against_reset(input int phase, input int offset, output logic [31:0] status,
                                      output int offset_from_reset);
    bit taken;
    int write_edge;
    int planned_edge;
    int read_edge;
    logic [1:0] response;
    bit aborted;

    write_start(1'b0, taken, write_edge);
    if (!taken)
      fail("STATUS read in the cycle after START does not show BUSY");
    cfg_tick(12);
    planned_edge = cfg_cycle + 4;
    fork
      axi_read_at(REG_STATUS, planned_edge + offset, status, response, read_edge, aborted);
      begin
        cfg_tick_until(planned_edge);
        assert_core_reset(phase, 0.3);
      end
    join
    if (aborted || response !== OKAY)
      fail($sformatf("STATUS read against a core reset answered %b", response));

    // The read is performed on the clk_cfg edge after the one that takes its address
    offset_from_reset = read_edge + 1 - planned_edge;
    release_core_reset(6, 0.5);
    expect_events(EVENT_ABORTED, "core reset against a STATUS read");
    wait_status(CORE_RESET | BUSY, 0, 200, "core reset against a STATUS read");
    clear_events();
  endtask

  // A core reset clears the core's busy level, and no START is pending. STATUS must go from BUSY to
  // CORE_RESET on one clk_cfg edge, never showing both, on both clk_cfg phases of the reset.
  task automatic sweep_status_against_reset(input int phase);
    logic [31:0] status;
    int offset_from_reset;
    int last_busy;
    int first_reset;

    last_busy = -1000;
    first_reset = 1000;
    for (int offset = -1; offset <= 4; offset++) begin
      status_against_reset(phase, offset, status, offset_from_reset);
      if (status === BUSY)
        last_busy = offset_from_reset;
      else if (status === CORE_RESET && first_reset == 1000)
        first_reset = offset_from_reset;
      else if (status !== CORE_RESET)
        fail($sformatf("phase %0d: STATUS 0x%02h read %0d clk_cfg edges after the core reset of a running job",
                       phase, status, offset_from_reset));
    end
    if (first_reset != last_busy + 1)
      fail($sformatf("phase %0d: STATUS sweep did not close on the edge of the core reset (last BUSY %0d, first CORE_RESET %0d)",
                     phase, last_busy, first_reset));
    $display("ofe_tb: STATUS on clk_cfg phase %0d shows CORE_RESET %0d clk_cfg edges after the core reset, never with BUSY",
             phase, first_reset);
  endtask

  task automatic test_core_reset_job();
    bit taken;
    int write_edge;

    load_case(0, "short");
    load_case(1, "workload_w1");

    // During the warp pass, after one START
    job_start(0);
    isp_queue_job(0);
    abort_job(0, 1, 1500, 0, 0.2, "core reset in the warp pass");

    // During the iterations, after two STARTs
    job_start(1);
    isp_queue_job(1);
    abort_job(1, 2, 7500, 1, 0.65, "core reset in the iterations");

    // During the warp pass after two STARTs, on the other phase
    job_start(0);
    isp_queue_job(0);
    abort_job(0, 2, 3000, 1, 0.9, "core reset in the warp pass after two STARTs");

    // During the iterations after one START, on the other phase
    job_start(1);
    isp_queue_job(1);
    abort_job(1, 1, 8000, 0, 0.4, "core reset in the iterations after one START");

    // With the START still on its way to the core, on both phases
    for (int phase = 0; phase < 2; phase++) begin
      program_case(0);
      start_against_reset(1'b1, phase);
      release_core_reset(6, 0.5);
      expect_events(EVENT_ABORTED, "core reset right after START");
      wait_status(CORE_RESET | BUSY, 0, 200, "core reset right after START");
      expect_isp_idle(300, "core reset right after START");
      clear_events();
    end

    // STATUS read on every edge around a core reset of a running job
    sweep_status_against_reset(0);
    sweep_status_against_reset(1);

    // START in the first cycle after a reset, then a whole job
    program_case(0);
    assert_core_reset(1, 0.35);
    release_core_reset(6, 0.25);
    start_after_reset(0, taken);
    if (!taken) begin
      wait_status(CORE_RESET, 0, 200, "START after a reset");
      clear_events();
      job_start(0);
    end else begin
      clear_events();
      job_count++;
    end
    npu_expect(0, FLOW_BEATS);
    isp_queue_job(0);
    job_finish(0, 0, 1'b0, 100000);
  endtask

  //--------------------------------------------------------------------------
  // Test: configuration reset during AXI4-Lite transfers
  //--------------------------------------------------------------------------

  // Take an address, hold back its data or a response, and reset the interface
  task automatic cut_transfer(input int kind, input int phase, input real assert_fraction,
                              input real release_fraction);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_performed;
    int read_performed;
    bit write_aborted;
    bit read_aborted;
    int start;
    int release_edge;
    bit address_ready;
    bit data_ready;
    string what;

    what = "configuration reset with AW taken and W pending";
    if (kind == 1)
      what = "configuration reset with B pending";
    if (kind == 2)
      what = "configuration reset with R pending";
    reg_write(REG_WARPS, 7);
    reg_write(REG_IRQ_ENABLE, ALL_EVENTS);
    reg_write(REG_LAMBDA_THETA, 99);

    // Start the transfer that the reset cuts
    cfg_align();
    start = cfg_cycle;
    if (kind == 0) begin
      axi_awaddr = REG_WARPS;
      axi_awvalid = 1'b1;
      write_busy = 1'b1;
      while (!(axi_awready === 1'b1)) begin
        cfg_tick();
        if (cfg_cycle - start > AXI_TIMEOUT)
          abort({what, ": AWREADY never came"});
      end
      cfg_tick();
      axi_awvalid = 1'b0;
    end else if (kind == 1) begin
      write_busy = 1'b1;
      axi_awaddr = REG_WARPS;
      axi_wdata = 12;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      while (axi_awvalid || axi_wvalid || axi_bvalid !== 1'b1) begin
        address_ready = axi_awready === 1'b1;
        data_ready = axi_wready === 1'b1;
        cfg_tick();
        if (address_ready)
          axi_awvalid = 1'b0;
        if (data_ready)
          axi_wvalid = 1'b0;
        if (cfg_cycle - start > AXI_TIMEOUT)
          abort({what, ": BVALID never came"});
      end
    end else begin
      read_busy = 1'b1;
      axi_araddr = REG_ID;
      axi_arvalid = 1'b1;
      while (axi_rvalid !== 1'b1) begin
        cfg_tick();
        if (cfg_cycle - start > AXI_TIMEOUT)
          abort({what, ": RVALID never came"});
      end
    end
    cfg_tick(2);

    assert_cfg_reset(phase, assert_fraction);
    write_busy = 1'b0;
    read_busy = 1'b0;
    release_cfg_reset(4, release_fraction);
    release_edge = cfg_cycle;

    // A write and a read in the first clk_cfg cycle after the reset
    fork
      axi_write_at(REG_ITERATIONS, 42, 4'hF, 0, 0, write_response, write_performed, write_aborted);
      axi_read_at(REG_ITERATIONS, 0, data, read_response, read_performed, read_aborted);
    join
    if (write_aborted || read_aborted || write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("%s: first accesses after the reset answered %b and %b", what, write_response,
                     read_response));
    if (data !== (read_performed <= write_performed ? 5 : 42))
      fail($sformatf("%s: ITERATIONS read 0x%08h at edge %0d, written at edge %0d", what, data, read_performed,
                     write_performed));
    if (write_performed != release_edge + 3 || read_performed != release_edge + 3)
      fail($sformatf("%s: first write and read taken %0d and %0d clk_cfg edges after the release, expected 3",
                     what, write_performed - release_edge, read_performed - release_edge));
    reg_expect(REG_ITERATIONS, 42, what);
    reg_write(REG_ITERATIONS, register_reset(REG_ITERATIONS));
    expect_reset_values(what);
    $display("ofe_tb: %s checked, first write taken %0d clk_cfg edges after the release", what,
             write_performed - release_edge);
  endtask

  task automatic test_cfg_reset_axi();
    bit taken;
    int write_edge;

    load_case(0, "ties");
    cut_transfer(0, 0, 0.1, 0.3);
    cut_transfer(0, 1, 0.6, 0.8);
    cut_transfer(0, 0, 0.95, 0.05);
    cut_transfer(1, 1, 0.4, 0.5);
    cut_transfer(2, 0, 0.75, 0.9);

    // A job with its parameters set away from the reset values survives the reset
    job_start(0);
    isp_queue_job(0);
    wait_isp_taken(FRAME0_BEATS + 200);
    assert_cfg_reset(1, 0.25);
    release_cfg_reset(5, 0.6);
    write_start(1'b0, taken, write_edge);
    expect_events(EVENT_START_REFUSED, "START after a configuration reset in a job");
    wait_status(BUSY, BUSY, 100, "configuration reset in a job");
    clear_events();
    expect_reset_values("configuration reset in a job");
    job_finish(0, 0, 1'b0, 100000);
  endtask

  //--------------------------------------------------------------------------
  // Test: configuration reset during jobs
  //--------------------------------------------------------------------------

  task automatic test_cfg_reset_job();
    bit taken;
    int write_edge;
    logic [31:0] events;
    logic [31:0] status;

    load_case(0, "short");
    load_case(1, "ties");

    // Reset in the output after two STARTs, then across DONE
    job_start(1);
    isp_queue_job(1);
    write_start(1'b0, taken, write_edge);
    expect_events(EVENT_START_REFUSED, "second START");
    wait_npu_received(1000, 40000, "output before the configuration reset");
    assert_cfg_reset(0, 0.45);
    release_cfg_reset(4, 0.2);
    write_start(1'b0, taken, write_edge);
    expect_events(EVENT_START_REFUSED, "START after a configuration reset in the output");
    wait_status(BUSY, BUSY, 100, "configuration reset in the output");
    clear_events();
    wait_npu_received(1300, 40000, "output after the configuration reset");
    assert_cfg_reset(1, 0.7);
    wait_npu_received(FLOW_BEATS, 40000, "output in the configuration reset");
    core_tick(300);
    release_cfg_reset(4, 0.35);
    reg_read(REG_EVENTS, events);
    if (events !== 0)
      fail($sformatf("EVENTS 0x%02h after a configuration reset that covered DONE", events));
    wait_status(BUSY, 0, 100, "job ended in a configuration reset");
    npu_armed = 1'b0;
    $display("ofe_tb: job %0d ended inside a configuration reset", job_count);

    // The next job raises its own DONE only after its own last beat
    run_job(0);

    // Reset right after START on both phases. The job either runs or never starts.
    for (int phase = 0; phase < 2; phase++) begin
      program_case(0);
      clear_events();
      npu_expect(0, FLOW_BEATS);
      start_against_reset(1'b0, phase);
      release_cfg_reset(4, 0.5);
      cfg_tick(8);
      reg_read(REG_STATUS, status);
      if ((status & BUSY) != 0) begin
        job_count++;
        $display("ofe_tb: job %0d kept its START through the configuration reset", job_count);
      end else begin
        expect_isp_idle(300, "START lost in a configuration reset");
        program_case(0);
        job_start(0);
      end
      isp_queue_job(0);
      job_finish(0, 0, 1'b0, 100000);
    end
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    isp_random = next_random(32'h1234_5678 ^ seed);
    npu_random = next_random(32'h9ABC_DEF0 ^ seed);
    test_random = next_random(32'h0F0F_1E1E ^ seed);
    $display("ofe_tb: test %s, seed %0d", test_name, seed);

    // Give each run about twice the cycles it needs
    case (test_name)
      "registers", "cfg_reset_axi": watchdog_cycles = 30000;
      "core_reset_isp": watchdog_cycles = 40000;
      "edges": watchdog_cycles = 70000;
      default: watchdog_cycles = 90000;
    endcase

    // The design's assertions judge state that a random start leaves open until
    // the power-up reset has reached every tile
    $assertoff;
    power_up();
    $asserton;
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "stalls": test_stalls();
      "edges": test_edges();
      "core_reset_isp": test_core_reset_isp();
      "core_reset_npu": test_core_reset_npu();
      "core_reset_job": test_core_reset_job();
      "cfg_reset_axi": test_cfg_reset_axi();
      "cfg_reset_job": test_cfg_reset_job();
      default: abort({"unknown test ", test_name});
    endcase

    core_tick(16);
    $display("ofe_tb: %0d clk_core cycles, %0d errors", core_cycle, error_count);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
