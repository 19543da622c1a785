module cqe_mem_dual #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter bit ECC = 1,
  parameter bit OUTPUT_REGISTER = 0,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_address,
  input  logic              read_output_enable = 1'b1,
  output logic [WIDTH-1:0]  read_data,
  output logic              read_single,
  output logic              read_double,
  output logic [15:0]       single_count,
  output logic [15:0]       double_count,
  input  logic              count_clear
);

  // code words of up to 64 data bits
  localparam int WORDS = (WIDTH + 63) / 64;
  localparam int LAST_W = WIDTH - 64 * (WORDS - 1);
  localparam int FULL_CHECK_W = ECC ? cqe_secded_pkg::check_width(64) : 0;
  localparam int LAST_CHECK_W = ECC ? cqe_secded_pkg::check_width(LAST_W) : 0;
  localparam int CHECK_TOTAL = FULL_CHECK_W * (WORDS - 1) + LAST_CHECK_W;
  localparam int STORE_W = WIDTH + (CHECK_TOTAL > 0 ? CHECK_TOTAL : 1);

  logic [STORE_W-1:0] store_in;
  logic [STORE_W-1:0] store_out;
  logic [WORDS-1:0]   word_single;
  logic [WORDS-1:0]   word_double;
  logic               read_valid;

  assign store_in[WIDTH-1:0] = write_data;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam int DATA_W = (word == WORDS - 1) ? LAST_W : 64;
    localparam int CHECK_W = (word == WORDS - 1) ? LAST_CHECK_W : FULL_CHECK_W;
    localparam int CHECK_AT = WIDTH + FULL_CHECK_W * word;

    if (ECC) begin : g_ecc
      logic [DATA_W-1:0] corrected;
      logic              single_error;
      logic              double_error;

      cqe_secded_encode #(.DATA_W(DATA_W)) encode (
        .data  (write_data[64*word +: DATA_W]),
        .check (store_in[CHECK_AT +: CHECK_W])
      );

      cqe_secded_decode #(.DATA_W(DATA_W)) decode (
        .data         (store_out[64*word +: DATA_W]),
        .check        (store_out[CHECK_AT +: CHECK_W]),
        .corrected    (corrected),
        .single_error (single_error),
        .double_error (double_error)
      );

      assign read_data[64*word +: DATA_W] = corrected;
      assign word_single[word] = read_valid && single_error;
      assign word_double[word] = read_valid && double_error;
    end else begin : g_plain
      assign read_data[64*word +: DATA_W] = store_out[64*word +: DATA_W];
      assign word_single[word] = 1'b0;
      assign word_double[word] = 1'b0;
    end
  end

  if (CHECK_TOTAL == 0) begin : g_pad
    assign store_in[WIDTH] = 1'b0;
  end

  // storage, read returns the old word on a same-address write
  (* ram_style = "block" *)
  logic [STORE_W-1:0] storage [DEPTH];
  logic [STORE_W-1:0] store_read;

  initial begin
    for (int address = 0; address < DEPTH; address++)
      storage[address] = '0;
  end

  always_ff @(posedge write_clk) begin
    if (write_enable)
      storage[write_address] <= store_in;
  end

`ifdef CQE_MEM_COLLISION_UNDEFINED
  // Simulation only: a read that meets a write to its address on the other port returns the
  // stored word with its two lowest bits inverted, a double error under SECDED, in place of
  // the undefined word of the block RAM, so that a test can show which reads meet writes.
  always_ff @(posedge read_clk) begin
    if (read_enable)
      store_read <= storage[read_address]
                  ^ STORE_W'((write_enable && write_address == read_address) ? 3 : 0);
    if (read_enable && write_enable && write_address == read_address)
      $display("COLLISION %m address %0d at %0t", read_address, $time);
  end
`else
  always_ff @(posedge read_clk) begin
    if (read_enable)
      store_read <= storage[read_address];
  end
`endif

  // The block RAM primitive is placed only in synthesis, or where a simulation brings its
  // model (CQE_PRIMITIVE_MODELS), because not every testbench compiles the primitive models.
`ifdef CQE_FPGA
`ifdef SYNTHESIS
`define CQE_MEM_DUAL_PRIMITIVE
`elsif CQE_PRIMITIVE_MODELS
`define CQE_MEM_DUAL_PRIMITIVE
`endif
`endif

