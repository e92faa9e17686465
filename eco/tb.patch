diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=core_reset_npu",
       "+test=core_reset_job",
       "+test=cfg_reset_axi",
-      "+test=cfg_reset_job"
+      "+test=cfg_reset_job",
+      "+test=job_cycles"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/ofe_job_cycles_tb.sv b/tb/ofe_job_cycles_tb.sv
--- a/tb/ofe_job_cycles_tb.sv
+++ b/tb/ofe_job_cycles_tb.sv
@@ -0,0 +1,34 @@
+// Crowfoot-OFE job counter saturation bench
+//
+// Runs the saturation test of ofe_tb and serves its presets of the core's job counter. It reaches inside the
+// design, so it runs on the RTL only and is none of the sign-off runs.
+
+`timescale 1ns/1ps
+
+module ofe_job_cycles_tb;
+
+  ofe_tb bench ();
+
+  logic [31:0] preset;
+
+  // Hold the counter at the value asked for across one clk_core edge. Simulators differ in what a released
+  // variable holds until its next assignment, so the counter is read back rather than taken as preset.
+  initial begin : preset_server
+    bench.count_preset_host = 1'b1;
+    forever begin
+      wait (bench.count_preset_request);
+      @(negedge bench.clk_core);
+      #(bench.period_ns / 4.0);
+      preset = bench.count_preset_value;
+      force bench.dut.u_job_timer.count_q = preset;
+      @(negedge bench.clk_core);
+      #(bench.period_ns / 4.0);
+      release bench.dut.u_job_timer.count_q;
+      #(bench.period_ns / 8.0);
+      bench.count_preset_seen = bench.dut.u_job_timer.count_q;
+      bench.count_preset_edge = bench.core_cycle;
+      bench.count_preset_request = 1'b0;
+    end
+  end
+
+endmodule
diff -ruN a/tb/ofe_tb.sv b/tb/ofe_tb.sv
--- a/tb/ofe_tb.sv
+++ b/tb/ofe_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] REG_TAU_THETA = 12'h01C;
   localparam logic [11:0] REG_THETA = 12'h020;
   localparam logic [11:0] REG_LAMBDA_THETA = 12'h024;
+  localparam logic [11:0] REG_JOB_CYCLES = 12'h028;
 
   localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;
 
@@ -47,6 +48,9 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  // JOB_CYCLES of the workload's three jobs, from the specification's section Job sequence
+  localparam int WORKLOAD_JOB_CYCLES [3] = '{21939, 13088, 10464};
+
   // Limits of the throughput figures
   localparam int ITERATION_LIMIT = 600;
   localparam int WARP_LIMIT = 6400;
@@ -807,6 +811,7 @@
       REG_TAU_THETA: return "TAU_THETA";
       REG_THETA: return "THETA";
       REG_LAMBDA_THETA: return "LAMBDA_THETA";
+      REG_JOB_CYCLES: return "JOB_CYCLES";
       default: return $sformatf("0x%03h", address);
     endcase
   endfunction
@@ -906,6 +911,38 @@
       fail("an AXI4-Lite ready or valid, or irq, is not low during the configuration reset");
   end
 
+  // JOB_CYCLES as the bench expects it: the count of the last job that ended with DONE, 0 after a
+  // configuration reset. W is the clk_core edge on which BVALID rose for the START write of the job.
+  logic [31:0] job_cycles_expected = '0;
+  int start_write_edge = -1;
+  int job_start_edge = -1;
+
+  // Counter preset, served by a host bench that reaches the design (ofe_job_cycles_tb). The host holds the
+  // value across one clk_core edge, then reports what the counter holds after edge count_preset_edge.
+  bit count_preset_host = 1'b0;
+  bit count_preset_request = 1'b0;
+  logic [31:0] count_preset_value = '0;
+  logic [31:0] count_preset_seen = '0;
+  int count_preset_edge = -1;
+
+  // Edge numbers for the job's count. In the clk_core cycle after a rising clk_cfg edge, core_cycle and
+  // cfg_cycle number that edge.
+  int bvalid_rise_edge = -1;
+  int irq_rise_cfg_edge = -1;
+  logic bvalid_before = 1'b0;
+  logic irq_before = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (clk_cfg === 1'b1) begin
+      if (axi_bvalid === 1'b1 && bvalid_before !== 1'b1)
+        bvalid_rise_edge = core_cycle;
+      if (irq === 1'b1 && irq_before !== 1'b1)
+        irq_rise_cfg_edge = cfg_cycle;
+      bvalid_before = axi_bvalid;
+      irq_before = irq;
+    end
+  end
+
   //--------------------------------------------------------------------------
   // Resets
   //--------------------------------------------------------------------------
@@ -937,6 +974,7 @@
     #(period_ns * fraction);
     rst_cfg_n = 1'b0;
     axi_master_reset();
+    job_cycles_expected = '0;
     $display("ofe_tb: configuration reset asserted at cycle %0d + %0.2f, clk_cfg phase %0d", core_cycle,
              fraction, phase);
   endtask
@@ -980,6 +1018,31 @@
   int job_load_end = 0;
   int job_output_start = 0;
 
+  // The job that has just ended counts L - W - 1, with L the clk_core edge on which the NPU took its last flow
+  // beat. After a preset, the count goes up by one on each edge from the preset up to L + 1, on which the core
+  // raises DONE. It saturates at 2^32 - 1.
+  function automatic logic [31:0] job_cycles_at_ports();
+    longint count;
+    count = longint'(npu_beat_cycle) - job_start_edge - 1;
+    if (count_preset_edge >= 0)
+      count = longint'(count_preset_seen) + npu_beat_cycle + 1 - count_preset_edge;
+    return count > longint'(32'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(count);
+  endfunction
+
+  task automatic expect_job_cycles(input string what);
+    logic [31:0] data;
+    reg_read(REG_JOB_CYCLES, data);
+    if (data !== job_cycles_expected)
+      fail($sformatf("%s: JOB_CYCLES reads %0d (0x%08h), expected %0d (0x%08h)", what, data, data,
+                     job_cycles_expected, job_cycles_expected));
+  endtask
+
+  // A START write that the core has taken begins the count
+  function automatic void note_job_start();
+    job_start_edge = start_write_edge;
+    count_preset_edge = -1;
+  endfunction
+
   task automatic program_case(input int slot);
     reg_write(REG_TAU_THETA, {16'h0, case_params[slot][PARAM_TAU_THETA]});
     reg_write(REG_THETA, {16'h0, case_params[slot][PARAM_THETA]});
@@ -998,6 +1061,7 @@
     bit read_aborted;
 
     cfg_align();
+    bvalid_rise_edge = -1;
     fork
       axi_write_at(REG_CONTROL, START | (init_flow ? INIT_FLOW : 0), 4'hF, 0, 0, write_response, write_edge,
                    write_aborted);
@@ -1015,6 +1079,7 @@
       read_edge = write_edge + 1;
     end
     taken = (status & BUSY) != 0;
+    start_write_edge = bvalid_rise_edge;
     job_start_cycle = core_cycle;
   endtask
 
@@ -1027,6 +1092,7 @@
     write_start(case_params[slot][PARAM_INIT_FLOW] != 0, taken, write_edge);
     if (!taken)
       fail("STATUS read in the cycle after START does not show BUSY");
+    note_job_start();
     job_count++;
     $display("ofe_tb: job %0d (case %s) started at cycle %0d", job_count, case_name[slot], core_cycle);
   endtask
@@ -1037,6 +1103,7 @@
     int next_poll;
     logic [31:0] events;
     logic [31:0] status;
+    logic [31:0] cycles;
 
     start = core_cycle;
     next_poll = core_cycle + 2048;
@@ -1051,6 +1118,10 @@
         reg_read(REG_EVENTS, events);
         if ((events & EVENT_DONE) != 0 && npu_received < FLOW_BEATS)
           fail($sformatf("job %0d: DONE set with %0d flow beats sent", job_count, npu_received));
+        reg_read(REG_JOB_CYCLES, cycles);
+        if (cycles !== job_cycles_expected && npu_received < FLOW_BEATS)
+          fail($sformatf("job %0d: JOB_CYCLES reads %0d with %0d flow beats sent, expected %0d from the job before",
+                         job_count, cycles, npu_received, job_cycles_expected));
         next_poll = core_cycle + 2048;
       end else begin
         core_tick();
@@ -1073,6 +1144,10 @@
       fail($sformatf("job %0d: EVENTS 0x%02h once BUSY fell, expected 0x%02h", job_count, events,
                      EVENT_DONE | other_events));
     reg_expect(REG_STATUS, 0, $sformatf("job %0d done", job_count));
+    job_cycles_expected = job_cycles_at_ports();
+    expect_job_cycles($sformatf("job %0d done", job_count));
+    $display("ofe_tb: job %0d: JOB_CYCLES %0d, START performed at clk_core edge %0d, last flow beat taken at edge %0d",
+             job_count, job_cycles_expected, job_start_edge, npu_beat_cycle);
     npu_armed = 1'b0;
     if (isp_queue.size() != isp_next_job_beats)
       fail($sformatf("job %0d: %0d ISP beats left untaken", job_count, isp_queue.size() - isp_next_job_beats));
@@ -1103,6 +1178,7 @@
     int iterations;
     int iteration_cycles;
     int warp_cycles;
+    logic [31:0] cycles;
 
     load_case(0, "workload");
     load_case(1, "workload_w1");
@@ -1121,6 +1197,11 @@
         $display("FIGURE workload_from_ns %0d", $rtoi($realtime));
       isp_queue_job(slot);
       job_finish(slot, 0, 1'b1, 200000);
+      reg_read(REG_JOB_CYCLES, cycles);
+      if (cycles !== WORKLOAD_JOB_CYCLES[slot])
+        fail($sformatf("job %0d (WARPS %0d, ITERATIONS %0d): JOB_CYCLES reads %0d, the specification gives %0d",
+                       job_count, case_params[slot][PARAM_WARPS], case_params[slot][PARAM_ITERATIONS], cycles,
+                       WORKLOAD_JOB_CYCLES[slot]));
       if (slot == 0)
         $display("FIGURE workload_to_ns %0d", $rtoi($realtime));
       span[slot] = job_output_start - job_load_end;
@@ -1164,6 +1245,8 @@
     logic [31:0] events;
     int write_edge;
     write_start(case_params[slot][PARAM_INIT_FLOW] != 0, taken, write_edge);
+    if (taken)
+      note_job_start();
     reg_read(REG_EVENTS, events);
     if (taken == ((events & EVENT_START_REFUSED) != 0))
       fail($sformatf("START after a reset: BUSY %0d and START_REFUSED %0d", taken,
@@ -1171,6 +1254,33 @@
     $display("ofe_tb: START in the first clk_cfg cycle after the reset was %s", taken ? "taken" : "refused");
   endtask
 
+  // The NPU takes the held last flow beat on the given clk_core edge: its ready rises in the cycle before
+  task automatic release_last_beat(input int edge_number);
+    if (core_cycle > edge_number - 2)
+      abort($sformatf("last flow beat planned for clk_core edge %0d at cycle %0d", edge_number, core_cycle));
+    while (core_cycle < edge_number - 2)
+      core_tick();
+    #(period_ns / 4.0);
+    npu_stop_at = FLOW_BEATS;
+  endtask
+
+  // Read JOB_CYCLES as the first access after a reset, taken on the given clk_cfg edge
+  task automatic expect_job_cycles_first(input int taken_edge_expected, input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    int taken_edge;
+    bit aborted;
+    axi_read_at(REG_JOB_CYCLES, 0, data, response, taken_edge, aborted);
+    if (aborted || response !== OKAY)
+      fail($sformatf("%s: the read of JOB_CYCLES answered %b", what, response));
+    else if (data !== job_cycles_expected)
+      fail($sformatf("%s: JOB_CYCLES reads %0d (0x%08h), expected %0d (0x%08h)", what, data, data,
+                     job_cycles_expected, job_cycles_expected));
+    if (taken_edge != taken_edge_expected)
+      fail($sformatf("%s: the read of JOB_CYCLES was taken on clk_cfg edge %0d, expected %0d", what, taken_edge,
+                     taken_edge_expected));
+  endtask
+
   task automatic wait_isp_taken(input int count);
     while (isp_taken < count)
       @(posedge clk_core);
@@ -1216,6 +1326,7 @@
     for (int index = 0; index < RW_COUNT; index++)
       reg_expect(RW_REGISTERS[index], register_reset(RW_REGISTERS[index]), what);
     reg_expect(REG_EVENTS, 0, what);
+    reg_expect(REG_JOB_CYCLES, 0, what);
   endtask
 
   //--------------------------------------------------------------------------
@@ -1315,7 +1426,7 @@
 
     // Unmapped addresses, and low address bits on a write
     for (int index = 0; index < 6; index++) begin
-      address = index == 0 ? 12'h028 : index == 1 ? 12'h02C : index == 2 ? 12'h03C : index == 3 ? 12'h100
+      address = index == 0 ? 12'h030 : index == 1 ? 12'h02C : index == 2 ? 12'h03C : index == 3 ? 12'h100
                 : index == 4 ? 12'h800 : 12'hFFF;
       reg_read_response(address, data, SLVERR);
       if (data !== 0)
@@ -1326,8 +1437,10 @@
     reg_expect(REG_WARPS, 9, "WARPS written with low address bits set");
     reg_write(REG_ID, 0);
     reg_write(REG_STATUS, 32'hFFFF_FFFE);
+    reg_write(REG_JOB_CYCLES, 32'hFFFF_FFFF);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     reg_expect(REG_STATUS, 0, "STATUS after a write");
+    reg_expect(REG_JOB_CYCLES, 0, "JOB_CYCLES after a write");
     for (int index = 0; index < RW_COUNT; index++) begin
       address = RW_REGISTERS[index];
       reg_write(address, register_reset(address));
@@ -1429,6 +1542,7 @@
     write_start(1'b0, taken, write_edge);
     if (!taken)
       fail("STATUS read in the cycle after START does not show BUSY");
+    note_job_start();
     job_count++;
     $display("ofe_tb: job %0d (case %s) started at cycle %0d", job_count, case_name[0], core_cycle);
     for (int attempt = 0; attempt < 2; attempt++) begin
@@ -1745,6 +1859,7 @@
 
     cfg_align();
     planned_edge = cfg_cycle + 3;
+    bvalid_rise_edge = -1;
     fork
       axi_write_at(REG_CONTROL, START, 4'hF, planned_edge, planned_edge, response, performed_edge, aborted);
       begin
@@ -1780,7 +1895,9 @@
     write_start(1'b0, taken, write_edge);
     if (taken)
       fail($sformatf("%s: START taken during the core reset", what));
+    expect_job_cycles({what, ", during the reset"});
     release_core_reset(12, 0.7);
+    expect_job_cycles_first(cfg_cycle + 1, {what, ", first access after the reset"});
     expect_events(EVENT_ABORTED | EVENT_START_REFUSED, what);
     wait_status(CORE_RESET | BUSY, 0, 200, what);
     expect_isp_idle(200, what);
@@ -1848,6 +1965,44 @@
              phase, first_reset);
   endtask
 
+  // Let the NPU take the last flow beat on a clk_core edge of the given phase and assert a core reset 0.3
+  // cycles later. The core has raised DONE before the reset reaches it and holds the event through the reset,
+  // so DONE and the job's count still arrive. ABORTED may come as well: the register block still shows BUSY
+  // when it first sees the reset.
+  task automatic done_before_core_reset(input int slot, input int phase);
+    logic [31:0] events;
+    int last_edge;
+    string what;
+
+    what = $sformatf("core reset after the last flow beat on clk_cfg phase %0d", phase);
+    npu_stop_at = FLOW_BEATS - 1;
+    job_start(slot);
+    isp_queue_job(slot);
+    wait_npu_received(FLOW_BEATS - 1, 40000, what);
+    core_tick(20);
+    if (npu_valid !== 1'b1 || npu_last !== 1'b1)
+      abort($sformatf("%s: the last flow beat is not on offer", what));
+    last_edge = 2 * (cfg_cycle + 3) - 1 + phase;
+    release_last_beat(last_edge);
+    assert_core_reset(phase, 0.3);
+    release_core_reset(6, 0.5);
+    if (npu_received != FLOW_BEATS || npu_beat_cycle != last_edge)
+      fail($sformatf("%s: %0d flow beats, the last taken on clk_core edge %0d, planned for %0d", what,
+                     npu_received, npu_beat_cycle, last_edge));
+    job_cycles_expected = job_cycles_at_ports();
+    expect_job_cycles_first(cfg_cycle + 1, {what, ", first access after the reset"});
+    reg_read(REG_EVENTS, events);
+    if ((events & ~EVENT_ABORTED) !== EVENT_DONE)
+      fail($sformatf("%s: EVENTS 0x%02h, expected DONE, with or without ABORTED", what, events));
+    wait_status(CORE_RESET | BUSY, 0, 200, what);
+    expect_job_cycles(what);
+    expect_isp_idle(64, what);
+    clear_events();
+    npu_armed = 1'b0;
+    $display("ofe_tb: %s: DONE %s ABORTED, JOB_CYCLES %0d", what, (events & EVENT_ABORTED) != 0 ? "with" : "without",
+             job_cycles_expected);
+  endtask
+
   task automatic test_core_reset_job();
     bit taken;
     int write_edge;
@@ -1855,6 +2010,9 @@
     load_case(0, "short");
     load_case(1, "workload_w1");
 
+    // A whole job first, so that the aborted jobs have a count to keep
+    run_job(0);
+
     // During the warp pass, after one START
     job_start(0);
     isp_queue_job(0);
@@ -1906,6 +2064,10 @@
     npu_expect(0, FLOW_BEATS);
     isp_queue_job(0);
     job_finish(0, 0, 1'b0, 100000);
+
+    // A core reset right after the last flow beat, on both phases
+    done_before_core_reset(0, 0);
+    done_before_core_reset(0, 1);
   endtask
 
   //--------------------------------------------------------------------------
@@ -2066,6 +2228,7 @@
     reg_read(REG_EVENTS, events);
     if (events !== 0)
       fail($sformatf("EVENTS 0x%02h after a configuration reset that covered DONE", events));
+    expect_job_cycles("configuration reset that covered DONE");
     wait_status(BUSY, 0, 100, "job ended in a configuration reset");
     npu_armed = 1'b0;
     $display("ofe_tb: job %0d ended inside a configuration reset", job_count);
@@ -2073,6 +2236,18 @@
     // The next job raises its own DONE only after its own last beat
     run_job(0);
 
+    // Reset in the warp pass of the next job: JOB_CYCLES reads 0 from the first access after the reset, and
+    // the whole count from the job's START once the job ends
+    job_start(0);
+    isp_queue_job(0);
+    isp_wait_empty(40000, "load before a configuration reset");
+    core_tick(1500);
+    assert_cfg_reset(0, 0.6);
+    release_cfg_reset(4, 0.4);
+    expect_job_cycles_first(cfg_cycle + 3, "first access after a configuration reset in the warp pass");
+    wait_status(BUSY, BUSY, 100, "configuration reset in the warp pass");
+    job_finish(0, 0, 1'b0, 100000);
+
     // Reset right after START on both phases. The job either runs or never starts.
     for (int phase = 0; phase < 2; phase++) begin
       program_case(0);
@@ -2080,9 +2255,16 @@
       npu_expect(0, FLOW_BEATS);
       start_against_reset(1'b0, phase);
       release_cfg_reset(4, 0.5);
+      expect_job_cycles_first(cfg_cycle + 3, $sformatf("first access after a configuration reset right after START, phase %0d",
+                                                        phase));
       cfg_tick(8);
       reg_read(REG_STATUS, status);
       if ((status & BUSY) != 0) begin
+        // The master drops a write that the reset cuts, so the BVALID of the START shows only at the port
+        if (bvalid_rise_edge < 0)
+          fail($sformatf("phase %0d: no BVALID for the START that the core kept", phase));
+        start_write_edge = bvalid_rise_edge;
+        note_job_start();
         job_count++;
         $display("ofe_tb: job %0d kept its START through the configuration reset", job_count);
       end else begin
@@ -2096,6 +2278,178 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Test: JOB_CYCLES
+  //--------------------------------------------------------------------------
+
+  // Writes change nothing, the low address bits are ignored, and the neighbours keep their own decode
+  task automatic check_job_cycles_register(input string what);
+    logic [31:0] data;
+
+    reg_write(REG_LAMBDA_THETA, 32'h0000_5A3C);
+    for (int low = 0; low < 4; low++)
+      expect_job_cycles($sformatf("%s, read at 0x%03h", what, REG_JOB_CYCLES + low));
+    reg_write(REG_JOB_CYCLES, 32'hFFFF_FFFF);
+    expect_job_cycles({what, ", after writing all ones"});
+    reg_write(REG_JOB_CYCLES, ~job_cycles_expected);
+    expect_job_cycles({what, ", after writing the complement"});
+    reg_write_strobe(REG_JOB_CYCLES, 32'h0, 4'b0001, OKAY);
+    reg_write_strobe(REG_JOB_CYCLES + 3, 32'h0, 4'hF, OKAY);
+    expect_job_cycles({what, ", after writing zeros"});
+
+    reg_read_response(12'h02C, data, SLVERR);
+    if (data !== 0)
+      fail($sformatf("%s: unmapped read of 0x02C returned 0x%08h", what, data));
+    reg_write_strobe(12'h02C, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    expect_job_cycles({what, ", after a write to 0x02C"});
+    reg_expect(REG_LAMBDA_THETA, 32'h5A3C, {what, ", after the writes to JOB_CYCLES"});
+    reg_write(REG_LAMBDA_THETA, 32'hFFFF_FFFF);
+    expect_job_cycles({what, ", after a write to LAMBDA_THETA"});
+    reg_write(REG_LAMBDA_THETA, register_reset(REG_LAMBDA_THETA));
+    reg_expect(REG_STATUS, 0, what);
+    $display("ofe_tb: JOB_CYCLES %s: %0d, unchanged by writes", what, job_cycles_expected);
+  endtask
+
+  // Start a job, hold its last flow beat, let the NPU take it on a planned clk_core edge of the given phase,
+  // and read JOB_CYCLES on a planned clk_cfg edge around the one that sets DONE. That edge is the one before
+  // irq rises, with only DONE enabled. Each job holds the beat for its own number of cycles, so that its
+  // count differs from the one before.
+  task automatic job_cycles_against_done(input int slot, input int phase, input int offset, input int hold,
+                                         output int offset_from_done, output bit new_count);
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [1:0] response;
+    int read_edge;
+    bit aborted;
+    int base;
+    int last_edge;
+
+    previous = job_cycles_expected;
+    npu_stop_at = FLOW_BEATS - 1;
+    job_start(slot);
+    isp_queue_job(slot);
+    wait_npu_received(FLOW_BEATS / 2, 40000, "flow before the held beat");
+    expect_job_cycles("while a job runs");
+    wait_npu_received(FLOW_BEATS - 1, 40000, "flow up to the held beat");
+    core_tick(hold);
+    if (npu_valid !== 1'b1 || npu_last !== 1'b1)
+      abort("the last flow beat is not on offer");
+
+    cfg_align();
+    base = cfg_cycle + 4;
+    last_edge = 2 * base - 1 + phase;
+    irq_rise_cfg_edge = -1;
+    fork
+      axi_read_at(REG_JOB_CYCLES, base + 1 + offset, data, response, read_edge, aborted);
+      release_last_beat(last_edge);
+    join
+    job_finish(slot, 0, 1'b1, 2000);
+    if (npu_beat_cycle != last_edge)
+      fail($sformatf("last flow beat taken on clk_core edge %0d, planned for %0d", npu_beat_cycle, last_edge));
+    if (irq_rise_cfg_edge < 0)
+      abort("irq did not rise for DONE");
+
+    // The read is performed on the clk_cfg edge after the one that takes its address
+    offset_from_done = read_edge + 1 - (irq_rise_cfg_edge - 1);
+    new_count = data === job_cycles_expected;
+    if (aborted || response !== OKAY)
+      fail($sformatf("phase %0d: JOB_CYCLES read against DONE answered %b", phase, response));
+    else if (offset_from_done <= 0 && data !== previous)
+      fail($sformatf("phase %0d: JOB_CYCLES read %0d clk_cfg edges after the DONE edge gives %0d, expected %0d of the job before",
+                     phase, offset_from_done, data, previous));
+    else if (offset_from_done > 0 && data !== job_cycles_expected)
+      fail($sformatf("phase %0d: JOB_CYCLES read %0d clk_cfg edges after the DONE edge gives %0d, expected %0d of the job that ended",
+                     phase, offset_from_done, data, job_cycles_expected));
+    $display("ofe_tb: phase %0d: JOB_CYCLES read %0d clk_cfg edges after the DONE edge gives %0d, the count %s", phase,
+             offset_from_done, data, new_count ? "of the job that ended" : "before");
+  endtask
+
+  // JOB_CYCLES changes on the clk_cfg edge that sets DONE: a read performed on it gives the count before, a read
+  // on the next edge the new count. The sweep must find that edge on both phases of the last flow beat.
+  task automatic sweep_job_cycles_against_done(input int slot, input int phase);
+    int offset_from_done;
+    bit new_count;
+    int last_previous;
+    int first_new;
+
+    last_previous = -1000;
+    first_new = 1000;
+    for (int offset = -1; offset <= 2; offset++) begin
+      job_cycles_against_done(slot, phase, offset, 20 + 7 * (4 * phase + offset + 1), offset_from_done, new_count);
+      if (new_count && offset_from_done < first_new)
+        first_new = offset_from_done;
+      if (!new_count && offset_from_done > last_previous)
+        last_previous = offset_from_done;
+    end
+    if (last_previous != 0 || first_new != 1)
+      fail($sformatf("phase %0d: the JOB_CYCLES sweep did not close on the DONE edge (last count before at %0d, first new count at %0d)",
+                     phase, last_previous, first_new));
+    $display("ofe_tb: JOB_CYCLES with the last flow beat on clk_cfg phase %0d: the count before up to the DONE edge, the new count from %0d edge after",
+             phase, first_new);
+  endtask
+
+  task automatic test_job_cycles();
+    load_case(0, "workload_w1_i0");
+    check_job_cycles_register("after power-up");
+    reg_write(REG_IRQ_ENABLE, EVENT_DONE);
+    sweep_job_cycles_against_done(0, 0);
+    sweep_job_cycles_against_done(0, 1);
+    reg_write(REG_IRQ_ENABLE, 0);
+    check_job_cycles_register("after the sweep");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Test: saturation of the job count, with a host bench that presets the counter
+  //--------------------------------------------------------------------------
+
+  task automatic preset_count(input logic [31:0] value);
+    int start;
+    if (!count_preset_host)
+      abort("test saturation runs inside ofe_job_cycles_tb, which presets the job counter");
+    count_preset_value = value;
+    count_preset_request = 1'b1;
+    start = core_cycle;
+    while (count_preset_request) begin
+      if (core_cycle - start > 20)
+        abort("the host bench did not preset the job counter");
+      core_tick();
+    end
+    $display("ofe_tb: job counter preset to 0x%08h, 0x%08h after clk_core edge %0d", value, count_preset_seen,
+             count_preset_edge);
+  endtask
+
+  // A job whose count ends `beyond` counts past 2^32 - 1, from a preset 300 below it while the last flow beat is
+  // held, or a job that counts from its START
+  task automatic saturation_job(input int slot, input bit preset, input int beyond);
+    longint last_edge;
+    npu_stop_at = FLOW_BEATS - 1;
+    job_start(slot);
+    isp_queue_job(slot);
+    wait_npu_received(FLOW_BEATS - 1, 40000, "flow up to the held beat");
+    core_tick(20);
+    if (preset) begin
+      preset_count(32'hFFFF_FFFF - 300);
+      last_edge = longint'(32'hFFFF_FFFF) + beyond - count_preset_seen - 1 + count_preset_edge;
+      release_last_beat(int'(last_edge));
+    end else begin
+      npu_stop_at = FLOW_BEATS;
+    end
+    job_finish(slot, 0, 1'b0, 4000);
+    if (preset)
+      $display("ofe_tb: job %0d ended %0d counts past 2^32 - 1: JOB_CYCLES 0x%08h", job_count, beyond,
+               job_cycles_expected);
+  endtask
+
+  task automatic test_saturation();
+    load_case(0, "workload_w1_i0");
+    saturation_job(0, 1'b1, 400);
+    saturation_job(0, 1'b0, 0);
+    saturation_job(0, 1'b1, -1);
+    saturation_job(0, 1'b1, 0);
+    saturation_job(0, 1'b1, 1);
+    saturation_job(0, 1'b0, 0);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
 
@@ -2113,6 +2467,9 @@
       "registers", "cfg_reset_axi": watchdog_cycles = 30000;
       "core_reset_isp": watchdog_cycles = 40000;
       "edges": watchdog_cycles = 70000;
+      "cfg_reset_job": watchdog_cycles = 120000;
+      "core_reset_job", "saturation": watchdog_cycles = 150000;
+      "job_cycles": watchdog_cycles = 200000;
       default: watchdog_cycles = 90000;
     endcase
 
@@ -2131,6 +2488,8 @@
       "core_reset_job": test_core_reset_job();
       "cfg_reset_axi": test_cfg_reset_axi();
       "cfg_reset_job": test_cfg_reset_job();
+      "job_cycles": test_job_cycles();
+      "saturation": test_saturation();
       default: abort({"unknown test ", test_name});
     endcase
 
