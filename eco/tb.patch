diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,9 @@
       "+test=core_reset_npu",
       "+test=core_reset_job",
       "+test=cfg_reset_axi",
-      "+test=cfg_reset_job"
+      "+test=cfg_reset_job",
+      "+test=job_cycles",
+      "+test=core_reset_start"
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
@@ -25,8 +25,9 @@
   localparam logic [11:0] REG_TAU_THETA = 12'h01C;
   localparam logic [11:0] REG_THETA = 12'h020;
   localparam logic [11:0] REG_LAMBDA_THETA = 12'h024;
+  localparam logic [11:0] REG_JOB_CYCLES = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0FE1_0101;
 
   // Register fields
   localparam logic [31:0] START = 32'h1;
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
@@ -966,7 +1004,7 @@
     core_tick();
     rst_core_n = 1'b1;
     rst_cfg_n = 1'b1;
-    cfg_tick(4);
+    expect_read_first(REG_ID, ID_VALUE, cfg_cycle + 3, "first access after power-up");
     wait_status(CORE_RESET, 0, 200, "power-up");
     $display("ofe_tb: powered up at cycle %0d", core_cycle);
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
@@ -1171,6 +1254,68 @@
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
+  // Read a register at once and give the clk_cfg edge that performs the read
+  task automatic read_now(input logic [11:0] address, input string what, output logic [31:0] data,
+                          output int performed_edge);
+    logic [1:0] response;
+    int taken_edge;
+    bit aborted;
+    axi_read_at(address, 0, data, response, taken_edge, aborted);
+    if (aborted || response !== OKAY)
+      fail($sformatf("%s: the read of %s answered %b", what, register_name(address), response));
+    performed_edge = taken_edge + 1;
+  endtask
+
+  // Read a register as the first access after a reset, taken on the given clk_cfg edge
+  task automatic expect_read_first(input logic [11:0] address, input logic [31:0] expected,
+                                   input int taken_edge_expected, input string what);
+    logic [31:0] data;
+    int performed_edge;
+    read_now(address, what, data, performed_edge);
+    if (data !== expected)
+      fail($sformatf("%s: %s reads %0d (0x%08h), expected %0d (0x%08h)", what, register_name(address), data,
+                     data, expected, expected));
+    if (performed_edge - 1 != taken_edge_expected)
+      fail($sformatf("%s: the read of %s was taken on clk_cfg edge %0d, expected %0d", what,
+                     register_name(address), performed_edge - 1, taken_edge_expected));
+  endtask
+
+  task automatic expect_job_cycles_first(input int taken_edge_expected, input string what);
+    expect_read_first(REG_JOB_CYCLES, job_cycles_expected, taken_edge_expected, what);
+  endtask
+
+  // Wait until 0.4 of a clk_core cycle after the edge before the given one, so that a reset pin changed
+  // there is first seen on the given edge
+  task automatic wait_ahead_of_edge(input int edge_number, input string what);
+    if (core_cycle > edge_number - 2)
+      abort($sformatf("%s: clk_core edge %0d planned at cycle %0d", what, edge_number, core_cycle));
+    while (core_cycle < edge_number - 2)
+      core_tick();
+    @(posedge clk_core);
+    #(period_ns * 0.4);
+  endtask
+
+  // An edge number relative to another, for messages
+  function automatic string relative(input int offset);
+    return offset < 0 ? $sformatf("- %0d", -offset) : $sformatf("+ %0d", offset);
+  endfunction
+
+  // The clk_cfg edge that takes DONE, the first at least three clk_core cycles after the last flow beat.
+  // clk_cfg edges are the odd clk_core edges.
+  function automatic int done_edge_after(input int last_edge);
+    return (last_edge + 3) % 2 == 1 ? last_edge + 3 : last_edge + 4;
+  endfunction
+
   task automatic wait_isp_taken(input int count);
     while (isp_taken < count)
       @(posedge clk_core);
@@ -1216,6 +1361,7 @@
     for (int index = 0; index < RW_COUNT; index++)
       reg_expect(RW_REGISTERS[index], register_reset(RW_REGISTERS[index]), what);
     reg_expect(REG_EVENTS, 0, what);
+    reg_expect(REG_JOB_CYCLES, 0, what);
   endtask
 
   //--------------------------------------------------------------------------
