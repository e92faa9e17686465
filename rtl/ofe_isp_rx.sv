// ISP stream intake

module ofe_isp_rx (
  input  logic         clk_core,
  input  logic         sync_n,
  input  logic         rst_n,
  input  logic         both_rst_n,
  input  logic         test_en_i,

  input  logic         isp_valid,
  input  logic [127:0] isp_data,
  input  logic         isp_last,
  output logic         isp_ready,

  input  logic         load_start_i,
  input  logic         init_flow_i,
  output logic         load_done_o,

  output logic         fb_we_o,
  output logic         fb_frame_o,
  output logic         fb_parity_o,
  output logic [8:0]   fb_addr_o,
  output logic [127:0] fb_data_o,

  output logic         ld_valid_o,
  output logic [3:0]   ld_tile_o,
  output logic [7:0]   ld_addr_o,
  output logic [255:0] ld_word_o,

  output logic         short_o,
  output logic         long_o,
  output logic         drop_o
);

  typedef enum logic [1:0] {
    FIRST_FRAME,
    SECOND_FRAME,
    INITIAL_FLOW
  } packet_t;

  logic         ready_q;
  logic         take;
  logic         taken_q;
  logic         last_q;
  logic         beat_clock;
  logic [127:0] beat_q;
  logic         open_q;
  logic         drop_pending;

  packet_t      packet;
  packet_t      packet_next;
  logic         expecting;
  logic         discarding;
  logic         init_flow_q;
  logic [10:0]  beat_count;
  logic [10:0]  count_next;
  logic [10:0]  last_index_next;
  logic [2:0]   column;
  logic [2:0]   last_column;
  logic         parity;
  logic [8:0]   address;

  logic         stored;
  logic         at_end;
  logic         complete;
  logic         final_packet;
  logic         too_long;
  logic         too_short;
  logic         restart;
  logic         expecting_next;
  logic         discarding_next;
  logic         end_next;
  logic         final_next;
  logic         flow_next;
  logic         ready_next;

  logic         flow_second_q;
  logic [10:0]  flow_index_q;
  logic [63:0]  flow_pair;

  // Gate the ready with the reset register
  assign isp_ready = ready_q && sync_n;
  assign take = isp_valid && isp_ready;

  // Register the beat as it is taken; the packet rules act a cycle later
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      taken_q <= 1'b0;
    else
      taken_q <= take;
  end

  always_ff @(posedge clk_core) begin
    last_q <= isp_last;
  end

  ofe_clk_gate u_beat_gate (
    .clk_i     (clk_core),
    .enable_i  (ready_q),
    .reset_i   (1'b0),
    .test_en_i (test_en_i),
    .gclk_o    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_q <= isp_data;
  end

  // Open packet, kept through a core reset alone
  always_ff @(posedge clk_core) begin
    if (!both_rst_n)
      open_q <= 1'b0;
    else if (take)
      open_q <= !isp_last;
  end

  // Judge the registered beat against the packet length
  assign stored = taken_q && !discarding;
  assign at_end = beat_count == packet_last(packet);
  assign final_packet = packet == INITIAL_FLOW || (packet == SECOND_FRAME && !init_flow_q);
  assign complete = stored && at_end && last_q;
  assign too_long = stored && at_end && !last_q;
  assign too_short = stored && !at_end && last_q;
  assign restart = too_long || too_short;

  assign expecting_next = load_start_i || (expecting && !(complete && final_packet));
  assign discarding_next = too_long || (discarding && !(taken_q && last_q));

  always_comb begin
    if (load_start_i)
      packet_next = FIRST_FRAME;
    else if (complete && packet == FIRST_FRAME)
      packet_next = SECOND_FRAME;
    else if (complete && packet == SECOND_FRAME)
      packet_next = INITIAL_FLOW;
    else
      packet_next = packet;
  end

  always_comb begin
    if (load_start_i || complete || restart)
      count_next = '0;
    else if (stored)
      count_next = beat_count + 11'd1;
    else
      count_next = beat_count;
  end

  // Decide the ready for the beat at the port, from the state that the
  // registered beat leaves; only the last gates see the port
  assign last_index_next = packet_last(packet_next);
  assign end_next = count_next == last_index_next;
  assign final_next = packet_next == INITIAL_FLOW || (packet_next == SECOND_FRAME && !(load_start_i ? init_flow_i : init_flow_q));
  assign flow_next = packet_next == INITIAL_FLOW;

  always_comb begin
    if (!take)
      ready_next = expecting_next || discarding_next;
    else if (discarding_next)
      ready_next = !isp_last || expecting_next;
    else if (flow_next)
      ready_next = 1'b0;
    else
      ready_next = !(end_next && isp_last && final_next);
  end

  // Packet state; a core reset discards the rest of an open packet
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      expecting <= 1'b0;
      discarding <= open_q;
      drop_pending <= open_q;
      packet <= FIRST_FRAME;
      beat_count <= '0;
      load_done_o <= 1'b0;
      short_o <= 1'b0;
      long_o <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      expecting <= expecting_next;
      discarding <= discarding_next;
      drop_pending <= 1'b0;
      packet <= packet_next;
      beat_count <= count_next;
      load_done_o <= complete && final_packet;
      short_o <= too_short;
      long_o <= too_long;
    end
  end

  assign drop_o = drop_pending && rst_n;

  always_ff @(posedge clk_core) begin
    if (load_start_i)
      init_flow_q <= init_flow_i;
  end

  // Frame position; the address steps back to the pair's start after an
  // even row and on to the next pair after an odd one
  assign last_column = (packet == FIRST_FRAME) ? 3'd5 : 3'd7;

  always_ff @(posedge clk_core) begin
    if (!rst_n || load_start_i || complete || restart) begin
      column <= '0;
      parity <= 1'b0;
      address <= '0;
    end
    else if (stored && column == last_column) begin
      column <= '0;
      parity <= !parity;
      address <= parity ? address + 9'd1 : address - {6'd0, last_column};
    end
    else if (stored) begin
      column <= column + 3'd1;
      address <= address + 9'd1;
    end
  end

  // Frame write, in the cycle after the beat is taken
  assign fb_we_o = stored && packet != INITIAL_FLOW;
  assign fb_frame_o = packet == SECOND_FRAME;
  assign fb_parity_o = parity;
  assign fb_addr_o = address;
  assign fb_data_o = beat_q;

  // Initial flow, two state words a beat on consecutive cycles
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      flow_second_q <= 1'b0;
    else
      flow_second_q <= stored && packet == INITIAL_FLOW;
  end

  always_ff @(posedge clk_core) begin
    if (stored)
      flow_index_q <= beat_count;
  end

  assign flow_pair = flow_second_q ? beat_q[127:64] : beat_q[63:0];

  assign ld_valid_o = (stored && packet == INITIAL_FLOW) || flow_second_q;
  assign ld_tile_o = flow_second_q ? flow_index_q[10:7] : beat_count[10:7];
  assign ld_addr_o = flow_second_q ? {flow_index_q[6:0], 1'b1} : {beat_count[6:0], 1'b0};
  assign ld_word_o = {98'd0, saturate(flow_pair[63:48]), saturate(flow_pair[47:32]),
                      98'd0, saturate(flow_pair[31:16]), saturate(flow_pair[15:0])};

  function automatic logic [10:0] packet_last(input packet_t kind);
    case (kind)
      FIRST_FRAME:  packet_last = 11'd383;
      SECOND_FRAME: packet_last = 11'd767;
      default:      packet_last = 11'd1535;
    endcase
  endfunction

  function automatic logic [14:0] saturate(input logic [15:0] value);
    if (value[15] != value[14])
      saturate = {value[15], {14{!value[15]}}};
    else
      saturate = value[14:0];
  endfunction

endmodule
