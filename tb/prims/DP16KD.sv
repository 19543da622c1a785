`timescale 1ps/1ps

module DP16KD (
  input  DIA0,
  input  DIA1,
  input  DIA2,
  input  DIA3,
  input  DIA4,
  input  DIA5,
  input  DIA6,
  input  DIA7,
  input  DIA8,
  input  DIA9,
  input  DIA10,
  input  DIA11,
  input  DIA12,
  input  DIA13,
  input  DIA14,
  input  DIA15,
  input  DIA16,
  input  DIA17,
  input  ADA0,
  input  ADA1,
  input  ADA2,
  input  ADA3,
  input  ADA4,
  input  ADA5,
  input  ADA6,
  input  ADA7,
  input  ADA8,
  input  ADA9,
  input  ADA10,
  input  ADA11,
  input  ADA12,
  input  ADA13,
  input  CEA,
  input  OCEA,
  input  CLKA,
  input  WEA,
  input  CSA0,
  input  CSA1,
  input  CSA2,
  input  RSTA,
  input  DIB0,
  input  DIB1,
  input  DIB2,
  input  DIB3,
  input  DIB4,
  input  DIB5,
  input  DIB6,
  input  DIB7,
  input  DIB8,
  input  DIB9,
  input  DIB10,
  input  DIB11,
  input  DIB12,
  input  DIB13,
  input  DIB14,
  input  DIB15,
  input  DIB16,
  input  DIB17,
  input  ADB0,
  input  ADB1,
  input  ADB2,
  input  ADB3,
  input  ADB4,
  input  ADB5,
  input  ADB6,
  input  ADB7,
  input  ADB8,
  input  ADB9,
  input  ADB10,
  input  ADB11,
  input  ADB12,
  input  ADB13,
  input  CEB,
  input  OCEB,
  input  CLKB,
  input  WEB,
  input  CSB0,
  input  CSB1,
  input  CSB2,
  input  RSTB,
  output DOA0,
  output DOA1,
  output DOA2,
  output DOA3,
  output DOA4,
  output DOA5,
  output DOA6,
  output DOA7,
  output DOA8,
  output DOA9,
  output DOA10,
  output DOA11,
  output DOA12,
  output DOA13,
  output DOA14,
  output DOA15,
  output DOA16,
  output DOA17,
  output DOB0,
  output DOB1,
  output DOB2,
  output DOB3,
  output DOB4,
  output DOB5,
  output DOB6,
  output DOB7,
  output DOB8,
  output DOB9,
  output DOB10,
  output DOB11,
  output DOB12,
  output DOB13,
  output DOB14,
  output DOB15,
  output DOB16,
  output DOB17
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // 1024 rows of 18 bits. Words of 9 bits and wider use bits 8 and 17 of a row, and
  // narrower words use only the 16 data bits.
  reg [17:0] rows [1024];
  reg [17:0] latch_a = '0;
  reg [17:0] latch_b = '0;
  reg [35:0] latch_wide = '0;
  reg [17:0] out_a;
  reg [17:0] out_b;

  localparam bit WIDE = DATA_WIDTH_A == 36;

  // mode names compared at one width, which Icarus needs
  localparam [127:0] REGMODE_A_NAME = 128'(REGMODE_A);
  localparam [127:0] REGMODE_B_NAME = 128'(REGMODE_B);
  localparam [127:0] RESETMODE_NAME = 128'(RESETMODE);
  localparam [127:0] WRITEMODE_A_NAME = 128'(WRITEMODE_A);
  localparam [127:0] WRITEMODE_B_NAME = 128'(WRITEMODE_B);
  localparam [39:0] CSDECODE_A_NAME = 40'(CSDECODE_A);
  localparam [39:0] CSDECODE_B_NAME = 40'(CSDECODE_B);
  localparam bit OUTREG_A = REGMODE_A_NAME == 128'("OUTREG");
  localparam bit OUTREG_B = REGMODE_B_NAME == 128'("OUTREG");
  localparam bit ASYNC_RESET = RESETMODE_NAME == 128'("ASYNC");
  localparam bit THROUGH_A = WRITEMODE_A_NAME == 128'("WRITETHROUGH");
  localparam bit THROUGH_B = WRITEMODE_B_NAME == 128'("WRITETHROUGH");
  localparam bit OLD_FIRST_A = WRITEMODE_A_NAME == 128'("READBEFOREWRITE");
  localparam bit OLD_FIRST_B = WRITEMODE_B_NAME == 128'("READBEFOREWRITE");

  // CSDECODE is "0b" and three digits, and bit 0 of each digit character is its value
  localparam [2:0] SELECT_A = {CSDECODE_A_NAME[16], CSDECODE_A_NAME[8], CSDECODE_A_NAME[0]};
  localparam [2:0] SELECT_B = {CSDECODE_B_NAME[16], CSDECODE_B_NAME[8], CSDECODE_B_NAME[0]};

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0] select_a = {CSA2, CSA1, CSA0};
  wire [2:0] select_b = {CSB2, CSB1, CSB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  initial begin
    if (!width_modelled(DATA_WIDTH_A) || !width_modelled(DATA_WIDTH_B) || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (THROUGH_A && DATA_WIDTH_A == 36)
      $fatal(1, "DP16KD %m: write-through is not modelled for 36-bit words");
    for (int row = 0; row < 1024; row++) rows[row] = initial_row(row);
  end

  function automatic bit width_modelled(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  function automatic logic [17:0] initial_row(input int row);
    logic [319:0] line;
    case (row / 16)
      0: line = INITVAL_00;
      1: line = INITVAL_01;
      2: line = INITVAL_02;
      3: line = INITVAL_03;
      4: line = INITVAL_04;
      5: line = INITVAL_05;
      6: line = INITVAL_06;
      7: line = INITVAL_07;
      8: line = INITVAL_08;
      9: line = INITVAL_09;
      10: line = INITVAL_0A;
      11: line = INITVAL_0B;
      12: line = INITVAL_0C;
      13: line = INITVAL_0D;
      14: line = INITVAL_0E;
      15: line = INITVAL_0F;
      16: line = INITVAL_10;
      17: line = INITVAL_11;
      18: line = INITVAL_12;
      19: line = INITVAL_13;
      20: line = INITVAL_14;
      21: line = INITVAL_15;
      22: line = INITVAL_16;
      23: line = INITVAL_17;
      24: line = INITVAL_18;
      25: line = INITVAL_19;
      26: line = INITVAL_1A;
      27: line = INITVAL_1B;
      28: line = INITVAL_1C;
      29: line = INITVAL_1D;
      30: line = INITVAL_1E;
      31: line = INITVAL_1F;
      32: line = INITVAL_20;
      33: line = INITVAL_21;
      34: line = INITVAL_22;
      35: line = INITVAL_23;
      36: line = INITVAL_24;
      37: line = INITVAL_25;
      38: line = INITVAL_26;
      39: line = INITVAL_27;
      40: line = INITVAL_28;
      41: line = INITVAL_29;
      42: line = INITVAL_2A;
      43: line = INITVAL_2B;
      44: line = INITVAL_2C;
      45: line = INITVAL_2D;
      46: line = INITVAL_2E;
      47: line = INITVAL_2F;
      48: line = INITVAL_30;
      49: line = INITVAL_31;
      50: line = INITVAL_32;
      51: line = INITVAL_33;
      52: line = INITVAL_34;
      53: line = INITVAL_35;
      54: line = INITVAL_36;
      55: line = INITVAL_37;
      56: line = INITVAL_38;
      57: line = INITVAL_39;
      58: line = INITVAL_3A;
      59: line = INITVAL_3B;
      60: line = INITVAL_3C;
      61: line = INITVAL_3D;
      62: line = INITVAL_3E;
      63: line = INITVAL_3F;
      default: line = '0;
    endcase
    return line[20 * (row % 16) +: 18];
  endfunction

  function automatic int data_bit(input int index);
    return index < 8 ? index : index + 1;
  endfunction

  // row, first bit and bit count of a word of the given width
  function automatic int row_of(input logic [13:0] address);
    return int'(address[13:4]);
  endfunction

  function automatic int first_of(input int width, input logic [13:0] address);
    case (width)
      18: return 0;
      9: return address[3] ? 9 : 0;
      4: return 4 * int'(address[3:2]);
      2: return 2 * int'(address[3:1]);
      default: return int'(address[3:0]);
    endcase
  endfunction

  function automatic int count_of(input int width);
    return width > 18 ? 18 : width;
  endfunction

  function automatic logic [17:0] read_narrow(input int width, input logic [13:0] address);
    int row;
    int first;
    int count;
    logic [17:0] word;
    word = '0;
    row = row_of(address);
    first = first_of(width, address);
    count = count_of(width);
    for (int i = 0; i < count; i++)
      word[i] = width >= 9 ? rows[row][first + i] : rows[row][data_bit(first + i)];
    return word;
  endfunction

  // bits 1:0 of the address enable the two 9-bit halves of an 18-bit write
  function automatic logic [17:0] merge_narrow(input int width, input logic [13:0] address, input logic [17:0] data);
    int row;
    int first;
    int count;
    logic [17:0] value;
    row = row_of(address);
    first = first_of(width, address);
    count = count_of(width);
    value = rows[row];
    for (int i = 0; i < count; i++) begin
      if (width == 18 && !address[i / 9]) continue;
      if (width >= 9) value[first + i] = data[i];
      else value[data_bit(first + i)] = data[i];
    end
    return value;
  endfunction

  // 36-bit words take two rows, and bits 3:0 of the write address enable the four bytes
  function automatic logic [35:0] read_wide(input logic [13:0] address);
    return {rows[2 * int'(address[13:5]) + 1], rows[2 * int'(address[13:5])]};
  endfunction

  function automatic logic [35:0] merge_wide(input logic [13:0] address, input logic [35:0] data);
    logic [35:0] value;
    value = read_wide(address);
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (address[byte_index]) value[9 * byte_index +: 9] = data[9 * byte_index +: 9];
    return value;
  endfunction

  wire enable_a = CEA === 1'b1 && select_a == SELECT_A;
  wire enable_b = CEB === 1'b1 && select_b == SELECT_B;
  wire reset_a = RSTA === 1'b1;
  wire reset_b = RSTB === 1'b1;
  wire async_reset_a = ASYNC_RESET && reset_a;
  wire async_reset_b = ASYNC_RESET && reset_b;

  // Both ports share one process so that the rows have a single writer. Reads take the
  // rows before this edge's writes, which land through nonblocking assignments, so a read
  // of the word being written returns the old word.
  reg last_a = 1'b0;
  reg last_b = 1'b0;
  reg [17:0] register_a = '0;
  reg [17:0] register_b = '0;
  reg [35:0] register_wide = '0;

  always @(CLKA or CLKB or async_reset_a or async_reset_b) begin
    logic rise_a;
    logic rise_b;
    logic [35:0] value;

    rise_a = CLKA === 1'b1 && last_a === 1'b0;
    rise_b = CLKB === 1'b1 && last_b === 1'b0;
    last_a = CLKA;
    last_b = CLKB;

    if (async_reset_a || (rise_a && reset_a)) begin
      latch_a <= '0;
      register_a <= '0;
    end else if (rise_a) begin
      if (OCEA === 1'b1) register_a <= latch_a;
      if (enable_a && WIDE) begin
        if (WEA === 1'b1) begin
          value = merge_wide(address_a, {data_in_b, data_in_a});
          rows[2 * int'(address_a[13:5])] <= value[17:0];
          rows[2 * int'(address_a[13:5]) + 1] <= value[35:18];
        end
      end else if (enable_a && WEA === 1'b1) begin
        rows[row_of(address_a)] <= merge_narrow(DATA_WIDTH_A, address_a, data_in_a);
        if (THROUGH_A) latch_a <= data_in_a;
        else if (OLD_FIRST_A) latch_a <= read_narrow(DATA_WIDTH_A, address_a);
      end else if (enable_a) begin
        latch_a <= read_narrow(DATA_WIDTH_A, address_a);
      end
    end

    if (async_reset_b || (rise_b && reset_b)) begin
      latch_b <= '0;
      latch_wide <= '0;
      register_b <= '0;
      register_wide <= '0;
    end else if (rise_b) begin
      if (OCEB === 1'b1) begin
        register_b <= latch_b;
        register_wide <= latch_wide;
      end
      if (enable_b && WIDE) begin
`ifdef CQE_MEM_COLLISION_UNDEFINED
        // a read that meets a port A write to its address on the same edge returns the word
        // with its two lowest bits inverted, in place of the undefined word of the device
        if (WEB !== 1'b1)
          latch_wide <= read_wide(address_b)
                      ^ ((rise_a && enable_a && WEA === 1'b1 && address_a[13:5] == address_b[13:5])
                         ? 36'h3 : 36'h0);
        if (WEB !== 1'b1 && rise_a && enable_a && WEA === 1'b1 && address_a[13:5] == address_b[13:5])
          $display("COLLISION %m address %0d at %0t", address_b[13:5], $time);
`else
        if (WEB !== 1'b1) latch_wide <= read_wide(address_b);
`endif
      end else if (enable_b && WEB === 1'b1) begin
        rows[row_of(address_b)] <= merge_narrow(DATA_WIDTH_B, address_b, data_in_b);
        if (THROUGH_B) latch_b <= data_in_b;
        else if (OLD_FIRST_B) latch_b <= read_narrow(DATA_WIDTH_B, address_b);
      end else if (enable_b) begin
        latch_b <= read_narrow(DATA_WIDTH_B, address_b);
      end
    end
  end

  always_comb begin
    if (WIDE) begin
      {out_b, out_a} = OUTREG_B ? register_wide : latch_wide;
    end else begin
      out_a = OUTREG_A ? register_a : latch_a;
      out_b = OUTREG_B ? register_b : latch_b;
    end
  end

endmodule
