// Job sequencer

module ofe_seq
  import ofe_tile_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_en_i,

  input  logic         start_req_i,
  output logic         start_ack_o,
  output logic         busy_o,
  output logic         done_o,
  input  logic         init_flow_i,
  input  logic [3:0]   warps_i,
  input  logic [7:0]   iterations_i,
  input  logic [15:0]  tau_theta_i,
  input  logic [15:0]  theta_i,
  input  logic [15:0]  lambda_theta_i,

  output logic         load_start_o,
  output logic         load_init_flow_o,
  input  logic         load_done_i,
  input  logic         flow_valid_i,
  input  logic [3:0]   flow_tile_i,
  input  logic [7:0]   flow_addr_i,
  input  logic [255:0] flow_word_i,

  output logic         warp_start_o,
  output logic         warp_first_zero_o,
  output logic         warp_read_macro_o,
  output logic         warp_write_macro_o,
  output logic [15:0]  warp_lambda_theta_o,
  input  logic         warp_done_i,
  input  logic         warp_req_valid_i,
  input  logic [3:0]   warp_req_tile_i,
  input  logic [7:0]   warp_req_addr_i,
  input  logic         warp_req_macro_i,
  input  logic         warp_ld_valid_i,
  input  logic         warp_ld_macro_i,
  input  logic [3:0]   warp_ld_tile_i,
  input  logic [7:0]   warp_ld_addr_i,
  input  logic [255:0] warp_ld_word_i,

  output logic         out_start_o,
  output logic         out_macro_o,
  input  logic         out_done_i,
  input  logic         out_req_valid_i,
  input  logic [3:0]   out_req_tile_i,
  input  logic [7:0]   out_req_addr_i,
  input  logic         out_req_macro_i,

  output logic [23:0]  cmd_o,
  output logic [269:0] ld_o
);

  // The last tile sees a command 33 cycles after tile 0, and writes a load
  // word 14 cycles after it leaves the top; the drain adds a few cycles
  localparam int LAST_TILE_STAGGER = CMD_STAGES * 11;
  localparam int LOAD_DRAIN = 18;

  typedef enum logic [3:0] {
    IDLE,
    PARAM,
    LOAD,
    LOAD_DRAIN_WAIT,
    WARP_START,
    WARP_RUN,
    WARP_DRAIN_WAIT,
    ITERATE,
    ITERATE_WAIT,
    OUTPUT_START,
    OUTPUT_RUN
  } phase_t;

  phase_t       phase;
  logic         request_q;
  logic         ack_q;
  logic         busy_q;
  logic         take;
  logic         latch_q;
  logic [17:0]  wait_count;
  logic         wait_over;
  logic [17:0]  iterate_wait;
  logic [1:0]   param_index;
  logic [15:0]  param_value;
  logic [3:0]   passes_left;
  logic         last_pass;
  logic         pass_over;
  logic         load_start_q;
  logic         warp_start_q;
  logic         out_start_q;
  logic         current_macro;
  logic         first_pass;

  logic         init_flow_q;
  logic [7:0]   iterations_q;
  logic [15:0]  tau_theta_q;
  logic [15:0]  theta_q;
  logic [15:0]  lambda_theta_q;

  logic [23:0]  cmd_d;
  logic         ld_valid_d;
  logic [268:0] ld_payload_d;
  logic         ld_valid_q;
  logic [268:0] ld_payload_q;
  logic         ld_clock;

  // Take a START only while the request still stands, so that one withdrawn
  // by a configuration reset is never acted on
  assign take = request_q && start_req_i && !ack_q && !busy_q;
  assign last_pass = passes_left == 4'd1;
  assign pass_over = wait_over && ((phase == WARP_DRAIN_WAIT && iterations_q == 8'd0) || phase == ITERATE_WAIT);

  // START handshake, four-phase, with the request registered on arrival
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
      latch_q <= 1'b0;
    end
    else begin
      request_q <= start_req_i;
      latch_q <= take;
      if (take)
        ack_q <= 1'b1;
      else if (!request_q)
        ack_q <= 1'b0;
    end
  end

  // Latch the job parameters a cycle after the START is taken; no register
  // write can follow the START write that soon
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      init_flow_q <= 1'b0;
    else if (latch_q)
      init_flow_q <= init_flow_i;
  end

  always_ff @(posedge clk_core) begin
    if (latch_q) begin
      iterations_q <= iterations_i;
      tau_theta_q <= tau_theta_i;
      iterate_wait <= 18'(iterations_i) * 18'(ITERATION_CYCLES) + 18'(ITERATE_TAIL + LAST_TILE_STAGGER);
      theta_q <= theta_i;
      lambda_theta_q <= lambda_theta_i;
    end
  end

  // Phase sequence
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy_q <= 1'b0;
      done_o <= 1'b0;
    end
    else begin
      done_o <= 1'b0;
      case (phase)
        IDLE: begin
          if (take)
            busy_q <= 1'b1;
          if (latch_q)
            phase <= PARAM;
        end
        PARAM: begin
          if (param_index == 2'd2)
            phase <= LOAD;
        end
        LOAD: begin
          if (load_done_i)
            phase <= init_flow_q ? LOAD_DRAIN_WAIT : WARP_START;
        end
        LOAD_DRAIN_WAIT: begin
          if (wait_over)
            phase <= WARP_START;
        end
        WARP_START: begin
          phase <= WARP_RUN;
        end
        WARP_RUN: begin
          if (warp_done_i)
            phase <= WARP_DRAIN_WAIT;
        end
        WARP_DRAIN_WAIT: begin
          if (wait_over && iterations_q != 8'd0)
            phase <= ITERATE;
          else if (wait_over)
            phase <= last_pass ? OUTPUT_START : WARP_START;
        end
        ITERATE: begin
          phase <= ITERATE_WAIT;
        end
        ITERATE_WAIT: begin
          if (wait_over)
            phase <= last_pass ? OUTPUT_START : WARP_START;
        end
        OUTPUT_START: begin
          phase <= OUTPUT_RUN;
        end
        OUTPUT_RUN: begin
          if (out_done_i) begin
            phase <= IDLE;
            busy_q <= 1'b0;
            done_o <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Load the wait counter on entry to each waiting phase; the end of the
  // count is registered
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wait_count <= '0;
      wait_over <= 1'b1;
    end
    else if ((phase == LOAD && load_done_i) || (phase == WARP_RUN && warp_done_i)) begin
      wait_count <= 18'(LOAD_DRAIN);
      wait_over <= 1'b0;
    end
    else if (phase == ITERATE) begin
      wait_count <= iterate_wait;
      wait_over <= 1'b0;
    end
    else if (!wait_over) begin
      wait_count <= wait_count - 18'd1;
      wait_over <= wait_count == 18'd1;
    end
  end

  // Count PARAM commands
  always_ff @(posedge clk_core) begin
    if (phase == PARAM)
      param_index <= param_index + 2'd1;
    else
      param_index <= 2'd0;
  end

  // Register the start pulses of the units
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_start_q <= 1'b0;
      warp_start_q <= 1'b0;
      out_start_q <= 1'b0;
    end
    else begin
      load_start_q <= phase == PARAM && param_index == 2'd2;
      warp_start_q <= phase == WARP_START;
      out_start_q <= phase == OUTPUT_START;
    end
  end

  // Count warp passes and track the macro that holds the state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      passes_left <= 4'd1;
      current_macro <= 1'b0;
      first_pass <= 1'b1;
    end
    else if (latch_q) begin
      passes_left <= (warps_i == 4'd0) ? 4'd1 : warps_i;
      current_macro <= 1'b0;
      first_pass <= 1'b1;
    end
    else begin
      if (warp_start_q)
        first_pass <= 1'b0;
      if (phase == WARP_DRAIN_WAIT && wait_over)
        current_macro <= !current_macro;
      if (phase == ITERATE_WAIT && wait_over)
        current_macro <= current_macro ^ iterations_q[0];
      if (pass_over)
        passes_left <= passes_left - 4'd1;
    end
  end

  assign start_ack_o = ack_q;
  // Hold busy through the DONE pulse, so that the register block sees BUSY
  // fall on the same edge that sets DONE
  assign busy_o = busy_q || done_o;

  // Unit controls
  assign load_start_o = load_start_q;
  assign load_init_flow_o = init_flow_q;
  assign warp_start_o = warp_start_q;
  assign warp_first_zero_o = first_pass && !init_flow_q;
  assign warp_read_macro_o = current_macro;
  assign warp_write_macro_o = !current_macro;
  assign warp_lambda_theta_o = lambda_theta_q;
  assign out_start_o = out_start_q;
  assign out_macro_o = current_macro;

  // Select the command source
  always_comb begin
    case (param_index)
      2'd0:    param_value = tau_theta_q;
      2'd1:    param_value = theta_q;
      default: param_value = lambda_theta_q;
    endcase
  end

  always_comb begin
    if (phase == PARAM)
      cmd_d = {1'b1, OP_PARAM, 2'd0, param_index, param_value};
    else if (phase == ITERATE)
      cmd_d = {1'b1, OP_ITERATE, 11'd0, current_macro, iterations_q};
    else if (warp_req_valid_i)
      cmd_d = {1'b1, OP_UNLOAD, warp_req_tile_i, warp_req_addr_i, 7'd0, warp_req_macro_i};
    else if (out_req_valid_i)
      cmd_d = {1'b1, OP_UNLOAD, out_req_tile_i, out_req_addr_i, 7'd0, out_req_macro_i};
    else
      cmd_d = '0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      cmd_o <= '0;
    else
      cmd_o <= cmd_d;
  end

  // Select the load source
  assign ld_valid_d = warp_ld_valid_i || flow_valid_i;

  always_comb begin
    if (warp_ld_valid_i)
      ld_payload_d = {warp_ld_macro_i, warp_ld_tile_i, warp_ld_addr_i, warp_ld_word_i};
    else
      ld_payload_d = {1'b0, flow_tile_i, flow_addr_i, flow_word_i};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      ld_valid_q <= 1'b0;
    else
      ld_valid_q <= ld_valid_d;
  end

  ofe_clk_gate u_ld_gate (
    .clk_i     (clk_core),
    .enable_i  (ld_valid_d),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (ld_clock)
  );

  always_ff @(posedge ld_clock) begin
    ld_payload_q <= ld_payload_d;
  end

  assign ld_o = {ld_valid_q, ld_payload_q};

endmodule