@@ -1315,7 +1461,7 @@
 
     // Unmapped addresses, and low address bits on a write
     for (int index = 0; index < 6; index++) begin
-      address = index == 0 ? 12'h028 : index == 1 ? 12'h02C : index == 2 ? 12'h03C : index == 3 ? 12'h100
+      address = index == 0 ? 12'h030 : index == 1 ? 12'h02C : index == 2 ? 12'h03C : index == 3 ? 12'h100
                 : index == 4 ? 12'h800 : 12'hFFF;
       reg_read_response(address, data, SLVERR);
       if (data !== 0)
@@ -1326,8 +1472,10 @@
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
@@ -1429,6 +1577,7 @@
     write_start(1'b0, taken, write_edge);
     if (!taken)
       fail("STATUS read in the cycle after START does not show BUSY");
+    note_job_start();
     job_count++;
     $display("ofe_tb: job %0d (case %s) started at cycle %0d", job_count, case_name[0], core_cycle);
     for (int attempt = 0; attempt < 2; attempt++) begin
@@ -1745,6 +1894,7 @@
 
     cfg_align();
     planned_edge = cfg_cycle + 3;
+    bvalid_rise_edge = -1;
     fork
       axi_write_at(REG_CONTROL, START, 4'hF, planned_edge, planned_edge, response, performed_edge, aborted);
       begin
@@ -1780,7 +1930,9 @@
     write_start(1'b0, taken, write_edge);
     if (taken)
       fail($sformatf("%s: START taken during the core reset", what));
+    expect_job_cycles({what, ", during the reset"});
     release_core_reset(12, 0.7);
+    expect_job_cycles_first(cfg_cycle + 1, {what, ", first access after the reset"});
     expect_events(EVENT_ABORTED | EVENT_START_REFUSED, what);
     wait_status(CORE_RESET | BUSY, 0, 200, what);
     expect_isp_idle(200, what);
@@ -1848,12 +2000,117 @@
              phase, first_reset);
   endtask
 
+  // Hold the last flow beat, let the NPU take it on a planned clk_core edge L of the given phase and assert
+  // a core reset first seen on edge R = L + offset. D, the clk_cfg edge that takes DONE, follows from L. R up
+  // to L - 1 ends the job with ABORTED alone, R from L to D - 2 gives DONE and ABORTED, and a later R gives
+  // DONE alone. The count is the job's when DONE is set and the one before otherwise.
+  task automatic core_reset_against_done(input int slot, input int phase, input int offset, input int hold,
+                                         output logic [31:0] events);
+    logic [31:0] expected_events;
+    int last_edge;
+    int reset_edge;
+    int done_edge;
+    string what;
+    string which;
+
+    npu_stop_at = FLOW_BEATS - 1;
+    job_start(slot);
+    isp_queue_job(slot);
+    wait_npu_received(FLOW_BEATS - 1, 40000, "flow up to the held beat");
+    core_tick(hold);
+    if (npu_valid !== 1'b1 || npu_last !== 1'b1)
+      abort("the last flow beat is not on offer");
+
+    // Plan L and R
+    cfg_align();
+    last_edge = 2 * (cfg_cycle + 4) - 1 + phase;
+    irq_rise_cfg_edge = -1;
+    fork
+      release_last_beat(last_edge);
+      begin
+        wait_ahead_of_edge(last_edge + offset, "core reset against DONE");
+        rst_core_n = 1'b0;
+        reset_edge = core_cycle + 1;
+      end
+    join
+    release_core_reset(6, 0.6);
+    expect_read_first(REG_ID, ID_VALUE, cfg_cycle + 1, "first access after a core reset against DONE");
+
+    // Outcome by R, L and D as the ports show them
+    if (npu_received != FLOW_BEATS || npu_beat_cycle != last_edge)
+      fail($sformatf("core reset against DONE: %0d flow beats, the last taken on clk_core edge %0d, planned for %0d",
+                     npu_received, npu_beat_cycle, last_edge));
+    last_edge = npu_beat_cycle;
+    done_edge = done_edge_after(last_edge);
+    if (reset_edge <= last_edge - 1) begin
+      expected_events = EVENT_ABORTED;
+    end else begin
+      expected_events = reset_edge <= done_edge - 2 ? EVENT_DONE | EVENT_ABORTED : EVENT_DONE;
+      job_cycles_expected = job_cycles_at_ports();
+    end
+    what = $sformatf("core reset at R = L %s, D = L %s", relative(reset_edge - last_edge),
+                     relative(done_edge - last_edge));
+
+    wait_status(CORE_RESET | BUSY, 0, 200, what);
+    reg_read(REG_EVENTS, events);
+    if (events !== expected_events)
+      fail($sformatf("%s: EVENTS 0x%02h, expected 0x%02h", what, events, expected_events));
+    expect_job_cycles(what);
+    if ((events & EVENT_DONE) != 0 && 2 * (irq_rise_cfg_edge - 1) - 1 != done_edge)
+      fail($sformatf("%s: DONE taken on clk_core edge L %s", what, relative(2 * (irq_rise_cfg_edge - 1) - 1 - last_edge)));
+    expect_isp_idle(64, what);
+    clear_events();
+    npu_armed = 1'b0;
+    which = (events & EVENT_DONE) != 0 ? "the job's count" : "kept from the job before";
+    $display("ofe_tb: %s: DONE %0d ABORTED %0d, JOB_CYCLES %0d, %s", what, (events & EVENT_DONE) != 0,
+             (events & EVENT_ABORTED) != 0, job_cycles_expected, which);
+  endtask
+
+  // Sweep R one clk_core cycle at a time from D down to L - 2, with L on the given clk_cfg phase. Each job
+  // holds its last beat for its own number of cycles, so that a count kept from the job before shows.
+  task automatic sweep_core_reset_against_done(input int slot, input int phase);
+    logic [31:0] events;
+    int aborted_alone;
+    int both;
+    int done_alone;
+    int last_offset;
+
+    aborted_alone = 0;
+    both = 0;
+    done_alone = 0;
+
+    // D - L, with clk_core edge 1 on phase 0
+    last_offset = done_edge_after(1 + phase) - 1 - phase;
+    for (int offset = last_offset; offset >= -2; offset--) begin
+      core_reset_against_done(slot, phase, offset, 20 + 5 * (offset + 2) + phase, events);
+      if (events === EVENT_ABORTED)
+        aborted_alone++;
+      else if (events === (EVENT_DONE | EVENT_ABORTED))
+        both++;
+      else if (events === EVENT_DONE)
+        done_alone++;
+    end
+    if (aborted_alone == 0 || both == 0 || done_alone == 0)
+      fail($sformatf("phase %0d: the core reset sweep saw ABORTED alone %0d times, both %0d and DONE alone %0d",
+                     phase, aborted_alone, both, done_alone));
+    $display("ofe_tb: core reset against DONE with L on clk_cfg phase %0d: ABORTED alone %0d, both %0d, DONE alone %0d",
+             phase, aborted_alone, both, done_alone);
+  endtask
+
   task automatic test_core_reset_job();
     bit taken;
     int write_edge;
 
     load_case(0, "short");
     load_case(1, "workload_w1");
+    load_case(2, "workload_w1_i0");
+
+    // Core resets against the end of a job on both phases, which also leave the aborted jobs below a count to
+    // keep
+    reg_write(REG_IRQ_ENABLE, EVENT_DONE);
+    sweep_core_reset_against_done(2, 0);
+    sweep_core_reset_against_done(2, 1);
+    reg_write(REG_IRQ_ENABLE, 0);
 
     // During the warp pass, after one START
     job_start(0);
@@ -1909,6 +2166,128 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Test: START against a short core reset
+  //--------------------------------------------------------------------------
+
+  // Hold rst_core_n low on the clk_core edges P + first_low to P + first_low + cycles - 1, perform a START
+  // write on the clk_cfg edge P, and read STATUS on P (status_offset 0) or on the clk_cfg edge after it (1).
+  // The two-flop synchroniser shows the reset to the register block on the edges from P + first_low + 2 to
+  // P + first_low + cycles + 1, and P must be the first clk_cfg edge among them. The START must be refused.
+  task automatic start_in_core_reset(input int first_low, input int cycles, input int status_offset);
+    logic [31:0] status;
+    logic [31:0] expected_status;
+    logic [31:0] status_near_start;
+    logic [31:0] events;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int cfg_edge;
+    int start_edge;
+    int seen_from;
+    int seen_to;
+    int write_taken;
+    int read_taken;
+    int fall_edge;
+    int rise_edge;
+    int bvalid_edge;
+    bit write_aborted;
+    bit read_aborted;
+    string what;
+
+    // Plan P and the reset
+    cfg_align();
+    cfg_edge = cfg_cycle + 5;
+    start_edge = 2 * cfg_edge - 1;
+    seen_from = start_edge + first_low + 2;
+    seen_to = start_edge + first_low + cycles + 1;
+    if (seen_from > start_edge || seen_from <= start_edge - 2 || seen_to < start_edge)
+      abort($sformatf("a core reset from P %s for %0d cycles is not first seen on P", relative(first_low), cycles));
+    what = $sformatf("START on P, rst_core_n low from P %s for %0d cycles", relative(first_low), cycles);
+
+    bvalid_rise_edge = -1;
+    fork
+      axi_write_at(REG_CONTROL, START, 4'hF, cfg_edge - 1, cfg_edge - 1, write_response, write_taken,
+                   write_aborted);
+      axi_read_at(REG_STATUS, cfg_edge - 1 + status_offset, status_near_start, read_response, read_taken,
+                  read_aborted);
+      begin
+        wait_ahead_of_edge(start_edge + first_low, what);
+        rst_core_n = 1'b0;
+        fall_edge = core_cycle + 1;
+        wait_ahead_of_edge(start_edge + first_low + cycles, what);
+        rst_core_n = 1'b1;
+        rise_edge = core_cycle + 1;
+      end
+    join
+    bvalid_edge = bvalid_rise_edge;
+
+    // Edges as the ports show them
+    if (write_aborted || read_aborted || write_response !== OKAY || read_response !== OKAY)
+      fail($sformatf("%s: the START answered %b and the STATUS read %b", what, write_response, read_response));
+    if (fall_edge != start_edge + first_low || rise_edge != start_edge + first_low + cycles)
+      fail($sformatf("%s: rst_core_n first seen low on P %s and high on P %s", what,
+                     relative(fall_edge - start_edge), relative(rise_edge - start_edge)));
+    if (write_taken != cfg_edge - 1 || bvalid_edge != start_edge)
+      fail($sformatf("%s: axi_bvalid of the START rose on clk_core edge %0d, planned for P = %0d", what,
+                     bvalid_edge, start_edge));
+    if (read_taken != cfg_edge - 1 + status_offset)
+      fail($sformatf("%s: the STATUS read was taken on clk_cfg edge %0d, planned for %0d", what, read_taken,
+                     cfg_edge - 1 + status_offset));
+
+    // CORE_RESET shows from the edge after P, and BUSY never
+    expected_status = status_offset == 0 ? 0 : CORE_RESET;
+    if (status_near_start !== expected_status)
+      fail($sformatf("%s: STATUS 0x%02h read on P %s, expected 0x%02h", what, status_near_start,
+                     relative(2 * status_offset), expected_status));
+
+    // No job, and START_REFUSED alone
+    expect_isp_idle(200, what);
+    reg_read(REG_STATUS, status);
+    if (status !== 0)
+      fail($sformatf("%s: STATUS 0x%02h once the reset is over, expected 0x00", what, status));
+    reg_read(REG_EVENTS, events);
+    if (events !== EVENT_START_REFUSED)
+      fail($sformatf("%s: EVENTS 0x%02h, expected 0x%02h (START_REFUSED alone)", what, events,
+                     EVENT_START_REFUSED));
+    expect_job_cycles(what);
+    clear_events();
+    $display("ofe_tb: %s, seen on %0d clk_cfg edges from P: STATUS 0x%02h on P %s, EVENTS 0x%02h", what,
+             (seen_to - start_edge) / 2 + 1, status_near_start, relative(2 * status_offset), events);
+
+    // Let a START that was taken run its job, so that its count is checked too
+    if ((status & BUSY) != 0) begin
+      start_write_edge = bvalid_edge;
+      note_job_start();
+      job_count++;
+      job_finish(0, 0, 1'b0, 100000);
+      npu_expect(0, FLOW_BEATS);
+      isp_queue_job(0);
+    end
+  endtask
+
+  task automatic test_core_reset_start();
+    load_case(0, "workload_w1_i0");
+    program_case(0);
+    clear_events();
+    reg_expect(REG_STATUS, 0, "idle before the core resets");
+    npu_expect(0, FLOW_BEATS);
+    isp_queue_job(0);
+
+    // Longer resets, whose synchronised fall is on either clk_core phase of P
+    for (int status_offset = 0; status_offset < 2; status_offset++) begin
+      start_in_core_reset(-2, 4, status_offset);
+      start_in_core_reset(-3, 5, status_offset);
+    end
+
+    // The shortest reset, seen on P alone
+    for (int status_offset = 0; status_offset < 2; status_offset++)
+      start_in_core_reset(-3, 3, status_offset);
+
+    // The next START runs a whole job
+    job_start(0);
+    job_finish(0, 0, 1'b0, 100000);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Test: configuration reset during AXI4-Lite transfers
   //--------------------------------------------------------------------------
 
@@ -2037,6 +2416,111 @@
   // Test: configuration reset during jobs
   //--------------------------------------------------------------------------
 
+  // Hold the last flow beat, let the NPU take it on a planned clk_core edge L, and release a configuration
+  // reset so that the clk_core edge rise_offset from D, the clk_cfg edge that takes DONE, is the first to see
+  // rst_cfg_n high. With F the first clk_cfg edge at or after it, DONE and its count are lost when D is at
+  // most the clk_cfg edge after F, and set when D is later. Every read returns the value before the edge that
+  // performs it, so a read performed on D or earlier shows neither.
+  task automatic cfg_release_against_done(input int slot, input int rise_offset, input int hold,
+                                          output bit done_set);
+    logic [31:0] events;
+    logic [31:0] cycles;
+    logic [31:0] count;
+    int last_edge;
+    int done_edge;
+    int rise_edge;
+    int first_edge;
+    int performed_edge;
+    bit lost;
+    string what;
+
+    npu_stop_at = FLOW_BEATS - 1;
+    job_start(slot);
+    isp_queue_job(slot);
+    wait_npu_received(FLOW_BEATS - 1, 40000, "flow up to the held beat");
+    core_tick(hold);
+    if (npu_valid !== 1'b1 || npu_last !== 1'b1)
+      abort("the last flow beat is not on offer");
+
+    // Plan L, hold the reset for six clk_cfg cycles up to the planned release, and read EVENTS in the first
+    // access after it
+    cfg_align();
+    last_edge = 2 * (cfg_cycle + 12) - 1;
+    rise_edge = done_edge_after(last_edge) + rise_offset;
+    fork
+      release_last_beat(last_edge);
+      begin
+        wait_ahead_of_edge(rise_edge - 12, "configuration reset against DONE");
+        rst_cfg_n = 1'b0;
+        axi_master_reset();
+        job_cycles_expected = '0;
+        wait_ahead_of_edge(rise_edge, "release of the configuration reset against DONE");
+        rst_cfg_n = 1'b1;
+        rise_edge = core_cycle + 1;
+        read_now(REG_EVENTS, "first access after a configuration reset against DONE", events, performed_edge);
+      end
+    join
+
+    // Outcome by F, L and D as the ports show them
+    first_edge = rise_edge % 2 == 1 ? rise_edge : rise_edge + 1;
+    done_edge = done_edge_after(last_edge);
+    what = $sformatf("configuration reset released for F = D %s", relative(first_edge - done_edge));
+    if (performed_edge - 1 != (first_edge + 1) / 2 + 2)
+      fail($sformatf("%s: the first read was taken on clk_cfg edge %0d, expected %0d", what, performed_edge - 1,
+                     (first_edge + 1) / 2 + 2));
+    if (npu_received != FLOW_BEATS || npu_beat_cycle != last_edge)
+      fail($sformatf("%s: %0d flow beats, the last taken on clk_core edge %0d, planned for %0d", what,
+                     npu_received, npu_beat_cycle, last_edge));
+    last_edge = npu_beat_cycle;
+    done_edge = done_edge_after(last_edge);
+    lost = done_edge <= first_edge + 2;
+    count = job_cycles_at_ports();
+    for (int index = 0; index < 4; index++) begin
+      if (index == 1 || index == 3)
+        read_now(REG_JOB_CYCLES, what, cycles, performed_edge);
+      else if (index == 2)
+        read_now(REG_EVENTS, what, events, performed_edge);
+      if (index % 2 == 0 && events !== (!lost && 2 * performed_edge - 1 > done_edge ? EVENT_DONE : 0))
+        fail($sformatf("%s: EVENTS 0x%02h read on clk_core edge D %s", what, events,
+                       relative(2 * performed_edge - 1 - done_edge)));
+      if (index % 2 == 1 && cycles !== (!lost && 2 * performed_edge - 1 > done_edge ? count : 0))
+        fail($sformatf("%s: JOB_CYCLES %0d read on clk_core edge D %s, the job's count is %0d", what, cycles,
+                       relative(2 * performed_edge - 1 - done_edge), count));
+      if (index == 1)
+        wait_status(BUSY, 0, 200, what);
+    end
+    done_set = events === EVENT_DONE;
+    if (done_set)
+      job_cycles_expected = count;
+    clear_events();
+    npu_armed = 1'b0;
+    $display("ofe_tb: %s (rst_cfg_n first seen high on L %s, D = L %s): DONE %0d, JOB_CYCLES %0d", what,
+             relative(rise_edge - last_edge), relative(done_edge - last_edge), done_set, cycles);
+  endtask
+
+  // Sweep the release one clk_core cycle at a time, from F = D - 6 to F = D. DONE must be set for F up to
+  // D - 4 and lost from D - 2 on.
+  task automatic sweep_cfg_release_against_done(input int slot);
+    bit done_set;
+    int set_count;
+    int lost_count;
+
+    set_count = 0;
+    lost_count = 0;
+    for (int rise_offset = -7; rise_offset <= 0; rise_offset++) begin
+      cfg_release_against_done(slot, rise_offset, 20 + 5 * (rise_offset + 7), done_set);
+      if (done_set)
+        set_count++;
+      else
+        lost_count++;
+    end
+    if (set_count == 0 || lost_count == 0)
+      fail($sformatf("the configuration reset sweep set DONE %0d times and lost it %0d times", set_count,
+                     lost_count));
+    $display("ofe_tb: configuration reset released against DONE: set %0d times, lost %0d times", set_count,
+             lost_count);
+  endtask
+
   task automatic test_cfg_reset_job();
     bit taken;
     int write_edge;
@@ -2045,6 +2529,7 @@
 
     load_case(0, "short");
     load_case(1, "ties");
+    load_case(2, "workload_w1_i0");
 
     // Reset in the output after two STARTs, then across DONE
     job_start(1);
@@ -2063,9 +2548,11 @@
     wait_npu_received(FLOW_BEATS, 40000, "output in the configuration reset");
     core_tick(300);
     release_cfg_reset(4, 0.35);
+    expect_read_first(REG_ID, ID_VALUE, cfg_cycle + 3, "first access after a configuration reset that covered DONE");
     reg_read(REG_EVENTS, events);
     if (events !== 0)
       fail($sformatf("EVENTS 0x%02h after a configuration reset that covered DONE", events));
+    expect_job_cycles("configuration reset that covered DONE");
     wait_status(BUSY, 0, 100, "job ended in a configuration reset");
     npu_armed = 1'b0;
     $display("ofe_tb: job %0d ended inside a configuration reset", job_count);
@@ -2073,6 +2560,18 @@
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
@@ -2080,9 +2579,16 @@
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
@@ -2093,6 +2599,192 @@
       isp_queue_job(0);
       job_finish(0, 0, 1'b0, 100000);
     end
+
+    // Release against DONE
+    sweep_cfg_release_against_done(2);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Test: JOB_CYCLES
+  //--------------------------------------------------------------------------
+
+  // Writes change nothing, the low address bits are ignored, and the neighbours keep their own decode
+  task automatic check_job_cycles_register(input string what);
+    logic [31:0] data;
+
+    reg_write(REG_LAMBDA_THETA, 32'h0000_5A3C);
+    for (int low = 0; low < 4; low++)
+      reg_expect(REG_JOB_CYCLES + low, job_cycles_expected, $sformatf("%s, read at 0x%03h", what, REG_JOB_CYCLES + low));
+
+    // Every strobe pattern, with all ones and with the complement of the count
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      reg_write_strobe(REG_JOB_CYCLES, 32'hFFFF_FFFF, 4'(strobe), OKAY);
+      expect_job_cycles($sformatf("%s, after writing all ones with WSTRB %04b", what, 4'(strobe)));
+      reg_write_strobe(REG_JOB_CYCLES, ~job_cycles_expected, 4'(strobe), OKAY);
+      expect_job_cycles($sformatf("%s, after writing the complement with WSTRB %04b", what, 4'(strobe)));
+    end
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
+    $display("ofe_tb: JOB_CYCLES %s: %0d, unchanged by writes with every strobe pattern", what, job_cycles_expected);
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
+    string which;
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
+    which = new_count ? "of the job that ended" : "before";
+    $display("ofe_tb: phase %0d: JOB_CYCLES read %0d clk_cfg edges after the DONE edge gives %0d, the count %s", phase,
+             offset_from_done, data, which);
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
+  // A job whose unsaturated count ends at final_count, from a preset 300 below that (or below 2^32 - 1) while
+  // the last flow beat is held, or a job that counts from its START
+  task automatic preset_job(input int slot, input bit preset, input longint final_count);
+    longint last_edge;
+    npu_stop_at = FLOW_BEATS - 1;
+    job_start(slot);
+    isp_queue_job(slot);
+    wait_npu_received(FLOW_BEATS - 1, 40000, "flow up to the held beat");
+    core_tick(20);
+    if (preset) begin
+      preset_count(final_count > longint'(32'hFFFF_FFFF) ? 32'hFFFF_FFFF - 300 : 32'(final_count - 300));
+      last_edge = final_count - count_preset_seen - 1 + count_preset_edge;
+      release_last_beat(int'(last_edge));
+    end else begin
+      npu_stop_at = FLOW_BEATS;
+    end
+    job_finish(slot, 0, 1'b0, 4000);
+    if (preset)
+      $display("ofe_tb: job %0d counted up to 0x%09h: JOB_CYCLES 0x%08h", job_count, final_count,
+               job_cycles_expected);
+  endtask
+
+  task automatic test_saturation();
+    load_case(0, "workload_w1_i0");
+    preset_job(0, 1'b1, 64'h1_0000_0000 + 399);
+    preset_job(0, 1'b0, 0);
+    preset_job(0, 1'b1, 64'h0_FFFF_FFFE);
+    preset_job(0, 1'b1, 64'h0_FFFF_FFFF);
+    preset_job(0, 1'b1, 64'h1_0000_0000);
+    preset_job(0, 1'b0, 0);
+
+    // Carries into the upper half and out of bit 23
+    preset_job(0, 1'b1, 64'h0_0001_0000);
+    preset_job(0, 1'b1, 64'h0_0001_0001);
+    preset_job(0, 1'b1, 64'h0_0100_0000);
   endtask
 
   //--------------------------------------------------------------------------
@@ -2113,6 +2805,10 @@
       "registers", "cfg_reset_axi": watchdog_cycles = 30000;
       "core_reset_isp": watchdog_cycles = 40000;
       "edges": watchdog_cycles = 70000;
+      "saturation": watchdog_cycles = 150000;
+      "cfg_reset_job": watchdog_cycles = 200000;
+      "core_reset_job": watchdog_cycles = 250000;
+      "job_cycles": watchdog_cycles = 200000;
       default: watchdog_cycles = 90000;
     endcase
 
@@ -2131,6 +2827,9 @@
       "core_reset_job": test_core_reset_job();
       "cfg_reset_axi": test_cfg_reset_axi();
       "cfg_reset_job": test_cfg_reset_job();
+      "job_cycles": test_job_cycles();
+      "core_reset_start": test_core_reset_start();
+      "saturation": test_saturation();
       default: abort({"unknown test ", test_name});
     endcase
 
diff -ruN a/tb/xcheck/ofe_xcheck_tb.sv b/tb/xcheck/ofe_xcheck_tb.sv
--- a/tb/xcheck/ofe_xcheck_tb.sv
+++ b/tb/xcheck/ofe_xcheck_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] REG_WARPS = 12'h014;
   localparam logic [11:0] REG_ITERATIONS = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0FE1_0101;
 
   // Ports
   logic clk_core = 1'b0;
