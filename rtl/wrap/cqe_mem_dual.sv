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
    // Yosys does not infer the block RAM output register, so the blocks are placed here,
    // written on port A and read on port B. Up to 512 words they are 36-bit pseudo dual port
    // memories whose low half leaves on the port A pins, so both ports need REGMODE set.
    // Deeper memories use 18-bit or 9-bit blocks that read on port B alone.
    localparam int CODE_W = WIDTH + CHECK_TOTAL;
    localparam int BLOCK_W = DEPTH <= 512 ? 36 : DEPTH <= 1024 ? 18 : 9;
    localparam int BLOCKS = (CODE_W + BLOCK_W - 1) / BLOCK_W;
    localparam int ADDRESS_AT = BLOCK_W == 36 ? 5 : BLOCK_W == 18 ? 4 : 3;
    localparam logic [3:0] BYTE_ENABLES = BLOCK_W == 36 ? 4'b1111 : BLOCK_W == 18 ? 4'b0011 : 4'b0000;

    logic [BLOCK_W*BLOCKS-1:0] block_in;
    logic [BLOCK_W*BLOCKS-1:0] block_out;
    logic [13:0]               block_write_address;
    logic [13:0]               block_read_address;

    if (DEPTH > 2048) begin : g_too_deep
      $error("cqe_mem_dual: OUTPUT_REGISTER takes at most 2048 words, not %0d", DEPTH);
    end

    assign block_in = (BLOCK_W*BLOCKS)'(store_in[CODE_W-1:0]);
    assign block_write_address = (14'(write_address) << ADDRESS_AT) | 14'(BYTE_ENABLES);
    assign block_read_address = 14'(read_address) << ADDRESS_AT;

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block_ram
      logic [17:0] in_a;
      logic [17:0] in_b;
      logic [17:0] out_a;
      logic [17:0] out_b;

      if (BLOCK_W == 36) begin : g_wide
        assign {in_b, in_a} = block_in[36*block +: 36];
        assign block_out[36*block +: 36] = {out_b, out_a};
      end else begin : g_narrow
        logic unused_out;

        assign in_a = 18'(block_in[BLOCK_W*block +: BLOCK_W]);
        assign in_b = '0;
        assign block_out[BLOCK_W*block +: BLOCK_W] = out_b[BLOCK_W-1:0];
        assign unused_out = ^{out_a, out_b};
      end

      DP16KD #(
        .DATA_WIDTH_A (BLOCK_W),
        .DATA_WIDTH_B (BLOCK_W),
        .REGMODE_A    (BLOCK_W == 36 ? "OUTREG" : "NOREG"),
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
        .DIA0 (in_a[0]), .DIA1 (in_a[1]), .DIA2 (in_a[2]), .DIA3 (in_a[3]),
        .DIA4 (in_a[4]), .DIA5 (in_a[5]), .DIA6 (in_a[6]), .DIA7 (in_a[7]),
        .DIA8 (in_a[8]), .DIA9 (in_a[9]), .DIA10 (in_a[10]), .DIA11 (in_a[11]),
        .DIA12 (in_a[12]), .DIA13 (in_a[13]), .DIA14 (in_a[14]), .DIA15 (in_a[15]),
        .DIA16 (in_a[16]), .DIA17 (in_a[17]),
        .DIB0 (in_b[0]), .DIB1 (in_b[1]), .DIB2 (in_b[2]), .DIB3 (in_b[3]),
        .DIB4 (in_b[4]), .DIB5 (in_b[5]), .DIB6 (in_b[6]), .DIB7 (in_b[7]),
        .DIB8 (in_b[8]), .DIB9 (in_b[9]), .DIB10 (in_b[10]), .DIB11 (in_b[11]),
        .DIB12 (in_b[12]), .DIB13 (in_b[13]), .DIB14 (in_b[14]), .DIB15 (in_b[15]),
        .DIB16 (in_b[16]), .DIB17 (in_b[17]),
        .CLKB (read_clk), .CEB (read_enable), .OCEB (read_output_enable), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0 (block_read_address[0]), .ADB1 (block_read_address[1]),
        .ADB2 (block_read_address[2]), .ADB3 (block_read_address[3]),
        .ADB4 (block_read_address[4]), .ADB5 (block_read_address[5]),
        .ADB6 (block_read_address[6]), .ADB7 (block_read_address[7]),
        .ADB8 (block_read_address[8]), .ADB9 (block_read_address[9]),
        .ADB10 (block_read_address[10]), .ADB11 (block_read_address[11]),
        .ADB12 (block_read_address[12]), .ADB13 (block_read_address[13]),
        .DOA0 (out_a[0]), .DOA1 (out_a[1]), .DOA2 (out_a[2]), .DOA3 (out_a[3]),
        .DOA4 (out_a[4]), .DOA5 (out_a[5]), .DOA6 (out_a[6]), .DOA7 (out_a[7]),
        .DOA8 (out_a[8]), .DOA9 (out_a[9]), .DOA10 (out_a[10]), .DOA11 (out_a[11]),
        .DOA12 (out_a[12]), .DOA13 (out_a[13]), .DOA14 (out_a[14]), .DOA15 (out_a[15]),
        .DOA16 (out_a[16]), .DOA17 (out_a[17]),
        .DOB0 (out_b[0]), .DOB1 (out_b[1]), .DOB2 (out_b[2]), .DOB3 (out_b[3]),
        .DOB4 (out_b[4]), .DOB5 (out_b[5]), .DOB6 (out_b[6]), .DOB7 (out_b[7]),
        .DOB8 (out_b[8]), .DOB9 (out_b[9]), .DOB10 (out_b[10]), .DOB11 (out_b[11]),
        .DOB12 (out_b[12]), .DOB13 (out_b[13]), .DOB14 (out_b[14]), .DOB15 (out_b[15]),
        .DOB16 (out_b[16]), .DOB17 (out_b[17])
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
