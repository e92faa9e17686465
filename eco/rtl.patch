diff -ruN a/rtl/ofe_axil_regs.sv b/rtl/ofe_axil_regs.sv
--- a/rtl/ofe_axil_regs.sv
+++ b/rtl/ofe_axil_regs.sv
@@ -33,6 +33,7 @@
   input  logic        isp_long_i,
   input  logic        isp_drop_i,
   input  logic        npu_cut_i,
+  input  logic [31:0] job_cycles_i,
 
   output logic        init_flow_o,
   output logic [3:0]  warps_o,
@@ -52,8 +53,9 @@
   localparam logic [9:0] INDEX_TAU_THETA = 10'd7;
   localparam logic [9:0] INDEX_THETA = 10'd8;
   localparam logic [9:0] INDEX_LAMBDA_THETA = 10'd9;
+  localparam logic [9:0] INDEX_JOB_CYCLES = 10'd10;
 
-  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0101;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -106,6 +108,7 @@
   logic [6:0]  irq_enable_q;
   logic [6:0]  event_set;
   logic [6:0]  event_clear;
+  logic [31:0] job_cycles_q;
   logic [31:0] read_value;
   logic        read_listed;
 
@@ -165,7 +168,7 @@
   assign write_tau_theta = write_go && aw_index == INDEX_TAU_THETA;
   assign write_theta = write_go && aw_index == INDEX_THETA;
   assign write_lambda_theta = write_go && aw_index == INDEX_LAMBDA_THETA;
-  assign write_listed = aw_index <= INDEX_LAMBDA_THETA;
+  assign write_listed = aw_index <= INDEX_JOB_CYCLES;
 
   always_ff @(posedge clk_cfg) begin
     if (!rst_n)
@@ -226,9 +229,10 @@
     end
   end
 
-  // START handshake
+  // START handshake. A START is refused on every edge that sees the core
+  // reset, because the core logic is already in reset on that edge.
   assign busy = start_req_q || ack_q || busy_q;
-  assign startable = !busy && !core_reset_q && sampled_q;
+  assign startable = !busy && !core_reset_q && !core_reset_i && sampled_q;
   assign start_write = write_control && w_strb[0] && w_data[0];
   assign abort = core_reset_i && busy;
 
@@ -259,6 +263,15 @@
       irq <= |(events_q & irq_enable_q);
   end
 
+  // Cycles of the last job that ended with DONE, taken from the core's count on the edge that
+  // sets the DONE flag; the count holds still from the edge after DONE until the next START
+  always_ff @(posedge clk_cfg) begin
+    if (!rst_n)
+      job_cycles_q <= '0;
+    else if (done_i)
+      job_cycles_q <= job_cycles_i;
+  end
+
   // Read channel handshakes
   assign ar_take = axi_arvalid && axi_arready;
   assign r_done = axi_rvalid && axi_rready;
@@ -297,6 +310,7 @@
       INDEX_TAU_THETA:    read_value = {16'd0, tau_theta_o};
       INDEX_THETA:        read_value = {16'd0, theta_o};
       INDEX_LAMBDA_THETA: read_value = {16'd0, lambda_theta_o};
+      INDEX_JOB_CYCLES:   read_value = job_cycles_q;
       default:            read_listed = 1'b0;
     endcase
   end
diff -ruN a/rtl/ofe_job_timer.sv b/rtl/ofe_job_timer.sv
--- a/rtl/ofe_job_timer.sv
+++ b/rtl/ofe_job_timer.sv
@@ -0,0 +1,47 @@
+// Job cycle counter, on clk_core
+//
+// Counts the clk_core cycles of a job, from the edge on which the sequencer takes START to the
+// edge on which it raises DONE. The count starts at 1 on the edge after the take, when the
+// acknowledge is first seen high, and goes up by one on every later edge while the sequencer is
+// busy and has not raised DONE, so that it holds the whole job on the edge after DONE. It
+// saturates at 2^32 - 1. A core reset alone stops the count and keeps its value, so that a DONE
+// held across the reset still carries the count of its job; only both resets together clear it.
+
+module ofe_job_timer (
+  input  logic        clk_core,
+  input  logic        rst_n,
+  input  logic        both_rst_n,
+  input  logic        ack_i,
+  input  logic        busy_i,
+  input  logic        done_i,
+  output logic [31:0] cycles_o
+);
+
+  logic        ack_q;
+  logic        first;
+  logic        counting;
+  logic [31:0] count_q;
+
+  // The edge after the take sees the acknowledge rise
+  always_ff @(posedge clk_core) begin
+    if (!rst_n)
+      ack_q <= 1'b0;
+    else
+      ack_q <= ack_i;
+  end
+
+  assign first = ack_i && !ack_q;
+  assign counting = busy_i && !done_i;
+
+  always_ff @(posedge clk_core) begin
+    if (!both_rst_n)
+      count_q <= '0;
+    else if (first)
+      count_q <= 32'd1;
+    else if (counting && count_q != '1)
+      count_q <= count_q + 32'd1;
+  end
+
+  assign cycles_o = count_q;
+
+endmodule
diff -ruN a/rtl/ofe_top.sv b/rtl/ofe_top.sv
--- a/rtl/ofe_top.sv
+++ b/rtl/ofe_top.sv
@@ -70,6 +70,7 @@
   logic [4:0]   event_level;
 
   logic         job_done;
+  logic [31:0]  job_cycles;
   logic         load_start;
   logic         load_init_flow;
   logic         load_done;
@@ -180,6 +181,7 @@
     .isp_long_i     (event_level[2]),
     .isp_drop_i     (event_level[3]),
     .npu_cut_i      (event_level[4]),
+    .job_cycles_i   (job_cycles),
     .init_flow_o    (init_flow),
     .warps_o        (warps),
     .iterations_o   (iterations),
@@ -200,6 +202,17 @@
     .level_o  (event_level)
   );
 
+  // Cycles of each job, from the START that the sequencer takes to its DONE
+  ofe_job_timer u_job_timer (
+    .clk_core   (clk_core),
+    .rst_n      (core_rst_n),
+    .both_rst_n (both_rst_n),
+    .ack_i      (start_ack),
+    .busy_i     (core_busy),
+    .done_i     (job_done),
+    .cycles_o   (job_cycles)
+  );
+
   // Job sequencer and chain injection
   ofe_seq u_seq (
     .clk_core            (clk_core),
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -23,6 +23,7 @@
     "rtl/ofe_tile_chain.sv",
     "rtl/ofe_tile_feed.sv",
     "rtl/ofe_tile_seq.sv",
+    "rtl/ofe_job_timer.sv",
     "rtl/ofe_top.sv",
     "rtl/ofe_warp.sv",
     "rtl/ofe_warp_delay.sv",
diff -ruN a/tb/ofe_tb.f b/tb/ofe_tb.f
--- a/tb/ofe_tb.f
+++ b/tb/ofe_tb.f
@@ -20,6 +20,7 @@
 rtl/ofe_tile_chain.sv
 rtl/ofe_tile_feed.sv
 rtl/ofe_tile_seq.sv
+rtl/ofe_job_timer.sv
 rtl/ofe_top.sv
 rtl/ofe_warp.sv
 rtl/ofe_warp_delay.sv
