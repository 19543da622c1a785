// Techmap rules for timing out of context, where pad cells cannot be packed: an ODDRX1F becomes
// a flop for each of its two data inputs, joined into the output by an XOR, and a BB passes the
// pad to its input side only. The output and tristate registers of a BB are kept by their own
// keep attribute. A select of the output data into O would make a clk_mem to clk_capture path
// that on the device runs through the pad, which nextpnr does not time. Not for the device
// build, where the cells stay in their I/O cells.
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
  parameter GSR = "ENABLED";
  reg rise;
  reg fall;
  always @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0; else rise <= D0;
  always @(posedge SCLK or posedge RST)
    if (RST) fall <= 1'b0; else fall <= D1;
  assign Q = rise ^ fall;
endmodule

module BB (input I, input T, output O, inout B);
  assign O = B;
endmodule
