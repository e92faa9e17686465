// AXI4-Lite register block

module ofe_axil_regs (
  input  logic        clk_cfg,
  input  logic        sync_n,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        start_req_o,
  input  logic        start_ack_i,
  input  logic        core_busy_i,
  input  logic        core_reset_i,
  input  logic        done_i,
  input  logic        isp_short_i,
  input  logic        isp_long_i,
  input  logic        isp_drop_i,
  input  logic        npu_cut_i,

  output logic        init_flow_o,
  output logic [3:0]  warps_o,
  output logic [7:0]  iterations_o,
  output logic [15:0] tau_theta_o,
  output logic [15:0] theta_o,
  output logic [15:0] lambda_theta_o
);

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_EVENTS = 10'd3;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] INDEX_WARPS = 10'd5;
  localparam logic [9:0] INDEX_ITERATIONS = 10'd6;
  localparam logic [9:0] INDEX_TAU_THETA = 10'd7;
  localparam logic [9:0] INDEX_THETA = 10'd8;
  localparam logic [9:0] INDEX_LAMBDA_THETA = 10'd9;

  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  logic        aw_held;
  logic [9:0]  aw_index;
  logic        w_held;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic        ar_held;
  logic [9:0]  ar_index;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;

  logic        write_control;
  logic        write_events;
  logic        write_irq_enable;
  logic        write_warps;
  logic        write_iterations;
  logic        write_tau_theta;
  logic        write_theta;
  logic        write_lambda_theta;
  logic        write_listed;

  logic        start_req_q;
  logic        ack_q;
  logic        busy_q;
  logic        core_reset_q;
  logic        sampled_q;
  logic        busy;
  logic        startable;
  logic        start_write;
  logic        abort;

  logic [6:0]  events_q;
  logic [6:0]  irq_enable_q;
  logic [6:0]  event_set;
  logic [6:0]  event_clear;
  logic [31:0] read_value;
  logic        read_listed;

  // Gate every handshake output with the reset register
  assign axi_awready = awready_q && sync_n;
  assign axi_wready = wready_q && sync_n;
  assign axi_bvalid = bvalid_q && sync_n;
  assign axi_arready = arready_q && sync_n;
  assign axi_rvalid = rvalid_q && sync_n;
  assign start_req_o = start_req_q && sync_n;

  // Write channel handshakes
  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign b_done = axi_bvalid && axi_bready;
  assign write_go = aw_held && w_held;

  assign aw_held_next = aw_take || (aw_held && !write_go);
  assign w_held_next = w_take || (w_held && !write_go);
  assign bvalid_next = write_go || (bvalid_q && !b_done);

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
    end
    else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= !aw_held_next && !bvalid_next;
      wready_q <= !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_take)
      aw_index <= axi_awaddr[11:2];
  end

  always_ff @(posedge clk_cfg) begin
    if (w_take) begin
      w_data <= axi_wdata[15:0];
      w_strb <= axi_wstrb[1:0];
    end
  end

  // Decode the write
  assign write_control = write_go && aw_index == INDEX_CONTROL;
  assign write_events = write_go && aw_index == INDEX_EVENTS;
  assign write_irq_enable = write_go && aw_index == INDEX_IRQ_ENABLE;
  assign write_warps = write_go && aw_index == INDEX_WARPS;
  assign write_iterations = write_go && aw_index == INDEX_ITERATIONS;
  assign write_tau_theta = write_go && aw_index == INDEX_TAU_THETA;
  assign write_theta = write_go && aw_index == INDEX_THETA;
  assign write_lambda_theta = write_go && aw_index == INDEX_LAMBDA_THETA;
  assign write_listed = aw_index <= INDEX_LAMBDA_THETA;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n)
      axi_bresp <= RESP_OKAY;
    else if (write_go)
      axi_bresp <= write_listed ? RESP_OKAY : RESP_SLVERR;
  end

  // Parameter registers
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      init_flow_o <= 1'b0;
      irq_enable_q <= '0;
      warps_o <= 4'd2;
      iterations_o <= 8'd5;
      tau_theta_o <= 16'd6827;
      theta_o <= 16'd19661;
      lambda_theta_o <= 16'd1475;
    end
    else begin
      if (write_control && w_strb[0])
        init_flow_o <= w_data[1];
      if (write_irq_enable && w_strb[0])
        irq_enable_q <= w_data[6:0];
      if (write_warps && w_strb[0])
        warps_o <= w_data[3:0];
      if (write_iterations && w_strb[0])
        iterations_o <= w_data[7:0];
      if (write_tau_theta && w_strb[0])
        tau_theta_o[7:0] <= w_data[7:0];
      if (write_tau_theta && w_strb[1])
        tau_theta_o[15:8] <= w_data[15:8];
      if (write_theta && w_strb[0])
        theta_o[7:0] <= w_data[7:0];
      if (write_theta && w_strb[1])
        theta_o[15:8] <= w_data[15:8];
      if (write_lambda_theta && w_strb[0])
        lambda_theta_o[7:0] <= w_data[7:0];
      if (write_lambda_theta && w_strb[1])
        lambda_theta_o[15:8] <= w_data[15:8];
    end
  end

  // Sample the core levels on every clk_cfg edge; a busy level seen together
  // with the core reset is stale, so it is dropped
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      core_reset_q <= 1'b0;
      sampled_q <= 1'b0;
    end
    else begin
      ack_q <= start_ack_i;
      busy_q <= core_busy_i && !core_reset_i;
      core_reset_q <= core_reset_i;
      sampled_q <= 1'b1;
    end
  end

  // START handshake
  assign busy = start_req_q || ack_q || busy_q;
  assign startable = !busy && !core_reset_q && sampled_q;
  assign start_write = write_control && w_strb[0] && w_data[0];
  assign abort = core_reset_i && busy;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n)
      start_req_q <= 1'b0;
    else if (abort || start_ack_i)
      start_req_q <= 1'b0;
    else if (start_write && startable)
      start_req_q <= 1'b1;
  end

  // Sticky events, where a set wins over a clear
  assign event_set = {npu_cut_i, isp_drop_i, isp_long_i, isp_short_i, abort, start_write && !startable, done_i};
  assign event_clear = (write_events && w_strb[0]) ? w_data[6:0] : 7'd0;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n)
      events_q <= '0;
    else
      events_q <= (events_q & ~event_clear) | event_set;
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(events_q & irq_enable_q);
  end

  // Read channel handshakes
  assign ar_take = axi_arvalid && axi_arready;
  assign r_done = axi_rvalid && axi_rready;
  assign rvalid_next = ar_held || (rvalid_q && !r_done);

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      rvalid_q <= 1'b0;
      arready_q <= 1'b1;
    end
    else begin
      ar_held <= ar_take;
      rvalid_q <= rvalid_next;
      arready_q <= !ar_take && !rvalid_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_take)
      ar_index <= axi_araddr[11:2];
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    read_listed = 1'b1;
    case (ar_index)
      INDEX_ID:           read_value = BLOCK_ID;
      INDEX_CONTROL:      read_value = {30'd0, init_flow_o, 1'b0};
      INDEX_STATUS:       read_value = {30'd0, core_reset_q, busy};
      INDEX_EVENTS:       read_value = {25'd0, events_q};
      INDEX_IRQ_ENABLE:   read_value = {25'd0, irq_enable_q};
      INDEX_WARPS:        read_value = {28'd0, warps_o};
      INDEX_ITERATIONS:   read_value = {24'd0, iterations_o};
      INDEX_TAU_THETA:    read_value = {16'd0, tau_theta_o};
      INDEX_THETA:        read_value = {16'd0, theta_o};
      INDEX_LAMBDA_THETA: read_value = {16'd0, lambda_theta_o};
      default:            read_listed = 1'b0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_held)
      axi_rdata <= read_value;
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n)
      axi_rresp <= RESP_OKAY;
    else if (ar_held)
      axi_rresp <= read_listed ? RESP_OKAY : RESP_SLVERR;
  end

endmodule
