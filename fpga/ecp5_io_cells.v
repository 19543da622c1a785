// port lists of the ECP5 cells that are missing from the Yosys blackbox library, so that
// read_slang can elaborate them; synth_ecp5 maps the I/O cells to TRELLIS_IO and TRELLIS_FF

(* blackbox *) module IB(input I, output O); endmodule
(* blackbox *) module OB(input I, output O); endmodule
(* blackbox *) module OBZ(input I, input T, output O); endmodule
(* blackbox *) module BB(input I, input T, output O, inout B); endmodule

(* blackbox *) module IFS1P3BX(input PD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3DX(input CD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3IX(input CD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3JX(input PD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3BX(input PD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3DX(input CD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3IX(input CD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3JX(input PD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule

// block RAM, placed directly by the memory wrapper where its output register is used
(* blackbox *)
module DP16KD (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13,
         DIA14, DIA15, DIA16, DIA17, ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9,
         ADA10, ADA11, ADA12, ADA13, CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA, DIB0, DIB1, DIB2,
         DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16,
         DIB17, ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12,
         ADB13, CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13,
         DOA14, DOA15, DOA16, DOA17, DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9,
         DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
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
endmodule

// logic cell, placed directly by the SECDED decoder for its XOR and compare pieces
(* blackbox *) module LUT4(input A, input B, input C, input D, output Z); parameter [15:0] INIT = 16'h0000; endmodule
