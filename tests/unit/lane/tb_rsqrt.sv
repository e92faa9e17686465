// Reciprocal square root unit bench

module tb_rsqrt;
  import ofe_lane_pkg::*;

  localparam int MAX_VECTORS = 100000;
  localparam int MAX_SHOWN = 10;

  // Vectors from the reference model
  logic [27:0] vector_x [MAX_VECTORS];
  logic [7:0]  vector_frac [MAX_VECTORS];
  logic [16:0] vector_y [MAX_VECTORS];
  logic [7:0]  vector_e [MAX_VECTORS];
  int          vector_count;

  logic        clk_core;
  logic        rst_n;
  logic        valid_i;
  logic [27:0] x_i;
  logic [3:0]  frac_half_i;
  logic        valid_o;
  logic [16:0] y_o;
  logic [4:0]  e_o;

  ofe_rsqrt dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_en_i   (1'b0),
    .valid_i     (valid_i),
    .x_i         (x_i),
    .frac_half_i (frac_half_i),
    .valid_o     (valid_o),
    .y_o         (y_o),
    .e_o         (e_o)
  );

  initial begin
    clk_core = 1'b0;
    forever #1 clk_core = ~clk_core;
  end

  // Round to nearest, ties away from zero, for the bench's own reference
  function automatic longint rshift(longint value, int amount);
    longint half;
    if (amount <= 0)
      return value <<< -amount;
    half = longint'(1) <<< (amount - 1);
    if (value >= 0)
      return (value + half) >>> amount;
    return -((half - value) >>> amount);
  endfunction

  // Seed of a table interval, round(2**16 / sqrt((i + 0.5) / 16))
  function automatic longint reference_seed(longint index);
    return longint'($floor(262144.0 / $sqrt(real'(index) + 0.5) + 0.5));
  endfunction

  // Newton step for a normalised m in [2**22, 2**24)
  function automatic longint reference_step(longint m, longint seed);
    longint a;
    longint b;
    a = rshift(seed * seed, 16);
    b = rshift(m * a, 16);
    return rshift(seed * (3 * (longint'(1) <<< 22) - b), 23);
  endfunction

  task automatic read_vectors(input string path);
    int handle;
    int fields;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "FAIL cannot open rsqrt vectors %s", path);
    vector_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if (vector_count == MAX_VECTORS)
        $fatal(1, "FAIL more than %0d rsqrt vectors", MAX_VECTORS);
      fields = $sscanf(line, "%h %h %h %h", vector_x[vector_count], vector_frac[vector_count],
                       vector_y[vector_count], vector_e[vector_count]);
      if (fields != 4)
        $fatal(1, "FAIL unparsed rsqrt vector line: %s", line);
      vector_count++;
    end
    $fclose(handle);
    if (vector_count == 0)
      $fatal(1, "FAIL no rsqrt vectors in %s", path);
  endtask

  // Expected results, in input order
  logic [16:0] expected_y [$];
  logic [4:0]  expected_e [$];
  int          sent_cycle [$];
  int          cycle;
  int          checked;
  int          errors;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_n && valid_i)
      sent_cycle.push_back(cycle);
    if (rst_n && valid_o) begin
      if (expected_y.size() == 0 || sent_cycle.size() == 0) begin
        errors++;
        $display("FAIL output %0d without an input", checked);
      end else begin
        if (cycle - sent_cycle.pop_front() != RSQRT_LATENCY) begin
          errors++;
          if (errors <= MAX_SHOWN)
            $display("FAIL output %0d: latency is not %0d", checked, RSQRT_LATENCY);
        end
        if (y_o !== expected_y[0] || e_o !== expected_e[0]) begin
          errors++;
          if (errors <= MAX_SHOWN)
            $display("FAIL output %0d: y %h e %0d, expected y %h e %0d", checked, y_o, $signed(e_o),
                     expected_y[0], $signed(expected_e[0]));
        end
        void'(expected_y.pop_front());
        void'(expected_e.pop_front());
      end
      checked++;
    end
  end

  // Apply one input on the falling edge
  task automatic apply(input logic [27:0] x, input logic [3:0] frac_half, input logic [16:0] y,
                       input logic [4:0] e);
    valid_i = 1'b1;
    x_i = x;
    frac_half_i = frac_half;
    expected_y.push_back(y);
    expected_e.push_back(e);
    @(negedge clk_core);
    valid_i = 1'b0;
    x_i = 'x;
    frac_half_i = 'x;
  endtask

  initial begin
    string path;
    int gaps;
    int mismatches_before;
    longint seed;
    if (!$value$plusargs("rsqrt_vectors=%s", path))
      $fatal(1, "FAIL no +rsqrt_vectors given");
    read_vectors(path);
    $display("read %0d rsqrt vectors", vector_count);

    cycle = 0;
    checked = 0;
    errors = 0;
    rst_n = 1'b0;
    valid_i = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;

    // Stream the model's vectors, mostly back to back
    gaps = 0;
    for (int index = 0; index < vector_count; index++) begin
      apply(vector_x[index], vector_frac[index][4:1], vector_y[index], vector_e[index][4:0]);
      if (index % 23 == 7) begin
        gaps++;
        repeat (1 + index % 3) @(negedge clk_core);
      end
      if (index % 20000 == 19999)
        $display("model vectors: %0d of %0d sent", index + 1, vector_count);
    end
    repeat (RSQRT_LATENCY + 2) @(negedge clk_core);
    $display("%s model vectors: %0d checked, %0d mismatches", errors == 0 ? "PASS" : "FAIL", checked, errors);

    // Sweep every normalised m against the bench's own reading of the Newton step
    if ($test$plusargs("exhaustive")) begin
      mismatches_before = errors;
      for (longint m = 1 << 22; m < 1 << 24; m++) begin
        if (m % (1 << 18) == 0)
          seed = reference_seed(m >> 18);
        apply(28'(m), 4'd11, 17'(reference_step(m, seed)), 5'd0);
        if (m % (1 << 21) == 0)
          $display("sweep: m = %h", m);
      end
      repeat (RSQRT_LATENCY + 2) @(negedge clk_core);
      $display("%s sweep: every m in [2**22, 2**24), %0d mismatches", errors == mismatches_before ? "PASS" : "FAIL",
               errors - mismatches_before);
    end

    if (checked == 0 || expected_y.size() != 0) begin
      errors++;
      $display("FAIL %0d outputs checked, %0d still expected", checked, expected_y.size());
    end
    if (errors == 0)
      $display("TEST PASSED tb_rsqrt");
    else
      $error("TEST FAILED tb_rsqrt");
    $finish;
  end

endmodule
