// Register block unit bench

`timescale 1ns/1ps

module axil_regs_tb;

  localparam real HALF = 0.347;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_WARPS = 12'h014;
  localparam logic [11:0] ADDR_ITERATIONS = 12'h018;
  localparam logic [11:0] ADDR_TAU_THETA = 12'h01C;
  localparam logic [11:0] ADDR_THETA = 12'h020;
  localparam logic [11:0] ADDR_LAMBDA_THETA = 12'h024;

  localparam int EVENT_DONE = 0;
  localparam int EVENT_START_REFUSED = 1;
  localparam int EVENT_ABORTED = 2;
  localparam int EVENT_ISP_SHORT = 3;

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        cfg_sync_n;
  logic        cfg_rst_n;
  logic        core_sync_n;
  logic        core_rst_n;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  logic        start_req;
  logic        start_ack;
  logic        core_busy;
  logic        done_pulse;
  logic        done_level;
  logic        isp_short_level;
  logic        init_flow;
  logic [3:0]  warps;
  logic [7:0]  iterations;
  logic [15:0] tau_theta;
  logic [15:0] theta;
  logic [15:0] lambda_theta;

  int          errors;
  int          job_length;
  logic        core_hold;
  int          jobs_taken;
  logic [15:0] latched_theta;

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

  ofe_reset_sync u_cfg_sync (
    .clk_i       (clk_cfg),
    .rst_ni      (rst_cfg_n),
    .test_mode_i (1'b0),
    .sync_no     (cfg_sync_n),
    .rst_no      (cfg_rst_n)
  );

  ofe_reset_sync u_core_sync (
    .clk_i       (clk_core),
    .rst_ni      (rst_core_n),
    .test_mode_i (1'b0),
    .sync_no     (core_sync_n),
    .rst_no      (core_rst_n)
  );

  ofe_axil_regs dut (
    .clk_cfg        (clk_cfg),
    .sync_n         (cfg_sync_n),
    .rst_n          (cfg_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .irq            (irq),
    .start_req_o    (start_req),
    .start_ack_i    (start_ack),
    .core_busy_i    (core_busy),
    .core_reset_i   (!core_sync_n),
    .done_i         (done_level),
    .isp_short_i    (isp_short_level),
    .isp_long_i     (1'b0),
    .isp_drop_i     (1'b0),
    .npu_cut_i      (1'b0),
    .init_flow_o    (init_flow),
    .warps_o        (warps),
    .iterations_o   (iterations),
    .tau_theta_o    (tau_theta),
    .theta_o        (theta),
    .lambda_theta_o (lambda_theta)
  );

  ofe_event_hold #(
    .WIDTH (1)
  ) u_done_hold (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .pulse_i  (done_pulse),
    .level_o  (done_level)
  );

  // Core side of the START handshake, a job of job_length cycles
  int job_left;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_ack <= 1'b0;
      core_busy <= 1'b0;
      job_left <= 0;
      done_pulse <= 1'b0;
    end
    else begin
      done_pulse <= 1'b0;
      if (start_req && !start_ack && !core_busy && !core_hold) begin
        start_ack <= 1'b1;
        core_busy <= 1'b1;
        job_left <= job_length;
        jobs_taken <= jobs_taken + 1;
        latched_theta <= theta;
      end
      else if (!start_req) begin
        start_ack <= 1'b0;
      end
      if (core_busy && job_left > 0)
        job_left <= job_left - 1;
      if (core_busy && job_left == 1) begin
        core_busy <= 1'b0;
        done_pulse <= 1'b1;
      end
    end
  end

  // Every handshake output stays low while the register reset is asserted
  always @(negedge clk_cfg) begin
    if (!cfg_sync_n && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid || start_req)) begin
      $display("ERROR: handshake output high during configuration reset at %0t", $time);
      errors++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Channel drivers; every task starts and ends at a falling clk_cfg edge
  task automatic send_aw(input logic [11:0] addr);
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    while (!axi_awready)
      @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    while (!axi_wready)
      @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_wvalid = 1'b0;
  endtask

  task automatic take_b(output logic [1:0] response);
    axi_bready = 1'b1;
    while (!axi_bvalid)
      @(negedge clk_cfg);
    response = axi_bresp;
    @(negedge clk_cfg);
    axi_bready = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] addr);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    while (!axi_arready)
      @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_arvalid = 1'b0;
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] response);
    axi_rready = 1'b1;
    while (!axi_rvalid)
      @(negedge clk_cfg);
    data = axi_rdata;
    response = axi_rresp;
    @(negedge clk_cfg);
    axi_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected_response);
    logic [1:0] response;
    fork
      send_aw(addr);
      send_w(data, strobe);
    join
    take_b(response);
    check(response == expected_response, $sformatf("write %03h: response %0d, expected %0d", addr, response, expected_response));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response);
    send_ar(addr);
    take_r(data, response);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read_reg(addr, data, response);
    check(response == 2'b00 && data == expected, $sformatf("read %03h: %08h (response %0d), expected %08h", addr, data, response, expected));
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count)
      @(negedge clk_cfg);
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    logic [1:0]  response;
    do
      read_reg(ADDR_STATUS, data, response);
    while (data[0]);
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  int          taken_before;

  initial begin
    errors = 0;
    jobs_taken = 0;
    job_length = 300;
    core_hold = 1'b0;
    isp_short_level = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;

    // Power up with both resets
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #10.3;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_cycles(4);

    $display("axil_regs: reset values");
    expect_reg(ADDR_ID, 32'h0FE1_0100);
    expect_reg(ADDR_CONTROL, 32'd0);
    expect_reg(ADDR_STATUS, 32'd0);
    expect_reg(ADDR_EVENTS, 32'd0);
    expect_reg(ADDR_IRQ_ENABLE, 32'd0);
    expect_reg(ADDR_WARPS, 32'd2);
    expect_reg(ADDR_ITERATIONS, 32'd5);
    expect_reg(ADDR_TAU_THETA, 32'd6827);
    expect_reg(ADDR_THETA, 32'd19661);
    expect_reg(ADDR_LAMBDA_THETA, 32'd1475);
    check(warps == 4'd2 && iterations == 8'd5 && tau_theta == 16'd6827 && theta == 16'd19661 && lambda_theta == 16'd1475 && !init_flow,
          "parameter outputs after reset");

    $display("axil_regs: unlisted addresses");
    read_reg(12'h028, data, response);
    check(response == 2'b10 && data == 32'd0, "read of 0x028 gives SLVERR and 0");
    read_reg(12'hFFC, data, response);
    check(response == 2'b10 && data == 32'd0, "read of 0xFFC gives SLVERR and 0");
    write_reg(12'h028, 32'hFFFF_FFFF, 4'hF, 2'b10);
    write_reg(12'h800, 32'hFFFF_FFFF, 4'hF, 2'b10);

    $display("axil_regs: read and write every register");
    write_reg(ADDR_WARPS, 32'hFFFF_FFF7, 4'hF, 2'b00);
    expect_reg(ADDR_WARPS, 32'd7);
    write_reg(ADDR_ITERATIONS, 32'h0000_01A5, 4'hF, 2'b00);
    expect_reg(ADDR_ITERATIONS, 32'hA5);
    write_reg(ADDR_TAU_THETA, 32'h1234_5678, 4'hF, 2'b00);
    expect_reg(ADDR_TAU_THETA, 32'h5678);
    write_reg(ADDR_THETA, 32'h0000_9ABC, 4'hF, 2'b00);
    expect_reg(ADDR_THETA, 32'h9ABC);
    write_reg(ADDR_LAMBDA_THETA, 32'h0000_DEF0, 4'hF, 2'b00);
    expect_reg(ADDR_LAMBDA_THETA, 32'hDEF0);
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_reg(ADDR_IRQ_ENABLE, 32'h7F);
    write_reg(ADDR_IRQ_ENABLE, 32'h0, 4'hF, 2'b00);
    write_reg(ADDR_CONTROL, 32'h2, 4'hF, 2'b00);
    expect_reg(ADDR_CONTROL, 32'h2);
    check(init_flow, "INIT_FLOW output follows CONTROL[1]");
    write_reg(ADDR_CONTROL, 32'h0, 4'hF, 2'b00);
    write_reg(ADDR_ID, 32'h0, 4'hF, 2'b00);
    expect_reg(ADDR_ID, 32'h0FE1_0100);
    write_reg(ADDR_STATUS, 32'h3, 4'hF, 2'b00);
    expect_reg(ADDR_STATUS, 32'd0);
    check(warps == 4'd7 && iterations == 8'hA5 && tau_theta == 16'h5678 && theta == 16'h9ABC && lambda_theta == 16'hDEF0,
          "parameter outputs follow the registers");

    $display("axil_regs: byte strobes and ignored address bits");
    write_reg(ADDR_TAU_THETA, 32'h0000_AA11, 4'b0010, 2'b00);
    expect_reg(ADDR_TAU_THETA, 32'hAA78);
    write_reg(ADDR_TAU_THETA, 32'h0000_BB22, 4'b0001, 2'b00);
    expect_reg(ADDR_TAU_THETA, 32'hAA22);
    write_reg(ADDR_WARPS, 32'h3, 4'b1110, 2'b00);
    expect_reg(ADDR_WARPS, 32'd7);
    write_reg(ADDR_WARPS | 12'h3, 32'h3, 4'b0001, 2'b00);
    expect_reg(ADDR_WARPS | 12'h2, 32'd3);

    $display("axil_regs: address and data in either order");
    fork
      send_w(32'd9, 4'hF);
      begin
        cfg_cycles(3);
        send_aw(ADDR_ITERATIONS);
      end
    join
    take_b(response);
    expect_reg(ADDR_ITERATIONS, 32'd9);
    fork
      send_aw(ADDR_ITERATIONS);
      begin
        cfg_cycles(4);
        send_w(32'd10, 4'hF);
      end
    join
    take_b(response);
    expect_reg(ADDR_ITERATIONS, 32'd10);

    $display("axil_regs: no new write before the response is taken");
    fork
      send_aw(ADDR_ITERATIONS);
      send_w(32'd11, 4'hF);
    join
    cfg_cycles(3);
    axi_awaddr = ADDR_ITERATIONS;
    axi_awvalid = 1'b1;
    axi_wdata = 32'd12;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    cfg_cycles(3);
    check(axi_bvalid && !axi_awready && !axi_wready, "second write held while the response waits");
    take_b(response);
    while (!(axi_awready && axi_wready))
      @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    take_b(response);
    expect_reg(ADDR_ITERATIONS, 32'd12);

    $display("axil_regs: read and write of one register in the same cycle");
    fork
      send_aw(ADDR_WARPS);
      send_w(32'd5, 4'hF);
      send_ar(ADDR_WARPS);
    join
    fork
      take_b(response);
      take_r(data, response);
    join
    check(data == 32'd3, $sformatf("same-cycle read returns the value before the write (%0d)", data));
    expect_reg(ADDR_WARPS, 32'd5);

    $display("axil_regs: START and STATUS right after it");
    job_length = 400;
    taken_before = jobs_taken;
    write_reg(ADDR_THETA, 32'd777, 4'hF, 2'b00);
    fork
      send_aw(ADDR_CONTROL);
      send_w(32'h3, 4'hF);
      begin
        @(negedge clk_cfg);
        send_ar(ADDR_STATUS);
      end
    join
    fork
      take_b(response);
      take_r(data, response);
    join
    check(data[0] == 1'b1, "STATUS read one cycle after START shows BUSY");
    expect_reg(ADDR_CONTROL, 32'h2);
    cfg_cycles(4);
    check(jobs_taken == taken_before + 1, "core took exactly one START");
    check(latched_theta == 16'd777, "core saw the parameters at START");
    check(!start_req, "START request falls after the core acknowledges");

    $display("axil_regs: START while busy is refused");
    write_reg(ADDR_CONTROL, 32'h1, 4'hF, 2'b00);
    expect_reg(ADDR_EVENTS, 32'h1 << EVENT_START_REFUSED);
    expect_reg(ADDR_CONTROL, 32'h0);
    check(jobs_taken == taken_before + 1, "refused START reaches no core");
    write_reg(ADDR_IRQ_ENABLE, 32'h1 << EVENT_DONE, 4'hF, 2'b00);
    check(!irq, "irq low while DONE is not set");
    wait_idle();
    cfg_cycles(2);
    expect_reg(ADDR_EVENTS, (32'h1 << EVENT_START_REFUSED) | (32'h1 << EVENT_DONE));
    check(irq, "irq follows an enabled event");
    write_reg(ADDR_EVENTS, 32'h1 << EVENT_DONE, 4'hF, 2'b00);
    cfg_cycles(1);
    check(!irq, "irq falls after the write-one-to-clear");
    expect_reg(ADDR_EVENTS, 32'h1 << EVENT_START_REFUSED);
    write_reg(ADDR_EVENTS, 32'h7F, 4'b0010, 2'b00);
    expect_reg(ADDR_EVENTS, 32'h1 << EVENT_START_REFUSED);
    write_reg(ADDR_EVENTS, 32'h7F, 4'b0001, 2'b00);
    expect_reg(ADDR_EVENTS, 32'd0);

    $display("axil_regs: a set wins over a clear in the same cycle");
    fork
      send_aw(ADDR_EVENTS);
      send_w(32'h1 << EVENT_ISP_SHORT, 4'hF);
    join
    // The write is performed at the next clk_cfg edge, the only one that sees the event
    isp_short_level = 1'b1;
    @(negedge clk_cfg);
    isp_short_level = 1'b0;
    take_b(response);
    expect_reg(ADDR_EVENTS, 32'h1 << EVENT_ISP_SHORT);
    write_reg(ADDR_EVENTS, 32'h1 << EVENT_ISP_SHORT, 4'hF, 2'b00);
    expect_reg(ADDR_EVENTS, 32'd0);
    isp_short_level = 1'b1;
    cfg_cycles(2);
    write_reg(ADDR_EVENTS, 32'h1 << EVENT_ISP_SHORT, 4'hF, 2'b00);
    expect_reg(ADDR_EVENTS, 32'h1 << EVENT_ISP_SHORT);
    isp_short_level = 1'b0;
    cfg_cycles(1);
    write_reg(ADDR_EVENTS, 32'h1 << EVENT_ISP_SHORT, 4'hF, 2'b00);
    expect_reg(ADDR_EVENTS, 32'd0);

    $display("axil_regs: core reset alone in mid-job");
    job_length = 2000;
    taken_before = jobs_taken;
    write_reg(ADDR_CONTROL, 32'h1, 4'hF, 2'b00);
    cfg_cycles(10);
    #0.21;
    rst_core_n = 1'b0;
    cfg_cycles(3);
    expect_reg(ADDR_STATUS, 32'h2);
    write_reg(ADDR_CONTROL, 32'h1, 4'hF, 2'b00);
    expect_reg(ADDR_EVENTS, (32'h1 << EVENT_ABORTED) | (32'h1 << EVENT_START_REFUSED));
    #0.13;
    rst_core_n = 1'b1;
    do
      read_reg(ADDR_STATUS, data, response);
    while (data[1]);
    check(data == 32'd0, "STATUS idle after the core reset ends");
    write_reg(ADDR_EVENTS, 32'h7F, 4'hF, 2'b00);
    write_reg(ADDR_CONTROL, 32'h1, 4'hF, 2'b00);
    expect_reg(ADDR_EVENTS, 32'd0);
    check(jobs_taken == taken_before + 2, "START right after the core reset is taken");
    wait_idle();
    write_reg(ADDR_EVENTS, 32'h7F, 4'hF, 2'b00);

    $display("axil_regs: core reset alone with a START pending");
    core_hold = 1'b1;
    taken_before = jobs_taken;
    write_reg(ADDR_CONTROL, 32'h1, 4'hF, 2'b00);
    expect_reg(ADDR_STATUS, 32'h1);
    #0.05;
    rst_core_n = 1'b0;
    cfg_cycles(3);
    core_hold = 1'b0;
    rst_core_n = 1'b1;
    cfg_cycles(20);
    check(jobs_taken == taken_before, "pending START ends with the core reset");
    expect_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_EVENTS, 32'h1 << EVENT_ABORTED);
    write_reg(ADDR_EVENTS, 32'h7F, 4'hF, 2'b00);

    $display("axil_regs: configuration reset alone with an address taken and data pending");
    write_reg(ADDR_WARPS, 32'd6, 4'hF, 2'b00);
    write_reg(ADDR_IRQ_ENABLE, 32'h7F, 4'hF, 2'b00);
    send_aw(ADDR_ITERATIONS);
    cfg_cycles(2);
    #0.4;
    rst_cfg_n = 1'b0;
    cfg_cycles(3);
    #0.3;
    rst_cfg_n = 1'b1;
    while (!axi_awready)
      @(negedge clk_cfg);
    write_reg(ADDR_THETA, 32'd4321, 4'hF, 2'b00);
    expect_reg(ADDR_THETA, 32'd4321);
    expect_reg(ADDR_ITERATIONS, 32'd5);
    expect_reg(ADDR_WARPS, 32'd2);
    expect_reg(ADDR_IRQ_ENABLE, 32'd0);
    check(!irq, "irq low after the configuration reset");

    $display("axil_regs: configuration reset alone with a read response pending");
    send_ar(ADDR_ID);
    cfg_cycles(1);
    rst_cfg_n = 1'b0;
    cfg_cycles(3);
    rst_cfg_n = 1'b1;
    cfg_cycles(3);
    check(!axi_rvalid, "no read response survives the configuration reset");
    expect_reg(ADDR_LAMBDA_THETA, 32'd1475);

    $display("axil_regs: configuration reset alone in mid-job");
    job_length = 1500;
    taken_before = jobs_taken;
    write_reg(ADDR_CONTROL, 32'h1, 4'hF, 2'b00);
    cfg_cycles(20);
    #0.6;
    rst_cfg_n = 1'b0;
    cfg_cycles(4);
    rst_cfg_n = 1'b1;
    while (!axi_awready)
      @(negedge clk_cfg);
    write_reg(ADDR_CONTROL, 32'h1, 4'hF, 2'b00);
    expect_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_EVENTS, 32'h1 << EVENT_START_REFUSED);
    check(jobs_taken == taken_before + 1, "START refused while the old job runs");
    wait_idle();
    cfg_cycles(2);
    expect_reg(ADDR_EVENTS, (32'h1 << EVENT_START_REFUSED) | (32'h1 << EVENT_DONE));

    cfg_cycles(4);
    if (errors == 0)
      $display("PASS axil_regs");
    else
      $display("FAIL axil_regs: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL axil_regs: watchdog");
    $finish;
  end

endmodule
