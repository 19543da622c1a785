# Bridge clock phase from PLL 2

In release 1.0, clk_bridge was CLKOP of PLL 2, whose feedback nextpnr takes from the CLKOP net
ahead of its global buffer and routes to CLKFB through the fabric. The PLL therefore aligned the
PLL output, not the pin registers, with usb_clk, and the registers saw clk_bridge one clock network
(2.5 to 3.5 ns, assumed) after usb_clk reached its pin. FPGA input hold on the USB data and flags
failed by 1.0 to 2.3 ns.

## Fix

clk_bridge is now CLKOS of PLL 2, with CLKOS_CPHASE = 5 + BRIDGE_PHASE_STEPS = 9, four VCO periods
of 1.667 ns after CLKOP, so each of its edges comes 3.333 ns ahead of the next CLKOP edge. CLKOP
(bridge_feedback) drives CLKFB only and is not promoted to a global network. Feedback through the
global network is not available: nextpnr-ecp5 keeps a CLKFB load on the net ahead of the DCCA that
it inserts for a global clock, and the Trellis database gives FEEDBK_PATH CLKOP, CLKOS, CLKOS2,
CLKOS3 and USERCLOCK the same (empty) bits, the routed CLKFB input selecting the source. The
arithmetic is in the *olenek-cqe specification*, section Timing budgets, USB FIFO bridge.

`make io-timing` now writes an SDF from the routed netlist (nextpnr loads it with `--no-pack
--no-place --no-route` and changes nothing; on the I/O case the 174 interconnect lines are
identical to those of the routing run) and prints the PLL reference and feedback routes and the
offset of each PLL output at its registers, less the clock network. `make io-timing-check` sees a
copy of the I/O case's SDF without the PLL 2 feedback line fail with
`PLL pll_bridge has no feedback route in the SDF`.

## Place and route of commit 92b9fda

`make pnr SEED=1` on commit 92b9fda (the release 1.0 RTL with only PLL 2 changed), static placer,
router1, `fpga/floorplan.py`, no allow-fail option. Synthesis took about 6 minutes, placement
313 s of simulated annealing and routing 1,284 s, 37 minutes in all on a machine shared with
other builds. Packing gives 68,499 of 83,640 logic cells, 40,772 flip-flops and 187 EBR, as in
run M, and six of the 56 DCCA cells.

```
Info:     Derived frequency constraint of 100.0 MHz for net bridge_feedback
Info:     promoting clock net clk_bridge to global network
Info: Router1 time 1284.26s
Info: Max frequency for clock       '$glbnet$clk_bridge': 114.96 MHz (PASS at 100.00 MHz)
hold violations reported by nextpnr: 0
clk_bridge                       shortest same-clock arrival  0.74 ns
timing_summary: 5 clocks met, 9 crossings within bounds, no hold violation
```

| Clock | Target | Run M, seed 1 | Commit 92b9fda, seed 1 |
|---|---|---|---|
| clk_engine | 50 MHz | 53.61 MHz | 56.05 MHz |
| clk_mem | 125 MHz | 141.30 MHz | 159.13 MHz |
| link.side_clk[0] | 125 MHz | 172.92 MHz | 168.35 MHz |
| link.side_clk[1] | 125 MHz | 148.24 MHz | 157.16 MHz |
| clk_bridge | 100 MHz | 110.11 MHz | 114.96 MHz |

The bridge crossings are 1.63 ns to clk_engine and 1.61 ns to clk_mem against 10 and 8 ns, and
2.10 ns from clk_engine. The shortest same-clock arrival is 0.47 ns (clk_engine), as in run M.

From `make io-timing` on the routed seed:

