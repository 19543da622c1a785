# Tenth full-size place and route, second release

Run P is `make -k -j7 full` on a clean clone of commit 5637640, the RTL of the second release: the
flow-hash layout documented and tested, configures sound in mid-traffic (per-CQ generations, EQ
epochs, discard counts), defined SECDED outcomes, the SDRAM read capture on clk_capture in the
fabric, clk_bridge from PLL 2 CLKOS, and the proof of the reset rewrite. It started at 06:26 UTC
on a machine that also ran `make test` for the first 26 minutes, and ended at 07:57 UTC after
5,391 s with errors in three parts: `pnr-seeds` (seed 3 stopped), `unit` (two testbenches did
not build) and `ooc` (three of 33 runs missed), each described below. The flow is the committed
one: static placer, router1, `fpga/floorplan.py`, `--detailed-timing-report`, no allow-fail or
allow-unconstrained option.

## Place and route

Packing gives 69,345 of 83,640 logic cells (83%), 42,515 flip-flops and 187 of 208 EBRs, against
68,499 (81%), 40,772 and 187 in run M of release 1.0. Synthesis gives 60,165 LUT4 (run M 57,689).
Placement took 401 to 617 s of simulated annealing per seed, and router1 took 2,206, 2,720 and
1,918 s on seeds 1, 2 and 4.

| Seed | clk_engine 50 MHz | clk_mem 125 MHz | side_clk[0] 125 MHz | side_clk[1] 125 MHz | clk_bridge 100 MHz |
|---|---|---|---|---|---|
| 1 (committed) | 56.58 met | 132.52 met | 154.13 met | 162.23 met | 125.16 met |
| 2 | 56.76 met | 142.49 met | 158.73 met | 146.07 met | 121.24 met |
| 3 | stopped while routing | | | | |
| 4 | 56.10 met | 137.65 met | 160.77 met | 149.54 met | 107.87 met |

Seed 3 placed (placement estimates 44.05 MHz on clk_engine and 94.94 MHz on clk_mem, as for the
other seeds) and then slowed in router1: 33,429 arcs were left at 1,682 s, and the next thousand
iterations took 674 s with 33,713 arcs left. It was stopped at 07:46 UTC, after about 40 minutes
of routing, so it has no timing figure. This is the slowdown of run L (runs/reset-nets.md) on one
seed of four, at 83% of the logic cells.

From the committed seed's log and timing summary:

```
Info: Router1 time 2206.35s
Info: Max frequency for clock          '$glbnet$clk_mem': 132.52 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock       '$glbnet$clk_engine': 56.58 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock       '$glbnet$clk_bridge': 125.16 MHz (PASS at 100.00 MHz)
clk_capture          clk_mem                  64   1.33 ns   4.25 ns   0.89 ns  -1.48 ns  within
timing_summary: 5 clocks met, 9 crossings and 1 related transfers within bounds, no hold violation
```

The worst clk_mem paths are 7.55 ns on seed 1 and 7.02 ns on seed 2
(`link.receiver.group.check_code_error` to the enable of a link status flop) and 7.27 ns on
seed 4 (the right side's soft reset to the PHY's `ddr_reset`), as in run M. The worst engine
path is 17.62 to 17.83 ns, from a slice's event FIFO output register through the register
block's response or dispatch (run M: 18.65 ns through the configure logic).

## Hold, crossings and the capture transfer

nextpnr reported no hold violation on any routed seed. The shortest same-clock arrival is 0.47 ns
(clk_engine and clk_mem) and at least 0.67 ns elsewhere.

| Launch | Capture | Bound | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| clk_bridge | clk_engine | 10.00 | 1.51 | 1.88 | 1.56 |
| clk_bridge | clk_mem | 8.00 | 1.39 | 1.43 | 1.59 |
| clk_engine | clk_bridge | 10.00 | 2.24 | 1.86 | 2.06 |
| clk_engine | clk_mem | 8.00 | 5.00 | 6.17 | 5.12 |
| clk_mem | clk_engine | 8.00 | 5.49 | 4.92 | 5.30 |
| clk_mem | link.side_clk[0] | 8.00 | 7.27 | 5.47 | 5.73 |
| clk_mem | link.side_clk[1] | 8.00 | 5.92 | 5.41 | 5.65 |
| link.side_clk[0] | clk_mem | 8.00 | 5.21 | 6.09 | 6.00 |
| link.side_clk[1] | clk_mem | 8.00 | 5.55 | 6.62 | 5.83 |
| clk_capture | clk_mem, longest of 64, at most | 4.25 | 1.33 | 1.34 | 1.33 |
| clk_capture | clk_mem, shortest of 64, at least | −1.48 | 0.89 | 0.89 | 0.89 |

## Interfaces at the committed seed

`make io-timing` on seed 1, with the assumed figures of the specification's budgets:

```
SDRAM a command and write             56 pins  setup margin +1.272 ns (sdram_a_addr[0])  hold margin +0.964 ns (sdram_a_addr[0])
SDRAM a read on clk_capture           32 pins  setup margin +0.740 ns (sdram_a_dq[24])  hold margin +0.804 ns (sdram_a_dq[0])
SDRAM b command and write             56 pins  setup margin +1.272 ns (sdram_b_addr[0])  hold margin +0.964 ns (sdram_b_addr[0])
SDRAM b read on clk_capture           32 pins  setup margin +0.323 ns (sdram_b_dq[17])  hold margin +0.402 ns (sdram_b_dq[4])
pll_bridge CLKOS  clk_bridge   at its registers -2.920 to -2.702 ns after usb_clk at the pin, plus the clock network
```

