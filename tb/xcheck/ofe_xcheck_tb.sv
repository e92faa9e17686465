// Four-state reset check of ofe_top

`timescale 1ns/1ps

module ofe_xcheck_tb;

  localparam real CORE_PERIOD = 0.694;

  // Lengths in clk_core cycles
  localparam int POWER_UP_CYCLES = 16;
  localparam int RESET_ALONE_CYCLES = 8;
  localparam int RUN_CYCLES = 300;
  localparam int AXI_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 20;

  // Stream and register constants
  localparam int FRAME0_BEATS = 384;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_WARPS = 12'h014;
  localparam logic [11:0] REG_ITERATIONS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic isp_valid = 1'b0;
  logic [127:0] isp_data = 'x;
  logic isp_last = 1'bx;
  logic isp_ready;
  logic npu_valid;
  logic [127:0] npu_data;
  logic npu_last;
  logic npu_ready = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = 'x;
  logic [2:0] axi_awprot = 'x;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = 'x;
  logic [2:0] axi_arprot = 'x;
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

  // Clocks: clk_cfg rises on every second rising edge of clk_core
  initial begin : clocks
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Failure reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("xcheck: ERROR: cycle %0d: %s", core_cycle, message);
    if (error_count == REPORT_LIMIT)
      $display("xcheck: further errors are counted but not printed");
  endfunction

  //--------------------------------------------------------------------------
  // Output watch
  //--------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of clk_core, half a cycle after
  // any register behind them has changed.
  bit watching = 1'b0;
  string phase = "power-up";
  int phase_samples = 0;
  int phase_unknowns = 0;
  int total_samples = 0;
  int total_unknowns = 0;
  int known_from = -1;

  function automatic bit controls_unknown();
    return $isunknown({isp_ready, npu_valid, npu_last, axi_awready, axi_wready, axi_bvalid,
                       axi_arready, axi_rvalid, irq});
  endfunction

  function automatic void check_control(input string name, input logic value);
    if ($isunknown(value)) begin
      phase_unknowns++;
      fail($sformatf("%s is %b (%s)", name, value, phase));
    end
  endfunction

  function automatic void check_data(input string name, input logic valid, input logic [159:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      phase_unknowns++;
      fail($sformatf("%s is unknown while its valid is high (%s)", name, phase));
    end
  endfunction

  always @(negedge clk_core) begin
    if (!watching && known_from < 0 && !controls_unknown())
      known_from = core_cycle;
    if (watching) begin
      phase_samples++;
      check_control("isp_ready", isp_ready);
      check_control("npu_valid", npu_valid);
      check_control("npu_last", npu_last);
      check_control("axi_awready", axi_awready);
      check_control("axi_wready", axi_wready);
      check_control("axi_bvalid", axi_bvalid);
      check_control("axi_arready", axi_arready);
      check_control("axi_rvalid", axi_rvalid);
      check_control("irq", irq);
      check_data("npu_data", npu_valid, 160'(npu_data));
      check_data("axi_bresp", axi_bvalid, 160'(axi_bresp));
      check_data("axi_rdata and axi_rresp", axi_rvalid, 160'({axi_rdata, axi_rresp}));
    end
  end

  // Close one phase with its figures and open the next
  function automatic void next_phase(input string name);
    if (watching)
      $display("xcheck: %s: %0d samples, %0d unknown", phase, phase_samples, phase_unknowns);
    total_samples += phase_samples;
    total_unknowns += phase_unknowns;
    phase = name;
    phase_samples = 0;
    phase_unknowns = 0;
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus timing
  //--------------------------------------------------------------------------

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

  //--------------------------------------------------------------------------
  // ISP source and NPU sink
  //--------------------------------------------------------------------------

  // Beats go out with random gaps, data and last unknown between beats. A
  // beat with ready high at a falling edge is taken on the next rising edge.
  bit isp_running = 1'b0;
  bit isp_taking = 1'b0;
  int isp_beat = 0;
  int isp_taken = 0;

  always @(negedge clk_core) begin
    if (isp_taking) begin
      isp_taken++;
      isp_beat = (isp_beat + 1) % FRAME0_BEATS;
      isp_valid = 1'b0;
    end
    if (!isp_valid) begin
      isp_data = 'x;
      isp_last = 1'bx;
      if (isp_running && $urandom_range(3) != 0) begin
        isp_valid = 1'b1;
        isp_data = {$urandom, $urandom, $urandom, $urandom};
        isp_last = isp_beat == FRAME0_BEATS - 1;
      end
    end
    isp_taking = isp_valid && isp_ready === 1'b1;
  end

  always @(negedge clk_core) begin
    npu_ready = $urandom_range(1);
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------------

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;

    cfg_tick();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_awprot = 3'b000;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (!(address_taken && data_taken && axi_bvalid === 1'b1)) begin
      if (axi_awvalid && axi_awready === 1'b1)
        address_taken = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_taken = 1'b1;
      cfg_tick();
      if (address_taken) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
        axi_awprot = 'x;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h had no response after %0d clk_cfg cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    cfg_tick();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  // Offer a write address alone and return once it is taken
  task automatic axi_write_address(input logic [11:0] address);
    int waited = 0;

    cfg_tick();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_awprot = 3'b000;
    while (axi_awready !== 1'b1) begin
      cfg_tick();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write address 0x%03h not taken after %0d clk_cfg cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    cfg_tick();
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_awprot = 'x;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_taken = 1'b0;
    int waited = 0;

    data = 'x;
    cfg_tick();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_arprot = 3'b000;
    axi_rready = 1'b1;
    while (!(address_taken && axi_rvalid === 1'b1)) begin
      if (axi_arvalid && axi_arready === 1'b1)
        address_taken = 1'b1;
      cfg_tick();
      if (address_taken) begin
        axi_arvalid = 1'b0;
        axi_araddr = 'x;
        axi_arprot = 'x;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h had no response after %0d clk_cfg cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    data = axi_rdata;
    cfg_tick();
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  logic four_state_probe;
  logic [31:0] read_data;

  initial begin : stimulus
    $display("xcheck: four-state reset check of ofe_top");

    // The design's assertions judge state that is unknown until the power-up reset has acted
    $assertoff;

    // Refuse a simulator or a start state that hides unknowns
    #(CORE_PERIOD / 4.0);
    if (!$isunknown(four_state_probe))
      fail("an unassigned variable reads as known, so the simulator is not four-state");
    if (!controls_unknown())
      fail("every control output is known before the first clock edge, so the registers did not start unknown");

    // Power up with both resets asserted and the clocks running
    $display("xcheck: both resets asserted for %0d clk_core cycles", POWER_UP_CYCLES);
    core_tick(POWER_UP_CYCLES);
    if (known_from < 0)
      $display("xcheck: control outputs still unknown at the end of the power-up reset");
    else
      $display("xcheck: control outputs known from clk_core cycle %0d of the power-up reset", known_from);

    // Release both away from any clock edge
    #(CORE_PERIOD / 8.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $asserton;
    next_phase("after the power-up reset");
    watching = 1'b1;
    core_tick(RUN_CYCLES / 2);

    // Read the identifier and start a short job
    axi_read(REG_ID, read_data);
    if (read_data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", read_data, ID_VALUE));
    axi_write(REG_IRQ_ENABLE, 32'h7F);
    axi_write(REG_WARPS, 32'd1);
    axi_write(REG_ITERATIONS, 32'd1);
    axi_write(REG_CONTROL, 32'h1);
    next_phase("job running, ISP traffic");
    isp_running = 1'b1;
    core_tick(RUN_CYCLES);
    $display("xcheck: ISP beats taken so far: %0d", isp_taken);

    // Assert the core reset alone in the middle of a frame
    #(CORE_PERIOD / 8.0);
    rst_core_n = 1'b0;
    next_phase("core reset alone asserted");
    core_tick(RESET_ALONE_CYCLES);
    #(CORE_PERIOD / 8.0);
    rst_core_n = 1'b1;
    next_phase("after the core reset alone");
    axi_read(REG_STATUS, read_data);
    $display("xcheck: STATUS right after the core reset: 0x%08h", read_data);
    core_tick(RUN_CYCLES);
    axi_read(REG_EVENTS, read_data);
    $display("xcheck: EVENTS after the core reset: 0x%08h, irq %b", read_data, irq);

    // Start again and keep the ISP busy
    axi_write(REG_EVENTS, 32'h7F);
    axi_write(REG_CONTROL, 32'h1);
    next_phase("second job running");
    core_tick(RUN_CYCLES / 2);

    // Assert the configuration reset alone with a write address taken and its data pending
    axi_write_address(REG_IRQ_ENABLE);
    #(CORE_PERIOD / 8.0);
    rst_cfg_n = 1'b0;
    next_phase("configuration reset alone asserted");
    core_tick(2 * RESET_ALONE_CYCLES);
    #(CORE_PERIOD / 8.0);
    rst_cfg_n = 1'b1;
    next_phase("after the configuration reset alone");
    axi_read(REG_ID, read_data);
    if (read_data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h right after the configuration reset, expected 0x%08h", read_data,
                     ID_VALUE));
    core_tick(RUN_CYCLES);
    isp_running = 1'b0;
    next_phase("end");

    // Give the verdict
    $display("xcheck: %0d samples, %0d unknown, %0d errors, %0d ISP beats taken", total_samples,
             total_unknowns, error_count, isp_taken);
    if (error_count != 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "xcheck: %0d errors", error_count);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