`ifdef CQE_MEM_DUAL_PRIMITIVE
  if (OUTPUT_REGISTER) begin : g_block
    // Yosys does not infer the block RAM output register, so the blocks are placed here as
    // 36-bit pseudo dual port memories, the write on port A and the read on port B. The low
    // half of a word leaves on the port A pins, so both ports need REGMODE set.
    localparam int CODE_W = WIDTH + CHECK_TOTAL;
    localparam int BLOCKS = (CODE_W + 35) / 36;

    logic [36*BLOCKS-1:0] block_in;
    logic [36*BLOCKS-1:0] block_out;
    logic [13:0]          block_write_address;
    logic [13:0]          block_read_address;

    if (DEPTH > 512) begin : g_too_deep
      $error("cqe_mem_dual: OUTPUT_REGISTER takes at most 512 words, not %0d", DEPTH);
    end

    assign block_in = (36*BLOCKS)'(store_in[CODE_W-1:0]);
    assign block_write_address = {9'(write_address), 1'b0, 4'b1111};
    assign block_read_address = {9'(read_address), 5'b0};

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block_ram
      logic [35:0] data_in;
      logic [35:0] data_out;

      assign data_in = block_in[36*block +: 36];
      assign block_out[36*block +: 36] = data_out;

      DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .GSR          ("DISABLED")
      ) memory (
        .CLKA (write_clk), .CEA (write_enable), .OCEA (1'b0), .WEA (1'b1), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0 (block_write_address[0]), .ADA1 (block_write_address[1]),
        .ADA2 (block_write_address[2]), .ADA3 (block_write_address[3]),
        .ADA4 (block_write_address[4]), .ADA5 (block_write_address[5]),
        .ADA6 (block_write_address[6]), .ADA7 (block_write_address[7]),
        .ADA8 (block_write_address[8]), .ADA9 (block_write_address[9]),
        .ADA10 (block_write_address[10]), .ADA11 (block_write_address[11]),
        .ADA12 (block_write_address[12]), .ADA13 (block_write_address[13]),
        .DIA0 (data_in[0]), .DIA1 (data_in[1]), .DIA2 (data_in[2]), .DIA3 (data_in[3]),
        .DIA4 (data_in[4]), .DIA5 (data_in[5]), .DIA6 (data_in[6]), .DIA7 (data_in[7]),
        .DIA8 (data_in[8]), .DIA9 (data_in[9]), .DIA10 (data_in[10]), .DIA11 (data_in[11]),
        .DIA12 (data_in[12]), .DIA13 (data_in[13]), .DIA14 (data_in[14]), .DIA15 (data_in[15]),
        .DIA16 (data_in[16]), .DIA17 (data_in[17]),
        .DIB0 (data_in[18]), .DIB1 (data_in[19]), .DIB2 (data_in[20]), .DIB3 (data_in[21]),
        .DIB4 (data_in[22]), .DIB5 (data_in[23]), .DIB6 (data_in[24]), .DIB7 (data_in[25]),
        .DIB8 (data_in[26]), .DIB9 (data_in[27]), .DIB10 (data_in[28]), .DIB11 (data_in[29]),
        .DIB12 (data_in[30]), .DIB13 (data_in[31]), .DIB14 (data_in[32]), .DIB15 (data_in[33]),
        .DIB16 (data_in[34]), .DIB17 (data_in[35]),
        .CLKB (read_clk), .CEB (read_enable), .OCEB (read_output_enable), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0 (block_read_address[0]), .ADB1 (block_read_address[1]),
        .ADB2 (block_read_address[2]), .ADB3 (block_read_address[3]),
        .ADB4 (block_read_address[4]), .ADB5 (block_read_address[5]),
        .ADB6 (block_read_address[6]), .ADB7 (block_read_address[7]),
        .ADB8 (block_read_address[8]), .ADB9 (block_read_address[9]),
        .ADB10 (block_read_address[10]), .ADB11 (block_read_address[11]),
        .ADB12 (block_read_address[12]), .ADB13 (block_read_address[13]),
        .DOA0 (data_out[0]), .DOA1 (data_out[1]), .DOA2 (data_out[2]), .DOA3 (data_out[3]),
        .DOA4 (data_out[4]), .DOA5 (data_out[5]), .DOA6 (data_out[6]), .DOA7 (data_out[7]),
        .DOA8 (data_out[8]), .DOA9 (data_out[9]), .DOA10 (data_out[10]), .DOA11 (data_out[11]),
        .DOA12 (data_out[12]), .DOA13 (data_out[13]), .DOA14 (data_out[14]), .DOA15 (data_out[15]),
        .DOA16 (data_out[16]), .DOA17 (data_out[17]),
        .DOB0 (data_out[18]), .DOB1 (data_out[19]), .DOB2 (data_out[20]), .DOB3 (data_out[21]),
        .DOB4 (data_out[22]), .DOB5 (data_out[23]), .DOB6 (data_out[24]), .DOB7 (data_out[25]),
        .DOB8 (data_out[26]), .DOB9 (data_out[27]), .DOB10 (data_out[28]), .DOB11 (data_out[29]),
        .DOB12 (data_out[30]), .DOB13 (data_out[31]), .DOB14 (data_out[32]), .DOB15 (data_out[33]),
        .DOB16 (data_out[34]), .DOB17 (data_out[35])
      );
    end

    assign store_out = STORE_W'(block_out);

    if (STORE_W > CODE_W) begin : g_pad_unused
      logic unused_pad;
      assign unused_pad = ^store_in[STORE_W-1:CODE_W];
    end

    logic unused_read;
    assign unused_read = ^store_read;
  end else if (OUTPUT_REGISTER) begin : g_output
`else
  if (OUTPUT_REGISTER) begin : g_output
`endif
    // the output register holds its word until read_output_enable
    always_ff @(posedge read_clk) begin
      if (read_output_enable)
        store_out <= store_read;
    end
  end else begin : g_direct
    assign store_out = store_read;
  end

`undef CQE_MEM_DUAL_PRIMITIVE

  // error counters, one cycle behind the flags to keep the decoder off the counter path
  logic single_seen;
  logic double_seen;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      single_seen <= 1'b0;
      double_seen <= 1'b0;
      single_count <= '0;
      double_count <= '0;
    end else begin
      read_valid <= OUTPUT_REGISTER ? read_output_enable : read_enable;
      single_seen <= read_single;
      double_seen <= read_double;
      if (count_clear) begin
        single_count <= '0;
        double_count <= '0;
      end else begin
        if (single_seen && single_count != 16'hffff)
          single_count <= single_count + 16'd1;
        if (double_seen && double_count != 16'hffff)
          double_count <= double_count + 16'd1;
      end
    end
  end

  assign read_single = |word_single;
  assign read_double = |word_double;

  logic unused_bits;
  assign unused_bits = ^{write_rst_n, read_valid, read_output_enable, store_out[STORE_W-1:WIDTH]};

endmodule
