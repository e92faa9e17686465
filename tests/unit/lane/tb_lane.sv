// Lane unit bench

module tb_lane;
  import ofe_lane_pkg::*;

  localparam int MAX_VECTORS = 50000;
  localparam int MAX_SHOWN = 10;

  // Vectors from the reference model
  logic [127:0] lane_state [MAX_VECTORS];
  logic [29:0]  lane_east [MAX_VECTORS];
  logic [29:0]  lane_south [MAX_VECTORS];
  logic         lane_last_col [MAX_VECTORS];
  logic         lane_last_row [MAX_VECTORS];
  logic [15:0]  lane_tau_theta [MAX_VECTORS];
  logic [15:0]  lane_lambda_theta [MAX_VECTORS];
  logic [43:0]  lane_duals [MAX_VECTORS];
  logic [33:0]  lane_relaxed [MAX_VECTORS];
  int           lane_count;

  logic [16:0]  flow_v1 [MAX_VECTORS];
  logic [16:0]  flow_v2 [MAX_VECTORS];
  logic [43:0]  flow_own [MAX_VECTORS];
  logic [43:0]  flow_west [MAX_VECTORS];
  logic [43:0]  flow_north [MAX_VECTORS];
  logic [15:0]  flow_theta [MAX_VECTORS];
  logic [29:0]  flow_result [MAX_VECTORS];
  int           flow_count;

  // Lane ports
  logic         clk_core;
  logic         rst_n;
  logic         test_en;
  logic         front_valid_i;
  logic [127:0] front_state_i;
  logic [29:0]  front_flow_east_i;
  logic [29:0]  front_flow_south_i;
  logic         front_last_col_i;
  logic         front_last_row_i;
  logic [15:0]  tau_theta;
  logic [15:0]  lambda_theta;
  logic         front_valid_o;
  logic [127:0] front_state_o;
  logic [43:0]  front_duals_o;
  logic [33:0]  front_relaxed_o;
  logic         back_valid_i;
  logic [33:0]  back_relaxed_i;
  logic [43:0]  back_duals_i;
  logic [21:0]  back_west_i;
  logic [21:0]  back_north_i;
  logic [15:0]  theta;
  logic         back_valid_o;
  logic [29:0]  back_flow_o;

  ofe_lane dut (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .test_en_i          (test_en),
    .front_valid_i      (front_valid_i),
    .front_state_i      (front_state_i),
    .front_flow_east_i  (front_flow_east_i),
    .front_flow_south_i (front_flow_south_i),
    .front_last_col_i   (front_last_col_i),
    .front_last_row_i   (front_last_row_i),
    .tau_theta_i        (tau_theta),
    .lambda_theta_i     (lambda_theta),
    .front_valid_o      (front_valid_o),
    .front_state_o      (front_state_o),
    .front_duals_o      (front_duals_o),
    .front_relaxed_o    (front_relaxed_o),
    .back_valid_i       (back_valid_i),
    .back_relaxed_i     (back_relaxed_i),
    .back_duals_i       (back_duals_i),
    .back_west_i        (back_west_i),
    .back_north_i       (back_north_i),
    .theta_i            (theta),
    .back_valid_o       (back_valid_o),
    .back_flow_o        (back_flow_o)
  );

  initial begin
    clk_core = 1'b0;
    forever #1 clk_core = ~clk_core;
  end

  // Read the lane and flow vector files
  task automatic read_lane(input string path);
    int handle;
    int fields;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL cannot open lane vectors %s", path);
    lane_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if (lane_count == MAX_VECTORS)
        $fatal(1, "FAIL more than %0d lane vectors", MAX_VECTORS);
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h", lane_state[lane_count], lane_east[lane_count],
                       lane_south[lane_count], lane_last_col[lane_count], lane_last_row[lane_count],
                       lane_tau_theta[lane_count], lane_lambda_theta[lane_count], lane_duals[lane_count],
                       lane_relaxed[lane_count]);
      if (fields != 9)
        $fatal(1, "FAIL unparsed lane vector line: %s", line);
      lane_count++;
    end
    $fclose(handle);
    if (lane_count == 0)
      $fatal(1, "FAIL no lane vectors in %s", path);
  endtask

  task automatic read_flow(input string path);
    int handle;
    int fields;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL cannot open flow vectors %s", path);
    flow_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if (flow_count == MAX_VECTORS)
        $fatal(1, "FAIL more than %0d flow vectors", MAX_VECTORS);
      fields = $sscanf(line, "%h %h %h %h %h %h %h", flow_v1[flow_count], flow_v2[flow_count],
                       flow_own[flow_count], flow_west[flow_count], flow_north[flow_count],
                       flow_theta[flow_count], flow_result[flow_count]);
      if (fields != 7)
        $fatal(1, "FAIL unparsed flow vector line: %s", line);
      flow_count++;
    end
    $fclose(handle);
    if (flow_count == 0)
      $fatal(1, "FAIL no flow vectors in %s", path);
  endtask

  // Idle cycles after a pixel; most pixels follow back to back
  function automatic int front_gap(int index);
    if (index % 17 == 5)
      return 1;
    if (index % 29 == 11)
      return 4;
    return 0;
  endfunction

  function automatic int back_gap(int index);
    if (index < flow_count / 2)
      return 0;
    return index % 3 == 0 ? 2 : 1;
  endfunction

  // Feed the front, one pixel every other cycle, on the falling edge
  task automatic drive_front();
    for (int index = 0; index < lane_count; index++) begin
      if (index > 0 && (lane_tau_theta[index] != tau_theta || lane_lambda_theta[index] != lambda_theta))
        repeat (FRONT_LATENCY + 2) @(negedge clk_core);
      tau_theta = lane_tau_theta[index];
      lambda_theta = lane_lambda_theta[index];
      front_valid_i = 1'b1;
      front_state_i = lane_state[index];
      front_flow_east_i = lane_east[index];
      front_flow_south_i = lane_south[index];
      front_last_col_i = lane_last_col[index];
      front_last_row_i = lane_last_row[index];
      @(negedge clk_core);
      front_valid_i = 1'b0;
      front_state_i = 'x;
      front_flow_east_i = 'x;
      front_flow_south_i = 'x;
      front_last_col_i = 1'bx;
      front_last_row_i = 1'bx;
      repeat (1 + front_gap(index)) @(negedge clk_core);
      if (index % 500 == 499)
        $display("front: %0d of %0d pixels sent", index + 1, lane_count);
    end
  endtask

  // Feed the back, every cycle for the first half
  task automatic drive_back();
    for (int index = 0; index < flow_count; index++) begin
      if (index > 0 && flow_theta[index] != theta)
        repeat (BACK_LATENCY + 2) @(negedge clk_core);
      theta = flow_theta[index];
      back_valid_i = 1'b1;
      back_relaxed_i = {flow_v2[index], flow_v1[index]};
      back_duals_i = flow_own[index];
      back_west_i = {flow_west[index][32:22], flow_west[index][10:0]};
      back_north_i = {flow_north[index][43:33], flow_north[index][21:11]};
      @(negedge clk_core);
      back_valid_i = 1'b0;
      back_relaxed_i = 'x;
      back_duals_i = 'x;
      back_west_i = 'x;
      back_north_i = 'x;
      repeat (back_gap(index)) @(negedge clk_core);
      if (index % 500 == 499)
        $display("back: %0d of %0d pixels sent", index + 1, flow_count);
    end
  endtask

  // Compare every output with the model
  int front_seen;
  int back_seen;
  int front_errors;
  int back_errors;
  int front_sent_cycle [$];
  int back_sent_cycle [$];
  int cycle;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_n && front_valid_i)
      front_sent_cycle.push_back(cycle);
    if (rst_n && back_valid_i)
      back_sent_cycle.push_back(cycle);
    if (rst_n && front_valid_o) begin
      if (front_seen >= lane_count || front_sent_cycle.size() == 0) begin
        front_errors++;
        $display("FAIL front: output %0d without a pixel", front_seen);
      end else begin
        if (cycle - front_sent_cycle.pop_front() != FRONT_LATENCY) begin
          front_errors++;
          if (front_errors <= MAX_SHOWN)
            $display("FAIL front %0d: latency is not %0d", front_seen, FRONT_LATENCY);
        end
        if (front_state_o !== lane_state[front_seen] || front_duals_o !== lane_duals[front_seen]
            || front_relaxed_o !== lane_relaxed[front_seen]) begin
          front_errors++;
          if (front_errors <= MAX_SHOWN)
            $display("FAIL front %0d: duals %h relaxed %h state %s, expected duals %h relaxed %h", front_seen,
                     front_duals_o, front_relaxed_o, front_state_o === lane_state[front_seen] ? "ok" : "wrong",
                     lane_duals[front_seen], lane_relaxed[front_seen]);
        end
      end
      front_seen++;
    end
    if (rst_n && back_valid_o) begin
      if (back_seen >= flow_count || back_sent_cycle.size() == 0) begin
        back_errors++;
        $display("FAIL back: output %0d without a pixel", back_seen);
      end else begin
        if (cycle - back_sent_cycle.pop_front() != BACK_LATENCY) begin
          back_errors++;
          if (back_errors <= MAX_SHOWN)
            $display("FAIL back %0d: latency is not %0d", back_seen, BACK_LATENCY);
        end
        if (back_flow_o !== flow_result[back_seen]) begin
          back_errors++;
          if (back_errors <= MAX_SHOWN)
            $display("FAIL back %0d: flow %h, expected %h", back_seen, back_flow_o, flow_result[back_seen]);
        end
      end
      back_seen++;
    end
  end

  initial begin
    string lane_path;
    string flow_path;
    // The lane's rate assertion judges state that is open until the reset below
    $assertoff;
    if (!$value$plusargs("lane_vectors=%s", lane_path))
      $fatal(1, "FAIL no +lane_vectors given");
    if (!$value$plusargs("flow_vectors=%s", flow_path))
      $fatal(1, "FAIL no +flow_vectors given");
    read_lane(lane_path);
    read_flow(flow_path);
    $display("read %0d lane and %0d flow vectors", lane_count, flow_count);

    cycle = 0;
    front_seen = 0;
    back_seen = 0;
    front_errors = 0;
    back_errors = 0;
    test_en = 1'b0;
    rst_n = 1'b0;
    front_valid_i = 1'b0;
    back_valid_i = 1'b0;
    tau_theta = lane_tau_theta[0];
    lambda_theta = lane_lambda_theta[0];
    theta = flow_theta[0];
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_core);
    $asserton;

    // Run both halves at once
    fork
      drive_front();
      drive_back();
    join
    repeat (FRONT_LATENCY + BACK_LATENCY + 4) @(posedge clk_core);

    if (front_seen != lane_count) begin
      front_errors++;
      $display("FAIL front: %0d outputs for %0d pixels", front_seen, lane_count);
    end
    if (back_seen != flow_count) begin
      back_errors++;
      $display("FAIL back: %0d outputs for %0d pixels", back_seen, flow_count);
    end
    $display("%s front: %0d pixels, %0d mismatches", front_errors == 0 ? "PASS" : "FAIL", lane_count,
             front_errors);
    $display("%s back: %0d pixels, %0d mismatches", back_errors == 0 ? "PASS" : "FAIL", flow_count, back_errors);
    if (front_errors + back_errors == 0)
      $display("TEST PASSED tb_lane");
    else
      $error("TEST FAILED tb_lane");
    $finish;
  end

endmodule