```
USB FIFO       clock                  1  in       clock input  pll_bridge.CLKI    pad to buffer            0.956   1.055
USB FIFO       data                  16  out      output FF    clk_bridge         clock to pad             3.012   3.542  7 pips
USB FIFO       data                  16  tristate fabric       clk_bridge         clock to pad             3.726   5.780
USB FIFO       data                  16  in       input FF     clk_bridge         pad to register          0.956   1.055  7 pips
USB FIFO       data                  16  in       input FF     clk_bridge         register setup, hold     0.378   0.285
pll_bridge CLKOS  clk_bridge    100.00 MHz  phase +4.000 VCO periods = +6.667 ns after CLKOP
PLL feedback route into pll_bridge: 0.674 to 0.793 ns
PLL reference route into pll_bridge: 0.250 to 0.250 ns
pll_bridge CLKOS  clk_bridge   at its registers -2.920 to -2.702 ns after usb_clk at the pin, plus the clock network
```

The cell figures, the reference route and the feedback route are those of the I/O case, so the
budget's arithmetic holds for this seed as it stands. With the clock network of 2.5 to 3.5 ns and
the PLL's ±0.3 ns, clk_bridge reaches the pin registers L = −0.720 to 1.098 ns after usb_clk. The
same assumptions applied to release 1.0 give L = 2.613 to 4.431 ns.

| Check | Release 1.0 | Commit 92b9fda |
|---|---|---|
| FPGA input setup | 3.980 ns | 0.647 ns |
| FPGA input hold | −2.560 ns | 0.773 ns |
| FIFO device input setup | 0.827 ns | 4.160 ns |
| FIFO device input hold | 5.825 ns | 2.492 ns |

## Simulation

The bridge host model drives its outputs `usb_output_delay_ps` after usb_clk, and a clock cell
delays usb_clk into PLL 2 so that clk_bridge reaches the design `usb_clock_offset_ps` (190 ps)
after it. The top level checks every clk_bridge edge against that offset. All 18 host scenarios
pass with the outputs at 1.0 ns (`_fifo_early`) and at 7.0 ns (`_fifo_late`), on commit 36933d6.
The unit testbench of the host model passes at 2.0, 1.0 and 7.0 ns. On commit 245fb3f, `make sim`
passes all 57 CI scenarios and the selftest (979 s of scenario time at two at a time, of which the
four new `_fifo_` scenarios take 119 s), `make lint` is clean and `make sim-four-state` reports
2,000 samples with no unknown control output.

Settings outside the budget's window fail, each seen once on host_protocol (commit 36933d6):

| Outputs after usb_clk | clk_bridge after usb_clk | Result |
|---|---|---|
| 1.0 ns | 3.5 ns, release 1.0 | fails, `no response within 20000 ns` |
| 0.1 ns, below the FIFO's 1.0 ns | 0.19 ns | fails, `no response within 20000 ns` |

The testbench has no pad or board delay, so its own window is narrower than the budget's: a word
moves in its own cycle only when the offset, taken modulo 10 ns, is below the output delay. Offsets
of −0.8 and −2.9 ns at 7.0 ns and of 1.1 ns at 1.0 ns fail the same way, although the first and
the last lie inside the budget's window, and offsets of 0 and 0.9 ns at 1.0 ns pass. The
negative end of the budget's range of L cannot be simulated this way.

`make unit`'s bridge host run fails as it must with clk_bridge 3.5 ns after usb_clk and the outputs
at 1.0 ns (`response op f to a command of op 1`). A first version of the clock cell delayed
usb_clk with an intra-assignment delay, which Verilator 5.046 evaluates when the delay ends, so
delays above half a period inverted the clock. The top level's offset check caught it
(`clk_bridge 8501 ps after usb_clk, the testbench sets 3500 ps`), and each edge now runs in a
process of its own.

## Not run

Seeds 2 to 4, the bitstream, the netlist smoke test, coverage and the rest of `make full` were not
run on this commit, and `make test` was not run as one target (its parts lint, sim, pin-plan-check
and io-timing-check were). The margins rest on the assumed clock network and PLL phase error, which no tool
used here models, and no board was measured.
