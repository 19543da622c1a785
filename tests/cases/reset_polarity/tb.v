// Drives the netlist before (rp_case) and after the rewrite (rp_case_rewired) with the same
// random stimulus and reset pulses, and stops with an error at the first differing output.
`timescale 1ns/1ps
module tb;
  reg clk = 0;
  reg async_rst_n = 0;
  reg other_rst_n = 1;
  reg [3:0] d = 0;
  wire [35:0] q_before;
  wire [35:0] q_after;
  integer cycle;
  integer errors = 0;

  rp_case dut_before (.clk(clk), .async_rst_n(async_rst_n), .other_rst_n(other_rst_n), .d(d), .q(q_before));
  rp_case_rewired dut_after (.clk(clk), .async_rst_n(async_rst_n), .other_rst_n(other_rst_n), .d(d), .q(q_after));

  always #5 clk = !clk;

  initial begin
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(negedge clk);
      d = $random;
      if (cycle % 97 == 3) async_rst_n = 0;
      if (cycle % 97 == 6) async_rst_n = 1;
      other_rst_n = (cycle % 53) != 20;
      #1;
      if (q_before !== q_after) begin
        errors = errors + 1;
        if (errors < 4) $display("cycle %0d: before %h after %h", cycle, q_before, q_after);
      end
    end
    if (errors) $display("reset-polarity-check: FAIL, %0d cycles differ", errors);
    else        $display("reset-polarity-check: PASS, 2000 cycles equal");
    $finish;
  end
endmodule
