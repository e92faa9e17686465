// Scan shift test of ofe_top

`timescale 1ns/1ps

module ofe_scan_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 256;
  localparam int SETTLE_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic isp_ready;
  logic npu_valid;
  logic [127:0] npu_data;
  logic npu_last;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_out;
  logic scan_cfg_out;

  // Chains 0 to 7 run on clk_core, chain 8 on clk_cfg
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  assign chain_out = {scan_cfg_out, scan_out};

  ofe_top dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .isp_valid    (1'b0),
    .isp_data     (128'd0),
    .isp_last     (1'b0),
    .isp_ready    (isp_ready),
    .npu_valid    (npu_valid),
    .npu_data     (npu_data),
    .npu_last     (npu_last),
    .npu_ready    (1'b0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_awaddr   (12'd0),
    .axi_awprot   (3'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b0),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_araddr   (12'd0),
    .axi_arprot   (3'd0),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b0),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (chain_in[7:0]),
    .scan_out     (scan_out),
    .scan_cfg_in  (chain_in[8]),
    .scan_cfg_out (scan_cfg_out)
  );

  function automatic string chain_name(input int chain);
    if (chain == CHAINS - 1)
      return "scan_cfg_in to scan_cfg_out";
    return $sformatf("scan_in[%0d] to scan_out[%0d]", chain, chain);
  endfunction

  // Both clock ports at the shift rate, rising together
  task automatic shift_cycle();
    #(SHIFT_PERIOD / 2.0);
    clk_core = 1'b1;
    clk_cfg = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk_core = 1'b0;
    clk_cfg = 1'b0;
  endtask

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("scan: ERROR: %s", message);
    if (error_count == REPORT_LIMIT)
      $display("scan: further errors are counted but not printed");
  endfunction

  // Pattern bits from a 32-bit xorshift
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int max_length;
  int seed;
  logic [31:0] random_state;
  logic [CHAINS-1:0] polarity;
  logic [CHAINS-1:0] sent [$];
  int length [CHAINS];
  int mismatches [CHAINS];
  int total_length;
  string sense;

  initial begin : shift_test
    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("scan: ERROR: +max_length=N, the longest chain to allow for, is missing");
      $display("SCAN FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'(seed) | 32'h8000_0000;
    $display("scan: shifting %0d chains, up to %0d flops each", CHAINS, max_length);

    // Enter shift with both resets released
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Flush every chain with zeros until each output has held for a while. The
    // flops start random, so an output that holds for 64 shifts has been flushed.
    chain_in = '0;
    begin
      int steady;
      int shifts;
      steady = 0;
      shifts = 0;
      polarity = chain_out;
      while (steady < SETTLE_CYCLES && shifts <= max_length + SETTLE_CYCLES) begin
        shift_cycle();
        shifts++;
        steady = chain_out === polarity ? steady + 1 : 0;
        polarity = chain_out;
      end
      if (steady < SETTLE_CYCLES)
        fail($sformatf("outputs %b still change after %0d shifts of zeros", chain_out, shifts));
      $display("scan: flushed after %0d shifts; outputs settle at %b (chain 8 first)", shifts, polarity);
    end

    // Shift a random pattern that starts with a one on every chain. A chain
    // of N flops shows the bit sent at cycle T at the sample before cycle T + N,
    // inverted when the chain inverts.
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    for (int cycle = 0; cycle <= max_length + PATTERN_BITS; cycle++) begin
      bit done;
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && cycle > 0 && chain_out[chain] !== polarity[chain])
          length[chain] = cycle;
        if (length[chain] > 0 && cycle - length[chain] < PATTERN_BITS &&
            chain_out[chain] !== (sent[cycle - length[chain]][chain] ^ polarity[chain]))
          mismatches[chain]++;
        if (length[chain] < 0 || cycle - length[chain] < PATTERN_BITS)
          done = 1'b0;
      end
      if (done)
        break;
      random_state = next_random(random_state);
      chain_in = cycle == 0 ? '1 : CHAINS'(random_state);
      sent.push_back(chain_in);
      shift_cycle();
    end

    // Report each chain
    total_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        fail($sformatf("chain %s: nothing came out after %0d shifts", chain_name(chain), max_length));
        continue;
      end
      total_length += length[chain];
      sense = polarity[chain] ? "inverting" : "not inverting";
      $display("scan: chain %s: %0d flops, %s, %0d of %0d pattern bits wrong", chain_name(chain),
               length[chain], sense, mismatches[chain], PATTERN_BITS);
      if (mismatches[chain] != 0)
        fail($sformatf("chain %s: %0d pattern bits wrong", chain_name(chain), mismatches[chain]));
    end
    $display("scan: %0d flops on chains", total_length);

    if (error_count != 0)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
