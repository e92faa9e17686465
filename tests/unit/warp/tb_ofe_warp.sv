// Warp unit testbench

module tb;

  localparam int WORDS = 3072;
  localparam int FIRST_READS = 768;
  localparam int PASS_LIMIT = 6400 - 12;
  localparam int TIMEOUT = 8000;
  localparam int REPORTED_MISMATCHES = 4;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_en = 1'b0;
  logic         start = 1'b0;
  logic         first_zero = 1'b0;
  logic         read_macro = 1'b0;
  logic         write_macro = 1'b0;
  logic [15:0]  lambda_theta = '0;
  logic         done;
  logic         req_valid;
  logic [3:0]   req_tile;
  logic [7:0]   req_addr;
  logic         req_macro;
  logic         ul_valid = 1'b0;
  logic [255:0] ul_word = '0;
  logic         ld_valid;
  logic         ld_macro;
  logic [3:0]   ld_tile;
  logic [7:0]   ld_addr;
  logic [255:0] ld_word;
  logic [3:0]   rd1_en;
  logic [35:0]  rd1_addr;
  logic [255:0] rd1_data;
  logic         rd0_en;
  logic [1:0]   rd0_bank;
  logic [7:0]   rd0_addr;
  logic [63:0]  rd0_data;

  ofe_warp dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_en_i      (test_en),
    .start_i        (start),
    .first_zero_i   (first_zero),
    .read_macro_i   (read_macro),
    .write_macro_i  (write_macro),
    .lambda_theta_i (lambda_theta),
    .done_o         (done),
    .req_valid_o    (req_valid),
    .req_tile_o     (req_tile),
    .req_addr_o     (req_addr),
    .req_macro_o    (req_macro),
    .ul_valid_i     (ul_valid),
    .ul_word_i      (ul_word),
    .ld_valid_o     (ld_valid),
    .ld_macro_o     (ld_macro),
    .ld_tile_o      (ld_tile),
    .ld_addr_o      (ld_addr),
    .ld_word_o      (ld_word),
    .rd1_en_o       (rd1_en),
    .rd1_addr_o     (rd1_addr),
    .rd1_data_i     (rd1_data),
    .rd0_en_o       (rd0_en),
    .rd0_bank_o     (rd0_bank),
    .rd0_addr_o     (rd0_addr),
    .rd0_data_i     (rd0_data)
  );

  always #347 clk_core = ~clk_core;

  // Case data
  logic [63:0]  first_frame [768];
  logic [63:0]  second_frame [1536];
  logic [255:0] unload_memory [WORDS];
  logic [255:0] expected [WORDS];
  logic [63:0]  first_bank [4][256];
  logic [63:0]  second_bank [4][512];

  // Bench state, written by the driver between clock edges
  longint cycle = 0;
  bit     pass_active = 1'b0;
  bit     zero_pass = 1'b0;
  bit     expect_read_macro = 1'b0;
  bit     expect_write_macro = 1'b0;
  bit     idle_noise = 1'b0;
  int     latency_base = 8;
  longint start_cycle = 0;

  // Results of the checkers
  int     errors = 0;
  int     mismatches = 0;
  int     requests = 0;
  int     loads = 0;
  int     done_pulses = 0;
  int     first_reads = 0;
  longint first_request_cycle = -1;
  longint last_request_cycle = -10;
  longint last_load_cycle = -10;
  longint done_cycle = -1;

  typedef struct {
    longint due;
    int     index;
  } unload_return_t;

  unload_return_t returns [$];

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Frame buffer banks, read data two cycles after the address
  logic [255:0] rd1_stage;
  logic [63:0]  rd0_stage;

  always @(posedge clk_core) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rd1_en[bank]) begin
        if (rd1_addr[9 * bank +: 9] >= 9'd384) begin
          $display("ERROR cycle %0d: second-frame bank %0d read at %0d, past the frame", cycle, bank, rd1_addr[9 * bank +: 9]);
          errors++;
        end
        rd1_stage[64 * bank +: 64] <= second_bank[bank][rd1_addr[9 * bank +: 9]];
      end else begin
        rd1_stage[64 * bank +: 64] <= {$urandom, $urandom};
      end
    end
    if (rd0_en) begin
      if (rd0_addr >= 8'd192) begin
        $display("ERROR cycle %0d: first-frame bank %0d read at %0d, past the frame", cycle, rd0_bank, rd0_addr);
        errors++;
      end
      rd0_stage <= first_bank[rd0_bank][rd0_addr];
      first_reads++;
    end else begin
      rd0_stage <= {$urandom, $urandom};
    end
    rd1_data <= rd1_stage;
    rd0_data <= rd0_stage;
  end

  // Unload source with a latency that grows by four cycles a tile
  always @(posedge clk_core) begin
    if (rst_n && req_valid) begin
      if (!pass_active || zero_pass) begin
        $display("ERROR cycle %0d: unload request outside a normal pass", cycle);
        errors++;
      end
      if ({req_tile, req_addr} != 12'(requests) || req_macro != expect_read_macro) begin
        $display("ERROR cycle %0d: request %0d names tile %0d address %0d macro %0d", cycle, requests, req_tile, req_addr, req_macro);
        errors++;
      end
      if (last_request_cycle == cycle - 1) begin
        $display("ERROR cycle %0d: unload requests in consecutive cycles", cycle);
        errors++;
      end
      if (first_request_cycle < 0)
        first_request_cycle = cycle;
      last_request_cycle = cycle;
      returns.push_back('{cycle + longint'(latency_base) + longint'(4 * req_tile), int'({req_tile, req_addr})});
      requests++;
    end

    if (returns.size() > 0 && returns[0].due == cycle + 1) begin
      ul_valid <= 1'b1;
      ul_word <= unload_memory[returns[0].index];
      void'(returns.pop_front());
    end else begin
      ul_valid <= idle_noise && $urandom_range(2) == 0;
      ul_word <= {8{$urandom}};
    end
  end

  // Check every load word against the model
  function automatic string pixel_fields(logic [127:0] pixel);
    return $sformatf("u1 %0d u2 %0d gx %0d gy %0d rho0 %0d thr %0d", $signed(pixel[14:0]), $signed(pixel[29:15]),
                     $signed(pixel[84:74]), $signed(pixel[95:85]), $signed(pixel[111:96]), pixel[127:112]);
  endfunction

  always @(posedge clk_core) begin
    if (rst_n && $isunknown({done, req_valid, ld_valid, rd1_en, rd0_en})) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors++;
    end

    if (rst_n && ld_valid) begin
      if (!pass_active) begin
        $display("ERROR cycle %0d: load word outside a pass", cycle);
        errors++;
      end else if (loads >= WORDS) begin
        $display("ERROR cycle %0d: load word %0d past the last", cycle, loads);
        errors++;
      end else begin
        if ({ld_tile, ld_addr} != 12'(loads) || ld_macro != expect_write_macro) begin
          $display("ERROR cycle %0d: load word %0d names tile %0d address %0d macro %0d", cycle, loads, ld_tile, ld_addr, ld_macro);
          errors++;
        end
        if (ld_word !== expected[loads]) begin
          if (mismatches < REPORTED_MISMATCHES) begin
            for (int half = 0; half < 2; half++) begin
              if (ld_word[128 * half +: 128] !== expected[loads][128 * half +: 128]) begin
                $display("MISMATCH tile %0d address %0d pixel %0d", loads / 256, loads % 256, half);
                $display("  got      %s duals %h", pixel_fields(ld_word[128 * half +: 128]), ld_word[128 * half + 30 +: 44]);
                $display("  expected %s duals %h", pixel_fields(expected[loads][128 * half +: 128]), expected[loads][128 * half + 30 +: 44]);
              end
            end
          end
          mismatches++;
        end
      end
      if (last_load_cycle == cycle - 1) begin
        $display("ERROR cycle %0d: load words in consecutive cycles", cycle);
        errors++;
      end
      last_load_cycle = cycle;
      loads++;
    end

    if (rst_n && done) begin
      if (!pass_active || loads != WORDS || last_load_cycle != cycle - 1 || done_pulses != 0) begin
        $display("ERROR cycle %0d: done after %0d words, last word in cycle %0d", cycle, loads, last_load_cycle);
        errors++;
      end
      done_pulses++;
      done_cycle = cycle;
    end
  end

  // Driver
  task automatic step(int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic need_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", path);
      $fatal(1, "warp bench: FAIL");
    end
    $fclose(handle);
  endtask

  task automatic load_case(string directory);
    need_file({directory, "/frame0.hex"});
    need_file({directory, "/frame1.hex"});
    need_file({directory, "/state_in.hex"});
    need_file({directory, "/expect.hex"});
    $readmemh({directory, "/frame0.hex"}, first_frame);
    $readmemh({directory, "/frame1.hex"}, second_frame);
    $readmemh({directory, "/state_in.hex"}, unload_memory);
    $readmemh({directory, "/expect.hex"}, expected);

    // Interleave the frames over their banks
    for (int y = 0; y < 64; y++)
      for (int k = 0; k < 12; k++)
        first_bank[2 * (y % 2) + k % 2][(y / 2) * 6 + k / 2] = first_frame[12 * y + k];
    for (int y = 0; y < 96; y++)
      for (int w = 0; w < 16; w++)
        second_bank[2 * (y % 2) + w % 2][(y / 2) * 8 + w / 2] = second_frame[16 * y + w];
  endtask

  task automatic begin_pass(bit zero, int lambda, bit read, bit write, int latency);
    lambda_theta = 16'(lambda);
    first_zero = zero;
    read_macro = read;
    write_macro = write;
    zero_pass = zero;
    expect_read_macro = read;
    expect_write_macro = write;
    latency_base = latency;
    requests = 0;
    loads = 0;
    done_pulses = 0;
    first_reads = 0;
    mismatches = 0;
    first_request_cycle = -1;
    done_cycle = -1;
    idle_noise = 1'b0;
    pass_active = 1'b1;
    start = 1'b1;
    start_cycle = cycle;
    step(1);
    start = 1'b0;
  endtask

  task automatic reset_dut(int count);
    rst_n = 1'b0;
    step(count);
    returns.delete();
    pass_active = 1'b0;
    rst_n = 1'b1;
  endtask

  initial begin
    string vectors;
    string directory;
    string name;
    int    listing;
    int    fields;
    int    lambda;
    int    zero;
    int    read;
    int    write;
    int    latency;
    int    gap;
    int    cases;
    int    failed;
    int    longest;
    int    length;
    int    waited;
    int    case_errors;

    // The unit's rate assertion judges state that is open until the first reset
    $assertoff;
    cases = 0;
    failed = 0;
    longest = 0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("ERROR no +vectors=DIR given");
      $fatal(1, "warp bench: FAIL");
    end
    listing = $fopen({vectors, "/cases.txt"}, "r");
    if (listing == 0) begin
      $display("ERROR cannot open %s/cases.txt", vectors);
      $fatal(1, "warp bench: FAIL");
    end

    // Reset in the middle of a pass, then run every case
    reset_dut(4);
    $asserton;
    fields = $fscanf(listing, "%s %s %d %d %d %d %d %d", directory, name, lambda, zero, read, write, latency, gap);
    if (fields != 8) begin
      $display("ERROR cases.txt has no case");
      $fatal(1, "warp bench: FAIL");
    end
    load_case({vectors, "/", directory});
    begin_pass(1'b0, lambda, 1'b0, 1'b1, latency);
    step(1500);
    reset_dut(3);
    idle_noise = 1'b1;
    step(100);
    case_errors = errors + mismatches;
    $display("case reset: %0d requests and %0d load words before a reset in mid-pass, %0d mismatches, %0d other errors, %s",
             requests, loads, mismatches, errors, case_errors != 0 ? "FAIL" : "pass");
    cases++;
    if (case_errors != 0)
      failed++;
    errors = 0;

    while (fields == 8) begin
      load_case({vectors, "/", directory});
      idle_noise = 1'b1;
      step(gap);
      begin_pass(zero[0], lambda, read[0], write[0], latency);

      waited = 0;
      while (done_cycle < 0 && waited < TIMEOUT) begin
        step(1);
        waited++;
      end
      pass_active = 1'b0;

      // Judge the pass
      case_errors = errors + mismatches;
      if (done_cycle < 0) begin
        $display("ERROR %s: no done within %0d cycles", name, TIMEOUT);
        case_errors++;
      end
      if (requests != (zero != 0 ? 0 : WORDS) || loads != WORDS || first_reads != FIRST_READS) begin
        $display("ERROR %s: %0d requests, %0d load words, %0d first-frame reads", name, requests, loads, first_reads);
        case_errors++;
      end
      length = int'(last_load_cycle - (zero != 0 ? start_cycle : first_request_cycle)) + 1;
      if (length > PASS_LIMIT) begin
        $display("ERROR %s: pass of %0d cycles, over %0d", name, length, PASS_LIMIT);
        case_errors++;
      end
      if (length > longest)
        longest = length;
      $display("case %s: %0d words checked, %0d mismatches, %0d other errors, pass length %0d cycles, %s",
               name, loads, mismatches, case_errors - mismatches, length, case_errors != 0 ? "FAIL" : "pass");
      cases++;
      if (case_errors != 0)
        failed++;
      errors = 0;
      fields = $fscanf(listing, "%s %s %d %d %d %d %d %d", directory, name, lambda, zero, read, write, latency, gap);
    end
    $fclose(listing);
    if (fields != -1) begin
      $display("ERROR cases.txt has a line that does not parse");
      failed++;
    end

    // Stay quiet while idle
    idle_noise = 1'b1;
    step(200);
    if (errors != 0)
      failed++;

    $display("longest pass %0d cycles (limit %0d less %0d of load-chain drain)", longest, 6400, 6400 - PASS_LIMIT);
    $display("warp bench: %0d passed, %0d failed", cases - failed, failed);
    if (failed != 0 || cases == 0)
      $fatal(1, "warp bench: FAIL");
    $display("warp bench: PASS");
    $finish;
  end

endmodule
