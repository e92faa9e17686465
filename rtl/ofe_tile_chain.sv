// Tile chains and macro access

module ofe_tile_chain
  import ofe_tile_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                test_en_i,
  input  logic [3:0]          tile_id,
  input  logic [LD_WIDTH-1:0] ld_w_i,
  output logic [LD_WIDTH-1:0] ld_e_o,
  input  logic [UL_WIDTH-1:0] ul_e_i,
  output logic [UL_WIDTH-1:0] ul_w_o,
  input  logic                slot_i,
  input  logic                read_i,
  input  logic                read_macro_i,
  input  logic [7:0]          read_address_i,
  input  logic                unload_i,
  input  logic                unload_macro_i,
  input  logic [7:0]          unload_address_i,
  input  logic                write_i,
  input  logic                write_macro_i,
  input  logic [7:0]          write_address_i,
  input  logic [255:0]        write_word_i,
  output logic [7:0]          mem0_addr,
  output logic                mem0_ce,
  output logic                mem0_we,
  output logic [7:0]          mem1_addr,
  output logic                mem1_ce,
  output logic                mem1_we,
  output logic [255:0]        mem_wd,
  input  logic [255:0]        mem0_rd,
  input  logic [255:0]        mem1_rd,
  output logic                word_slot_o,
  output logic                word_valid_o,
  output logic [255:0]        word_o
);

  logic                ld_valid_q;
  logic [LD_WIDTH-2:0] ld_data_q;
  logic                ld_clk;
  logic                load;
  logic [1:0]          store;
  logic [1:0]          access;
  logic [7:0]          store_address;
  logic [7:0]          access_address;
  logic                wd_clk;

  logic [2:0]          tag_slot;
  logic [2:0]          tag_read;
  logic [2:0]          tag_unload;
  logic [1:0]          tag_macro;
  logic [1:0]          rd_load;
  logic [1:0]          rd_clk;
  logic [255:0]        rd0_q;
  logic [255:0]        rd1_q;
  logic                word_macro;

  logic                ul_valid_q;
  logic [255:0]        ul_word_q;
  logic                ul_take;
  logic                ul_clk;

  // Pass the load chain through one register
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      ld_valid_q <= 1'b0;
    else
      ld_valid_q <= ld_w_i[LD_WIDTH-1];
  end

  ofe_clk_gate u_ld_gate (
    .clk_i     (clk_core),
    .enable_i  (ld_w_i[LD_WIDTH-1]),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (ld_clk)
  );

  always_ff @(posedge ld_clk) begin
    ld_data_q <= ld_w_i[LD_WIDTH-2:0];
  end

  assign ld_e_o = {ld_valid_q, ld_data_q};

  // Sort requests by macro
  assign load = ld_valid_q && ld_data_q[267:264] == tile_id;
  assign store[0] = (load && !ld_data_q[268]) || (write_i && !write_macro_i);
  assign store[1] = (load && ld_data_q[268]) || (write_i && write_macro_i);
  assign access[0] = (read_i && !read_macro_i) || (unload_i && !unload_macro_i);
  assign access[1] = (read_i && read_macro_i) || (unload_i && unload_macro_i);
  assign store_address = load ? ld_data_q[263:256] : write_address_i;
  assign access_address = unload_i ? unload_address_i : read_address_i;

  // Register the macro controls
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mem0_ce <= 1'b0;
      mem0_we <= 1'b0;
      mem0_addr <= 8'd0;
      mem1_ce <= 1'b0;
      mem1_we <= 1'b0;
      mem1_addr <= 8'd0;
    end
    else begin
      mem0_ce <= store[0] || access[0];
      mem0_we <= store[0];
      mem0_addr <= store[0] ? store_address : access_address;
      mem1_ce <= store[1] || access[1];
      mem1_we <= store[1];
      mem1_addr <= store[1] ? store_address : access_address;
    end
  end

  // Register the write word
  ofe_clk_gate u_wd_gate (
    .clk_i     (clk_core),
    .enable_i  (load || write_i),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    mem_wd <= load ? ld_data_q[255:0] : write_word_i;
  end

  // Track reads to the registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag_slot <= 3'd0;
      tag_read <= 3'd0;
      tag_unload <= 3'd0;
    end
    else begin
      tag_slot <= {tag_slot[1:0], slot_i};
      tag_read <= {tag_read[1:0], read_i};
      tag_unload <= {tag_unload[1:0], unload_i};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_macro <= {tag_macro[0], unload_i ? unload_macro_i : read_macro_i};
  end

  // Take the read data straight from the macro pins
  assign rd_load[0] = (tag_read[1] || tag_unload[1]) && !tag_macro[1];
  assign rd_load[1] = (tag_read[1] || tag_unload[1]) && tag_macro[1];

  ofe_clk_gate u_rd0_gate (
    .clk_i     (clk_core),
    .enable_i  (rd_load[0]),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (rd_clk[0])
  );

  ofe_clk_gate u_rd1_gate (
    .clk_i     (clk_core),
    .enable_i  (rd_load[1]),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (rd_clk[1])
  );

  always_ff @(posedge rd_clk[0]) begin
    rd0_q <= mem0_rd;
  end

  always_ff @(posedge rd_clk[1]) begin
    rd1_q <= mem1_rd;
  end

  // Select the macro read. The choice holds as long as its register holds
  // the word, two cycles for an iteration.
  always_ff @(posedge clk_core) begin
    if (rd_load[0] || rd_load[1])
      word_macro <= tag_macro[1];
  end

  assign word_slot_o = tag_slot[2];
  assign word_valid_o = tag_read[2];
  assign word_o = word_macro ? rd1_q : rd0_q;

  // Pass or replace the unload word
  assign ul_take = tag_unload[2];

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      ul_valid_q <= 1'b0;
    else
      ul_valid_q <= ul_take || ul_e_i[UL_WIDTH-1];
  end

  ofe_clk_gate u_ul_gate (
    .clk_i     (clk_core),
    .enable_i  (ul_take || ul_e_i[UL_WIDTH-1]),
    .reset_i   (!rst_n),
    .test_en_i (test_en_i),
    .gclk_o    (ul_clk)
  );

  always_ff @(posedge ul_clk) begin
    ul_word_q <= ul_take ? word_o : ul_e_i[255:0];
  end

  assign ul_w_o = {ul_valid_q, ul_word_q};

endmodule
