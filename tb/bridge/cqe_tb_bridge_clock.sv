`timescale 1ps/1ps

module cqe_tb_bridge_clock #(
  // clk_bridge after the PLL 2 reference edge, as set by BRIDGE_PHASE_STEPS
  parameter int PLL_PHASE_PS = 6667,
  parameter int CLOCK_PERIOD = 10000
) (
  input  wire  usb_clk,
  output logic pll_clk
);

  // clk_bridge at the pin registers after usb_clk at its pin
  int offset_ps = 190;
  int insertion_ps;

  // The PLL model and the RTL have no pad, routing or clock network delay, so the reference
  // is delayed here by all of them at once. The PLL then puts clk_bridge offset_ps after the
  // edge of usb_clk that the FIFO chip sees.
  initial begin
    pll_clk = 1'b0;
    void'($value$plusargs("usb_clock_offset_ps=%d", offset_ps));
    insertion_ps = ((offset_ps - PLL_PHASE_PS) % CLOCK_PERIOD + CLOCK_PERIOD) % CLOCK_PERIOD;
    $display("INFO bridge clock offset %0d ps, PLL reference %0d ps after usb_clk", offset_ps, insertion_ps);
  end

  // Each edge runs in a process of its own, because a delayed assignment from one process
  // would miss the edges that arrive while it waits.
  always @(posedge usb_clk) begin
    fork
      #(insertion_ps) pll_clk = 1'b1;
      #(insertion_ps + CLOCK_PERIOD / 2) pll_clk = 1'b0;
    join_none
  end

endmodule