The routed pad-to-register delay of the 64 capture paths runs from 1.406 to 2.779 ns, and the
capture to clk_mem transfer from 0.89 to 1.33 ns. The bridge figures are those of commit 92b9fda
(runs/bridge-clock-phase.md), so the USB checks keep their smallest margin of 0.647 ns. `make
io-check` found 114 output and 64 tristate registers in their I/O cells and 64 capture pairs
beside their pads, none missing, and `make bit` packed the bitstream from seed 1 (not committed).
`git diff b1f336d -- fpga/cqe_top.lpf` adds one line, `FREQUENCY NET "clk_capture" 125 MHZ;`,
and no LOCATE or IOBUF line changes; doc/pin_plan.rst is unchanged and `make pin-plan-check`
passes.

## Utilization per unit

| Unit | LUT4 run M | LUT4 run P | EBR |
|---|---|---|---|
| slices and the core's own logic | 28,940 | 29,903 | 124 |
| memory unit and its two chip blocks | 10,419 | 10,668 | 15 |
| link with its two sides | 7,056 | 7,050 | 4 |
| consumer | 5,024 | 5,299 | 8 |
| event unit | 3,201 | 3,966 | 4 |
| trace | | 1,651 | 32 |
| register block | | 1,137 | 0 |
| bridge | | 449 | 0 |

The rows are synthesis's per-module statistics before flattening; they add up to 60,426 LUT4
against 60,165 in the flattened netlist.

## Other parts of `make full`

| Part | Result |
|---|---|
| bitstream, io-check, io-timing | packed; 114/64/64 and 64 capture pairs; every SDRAM margin positive |
| netlist smoke test (`make sim-gate`) | passes, both layouts among the checked lines |
| four-state run | 2,000 samples, no unknown control output |
| rate runs (`make sim-long`) | 9 passed: 5.00 M/s full entries with read-back, 656.9 of 700 MB/s (2.50 M/s per layout); runs of eight 20.01 M/s, 674.1 MB/s (10.01 M/s per layout); eight link-rate bursts at 49.82 to 50.03 M/s; one hot queue 20 M/s sustained (24 M/s asks more than the memory) |
| collision run | 72 passed, 0 failed |
| unit testbenches | 11 of 13 passed; event and slice did not build (below) |
| protocol models | link 6,242,384 states in 78 s, pipeline 7,115,041 states in 183 s |
| hold check | the launch-late case fails with 1 hold violation and the capture-late case passes, as built |
| check breaks | 67 of 67 rows behaved |
| units alone (`make ooc`) | 31 of 33 met; link memory part 147.84 and 162.44 MHz on seeds 1 and 2 against 167, slice 66.61 MHz on seed 2 against 67 |
| reset rewrite proof | equal at 318,829 points (268 s, 3.6 GB); the unflipped rewrite (11 points) and the moved copy (1 point) caught |
| coverage | rtl/ line coverage 95.9% (4,298 of 4,480 lines) over 72 scenarios (run M: 95.2%, 4,121 of 4,327) |

The event unit and slice testbenches connect the design with `.*`, and commit 5637640 had added a
port to each (the discard pulse of a slice's event FIFO and the CQ of an applied configure)
without declaring it in the testbench, so both failed to build in run P. Commit 97cae7c declares
both signals, and the slice testbench now also checks one discard pulse for its event FIFO double
error. `bash tb/unit/event/run.sh` and `bash tb/unit/slice/run.sh` then passed on 97cae7c with
every planted fault caught (17 and 11). The RTL and flow of 97cae7c are those of run P.

Units alone, seeds 1 to 3, against a third above the design clocks:

| Unit | Figures |
|---|---|
| slice (67 MHz) | 69.33, 66.61, 70.56 MHz |
| event unit (67 MHz) | 76.06, 76.62, 78.19 MHz |
| consumer (67 MHz) | 83.25, 84.02, 81.80 MHz |
| writer (67 MHz) | 75.44, 76.64, 75.27 MHz |
| memory unit (67 / 167 MHz) | clk_engine 72.0 to 75.5, clk_mem 176.7 to 190.9 MHz |
| memory chip block (167 MHz) | clk_mem 188.4 to 198.5 MHz |
| register block (67 MHz) | 88.83, 93.15, 90.86 MHz |
| trace (67 / 133 MHz) | clk_engine 72.3 to 74.7, clk_bridge 164.8 to 166.8 MHz |
| bridge (133 MHz) | 184.9 to 194.6 MHz |
| dispatch (67 MHz) | 275.8 MHz and up |
| link memory part (167 MHz) | clk_mem 147.84, 162.44, 170.27 MHz; SCLKs 182.5 MHz and up |

## Not done

Seed 3 has no figures. The out-of-context misses of the link's memory part and of the slice on one
seed stay open; in the whole design those paths meet their clocks on every routed seed. The
bitstream was not run on hardware.
