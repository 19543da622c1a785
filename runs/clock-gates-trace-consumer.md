# Clock gates in the trace capture and the consumer

Two clock gates of the wrapper library were put in: `capture_gate` in the trace capture, in front of the T0 tap fields, the T0 time stamp and the T1 entry register (784 flops), and `beat_gate` in the host-side consumer, in front of the 128-bit read beat register. The runs below compare the RTL of commit 575e337 with its parent 6f079f3 (main), each from its own tree and build folder. The tools were Yosys 0.69, nextpnr-0.11.1 and Verilator 5.046.

```
make synth pack
make -j3 build/ooc/trace/timing_seed1.txt build/ooc/trace/timing_seed2.txt build/ooc/trace/timing_seed3.txt
```

## Whole design

With `CQE_FPGA` each gate is a flop enable, so no clock may be added. The global clock list of the pack log is the same on both commits:

```
Info:     promoting clock net clk_engine to global network
Info:     promoting clock net clk_mem to global network
Info:     promoting clock net link.side_clk[0] to global network
Info:     promoting clock net link.side_clk[1] to global network
Info:     promoting clock net clk_bridge to global network
Info:     promoting clock net clk_sdram to global network
```

| Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | DCCA |
|---|---|---|---|---|---|---|
| 6f079f3 | 55,882 | 3,032 | 36,874 | 409 | 187 | 6 |
| 575e337 | 55,948 | 3,032 | 36,874 | 409 | 187 | 6 |

The gates add 66 LUT4s, which were not traced to their cells. The figures are from the Yosys `stat` of the flattened netlist and the pack log.

## Trace unit out of context

| Commit | Seed | clk_engine (67 MHz) | clk_bridge (133 MHz) | LUT4 | FF | Logic cells |
|---|---|---|---|---|---|---|
| 6f079f3 | 1 | 74.84 MHz | 166.83 MHz | 1,643 | 1,712 | 1,977 |
| 6f079f3 | 2 | 76.93 MHz | 166.83 MHz | 1,643 | 1,712 | 1,977 |
| 6f079f3 | 3 | 73.44 MHz | 163.48 MHz | 1,643 | 1,712 | 1,977 |
| 575e337 | 1 | 76.56 MHz | 151.79 MHz | 1,655 | 1,712 | 1,989 |
| 575e337 | 2 | 73.25 MHz | 148.24 MHz | 1,655 | 1,712 | 1,989 |
| 575e337 | 3 | 81.46 MHz | 152.14 MHz | 1,655 | 1,712 | 1,989 |

Every run meets both clocks, with no hold violation and both crossings within their bounds. The bridge clock lost about 15 MHz on every seed, although no gated register is on that clock. Its worst path on 6f079f3 is the block RAM output into the reader's bank register. On 575e337 it runs from the pointer synchronizer through nine LUT levels of the reader's pointer compare into the request count:

```
Info:   clk-to-q  0.46  0.46 Source pointer_receive.sync.stage_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.59 Source request_count_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q_DI_CCU2C_S1_5_A0_TRELLIS_FF_Q.DI
Info: 2.33 ns logic, 4.26 ns routing
```

This is a different mapping of the same flattened reader logic, not a path through the gates. The cause was not traced further.

## Consumer out of context

The beat register already loaded only on `read_data_valid`, so with `CQE_FPGA` the gate leaves its flop enable as it was. The runs used the same make targets with `consumer` in place of `trace`.

| Commit | Seed | clk (67 MHz) | LUT4 | FF | Logic cells |
|---|---|---|---|---|---|
| 6f079f3 | 1 | 72.18 MHz | 4,226 | 2,269 | 5,872 |
| 6f079f3 | 2 | 73.39 MHz | 4,226 | 2,269 | 5,872 |
| 6f079f3 | 3 | 69.12 MHz | 4,226 | 2,269 | 5,872 |
| 575e337 | 1 | 67.61 MHz | 4,245 | 2,269 | 5,891 |
| 575e337 | 2 | 71.60 MHz | 4,245 | 2,269 | 5,891 |
| 575e337 | 3 | 72.76 MHz | 4,245 | 2,269 | 5,891 |

Every run meets the clock with no hold violation. The worst path on seed 1 of both commits is the known one from the totals memory through the SECDED decoder into `totals_held` (7.13 ns logic and 7.66 ns routing on 575e337, against 6.92 ns and 6.94 ns on 6f079f3), so the loss on that seed is in placement and routing. The 19 added LUT4s were not traced to their cells.

## Simulation and what was not run

On the RTL of 575e337, `make sim SIM_PARALLEL=3` passed its 39 scenarios, and `make sim-four-state` reported 2,000 samples with no unknown control output, although the gated registers have no reset. The full place and route, the gate-level smoke test and the coverage run were not run. The latch gate of the ASIC form is simulated only in the trace and consumer unit testbenches. It was not checked by any timing or equivalence tool.
