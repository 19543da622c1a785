# Eleventh full-size place and route, second release

Run Q is `make -k -j7 full` on a clean clone of commit 79958ca, the RTL of the second release
with the eight repairs of runs/reset-crossing-repairs.md: the register crossing after a bridge
reset, the event unit's sweep and the consumer's polls and totals reads against EQ and CQ
configures, the SDRAM controllers through an engine reset, the status and correction-count
crossings, the command lamp and the unused pulse synchronizer removed. It started at 01:34 UTC
on a machine that also ran the CI of the same commit for its first 12 minutes, and ended at
02:49 UTC after about 4,500 s with an error in one part, `ooc`, described below. The flow is
the committed one: static placer, router1, `fpga/floorplan.py`, `--detailed-timing-report`, no
allow-fail or allow-unconstrained option.

## Place and route

Packing gives 69,630 of 83,640 logic cells (83%), 42,825 flip-flops and 187 of 208 EBRs, against
69,345, 42,515 and 187 in run P. Synthesis gives 60,479 LUT4 (run P 60,165). Placement took 282
to 410 s of simulated annealing per seed, and router1 took 1,502, 2,659, 1,634 and 1,666 s on
seeds 1 to 4. All four seeds routed, seed 3 among them, which had stalled in run P.

| Seed | clk_engine 50 MHz | clk_mem 125 MHz | side_clk[0] 125 MHz | side_clk[1] 125 MHz | clk_bridge 100 MHz |
|---|---|---|---|---|---|
| 1 (committed) | 55.24 met | 151.61 met | 134.55 met | 159.24 met | 116.44 met |
| 2 | 51.92 met | 129.68 met | 167.67 met | 136.87 met | 108.07 met |
| 3 | 53.14 met | 133.83 met | 166.44 met | 153.96 met | 118.04 met |
| 4 | 53.35 met | 130.16 met | 163.24 met | 142.41 met | 110.38 met |

```
Info: Router1 time 1501.51s
clk_engine                         55.24 MHz  50.00 MHz  1.90 ns  met
clk_mem                           151.61 MHz 125.00 MHz  1.40 ns  met
clk_capture          clk_mem                  64   1.33 ns   4.25 ns   0.89 ns  -1.48 ns  within
timing_summary: 5 clocks met, 9 crossings and 1 related transfers within bounds, no hold violation
pnr-seeds: 3 of 3 other seeds meet timing
```

The worst engine path on every seed runs from slice 2's event FIFO output register
(`read_valid`) through the register block's response data, 18.10 to 19.26 ns (run P 17.62 to
17.83 ns from the same register). Seed 2, at 51.92 MHz, has the least engine slack, 0.74 ns.
The worst clk_mem paths are the link's, 6.60 to 7.71 ns: `link.receiver.group.check_code_error`
to a link status flop on seeds 1, 2 and 4, and a side's `all_locked` into the deskew on seed 3.

## Hold, crossings and the capture transfer

nextpnr reported no hold violation on any seed. The shortest same-clock arrival is 0.47 ns
(clk_engine) and at least 0.67 ns elsewhere.

| Launch | Capture | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_bridge | clk_engine | 10.00 | 3.20 | 2.51 | 1.98 | 2.59 |
| clk_bridge | clk_mem | 8.00 | 1.65 | 1.31 | 1.34 | 1.47 |
| clk_engine | clk_bridge | 10.00 | 2.47 | 2.88 | 2.32 | 1.80 |
| clk_engine | clk_mem | 8.00 | 5.40 | 5.50 | 6.28 | 5.22 |
| clk_mem | clk_engine | 8.00 | 5.45 | 5.54 | 6.01 | 5.76 |
| clk_mem | link.side_clk[0] | 8.00 | 6.71 | 6.69 | 4.91 | 6.20 |
| clk_mem | link.side_clk[1] | 8.00 | 5.53 | 5.15 | 6.16 | 5.38 |
| link.side_clk[0] | clk_mem | 8.00 | 4.25 | 3.32 | 5.34 | 4.06 |
| link.side_clk[1] | clk_mem | 8.00 | 6.05 | 7.17 | 6.16 | 5.68 |
| clk_capture | clk_mem, longest of 64, at most | 4.25 | 1.33 | 1.33 | 1.33 | 1.33 |
| clk_capture | clk_mem, shortest of 64, at least | −1.48 | 0.89 | 0.89 | 0.89 | 0.89 |

## Interfaces at the committed seed

`make io-timing` on seed 1, with the assumed figures of the specification's budgets:

```
SDRAM a command and write             56 pins  setup margin +1.272 ns (sdram_a_addr[0])  hold margin +0.964 ns (sdram_a_addr[0])
SDRAM a read on clk_capture           32 pins  setup margin +0.444 ns (sdram_a_dq[9])  hold margin +0.804 ns (sdram_a_dq[10])
SDRAM b command and write             56 pins  setup margin +1.272 ns (sdram_b_addr[0])  hold margin +0.964 ns (sdram_b_addr[0])
SDRAM b read on clk_capture           32 pins  setup margin +0.305 ns (sdram_b_dq[17])  hold margin +0.402 ns (sdram_b_dq[28])
pll_bridge CLKOS  clk_bridge   at its registers -2.920 to -2.702 ns after usb_clk at the pin, plus the clock network
```

The routed pad-to-register delay of the 64 capture paths runs from 1.406 to 2.797 ns (run P
2.779 ns), and the capture to clk_mem transfer from 0.968 to 1.332 ns. The USB pin registers,
pins and both PLL 2 routes give the figures of run P, so the USB checks keep their smallest
margin of 0.647 ns; the bridge's tristate enable, in the fabric with a spare cycle, takes 3.612
to 6.348 ns. `make io-check` found 114 output and 64 tristate registers in their I/O cells and
64 capture pairs beside their pads, none missing, and `make bit` packed the bitstream from
seed 1 (not committed). fpga/cqe_top.lpf and doc/pin_plan.rst did not change.

## Other parts of `make full`

| Part | Result |
|---|---|
| netlist smoke test (`make sim-gate`) | passes, a mini slot of each layout among the checked lines |
| four-state run | passed, no unknown control output |
| rate runs (`make sim-long`) | 9 passed: full entries 5.00 M/s with read-back, 656.9 of 700 MB/s (2.50 M/s per layout); runs of eight 20.01 M/s, 674.1 MB/s (10.01 M/s per layout); eight link-rate bursts taken at 49.82 to 50.03 M/s and drained; the hot-queue figures of run P |
| collision run | 81 passed, 0 failed |
| line coverage | 96.1% (4,345 of 4,522 lines of rtl/) |
| unit testbenches | 13 of 13 passed |
| protocol models | link 6,242,384 states in 67 s, pipeline 7,115,041 states in 166 s |
| hold check | the launch-late case fails with 1 hold violation and the capture-late case passes, as built |
| check breaks | 67 of 67 rows behaved |
| reset rewrite proof | equal at 319,200 points (24 copies paired with their source, 11 unmerged flops paired by clock, 188 s); the unflipped rewrite (11 points) and the moved copy (1 point) caught |
| units alone (`make ooc`) | 29 of 33 met; below |

## Units alone

| Unit | Figures, seeds 1 to 3 |
|---|---|
| slice (67 MHz) | 69.33, 66.61, 70.56 MHz |
| event unit (67 MHz) | 76.86, 79.23, 72.96 MHz |
| consumer (67 MHz) | 80.26, 83.54, 79.61 MHz |
| writer (67 MHz) | 75.44, 76.64, 75.27 MHz |
| memory unit (67 / 167 MHz) | clk_engine 73.61 to 74.49, clk_mem 170.04 to 176.71 MHz, each run failed by the summary (below) |
| memory chip block (167 MHz) | clk_mem 178.76 to 195.77 MHz |
| register block (67 MHz) | 88.83, 93.15, 90.86 MHz |
| trace (67 / 133 MHz) | clk_engine 74.12 to 77.65, clk_bridge 156.96 to 165.10 MHz |
| bridge (133 MHz) | 184.91 to 194.63 MHz |
| dispatch (67 MHz) | 275.79 MHz and up |
| link memory part (167 MHz) | clk_mem 172.62, 167.70, 178.32 MHz; SCLKs 177.12 MHz and up |

The slice misses on seed 2 by the figure of run P; its RTL did not change. The link's memory
part, which missed on two seeds of run P with the same RTL, meets on all three.

The three memory unit runs meet both clocks, but the timing summary fails each with `related
clocks clk_mem and clk_capture have no bound here`. Out of context the pad cells are mapped to
logic by fpga/ooc/pad_cells.v, whose BB selected the output register into the pad's input side
while the tristate register drives. That makes a clk_mem path through a LUT into each capture
flip-flop, which on the device runs through the pad and is not timed by nextpnr. The RTL of run
P, synthesized and routed again on this machine on seed 1, fails the same way (clk_mem 177.65
MHz), although run P passed it; the cause of that difference was not found. The BB of the
out-of-context map now passes only the pad to its input side (the output and tristate registers
stay by their keep attribute), and the memory unit alone was routed again on that flow (commit
of this record) with the RTL of run Q:

| Seed | clk_engine 67 MHz | clk_mem 167 MHz | Summary |
|---|---|---|---|
| 1 | 75.56 met | 167.79 met | 2 crossings and the capture transfer within bounds |
| 2 | 68.93 met | 173.94 met | as seed 1 |
| 3 | 71.50 met | 146.54 missed | clk_mem missed |

Seed 3 misses on a path of two LUT levels and 5.8 ns of routing, from the controller's
`write_word_now` through the write-beat prefetch's `queued_next`, which the whole design meets
on every seed. `make ooc` thus still ends in an error, with two of 33 runs below the targets
set a third above the design clocks: the slice on seed 2 and the memory unit on seed 3.

## Run R, the release commit

Run R is `make -k -j8 full` on a clean clone of commit 14306dc, which has the RTL of run Q and
the corrected pad model. It started at 02:59 UTC on a machine that also ran the CI of a later
commit for its first 13 minutes, and ended at 04:18 UTC after 4,745 s with an error in `ooc`
only. The timing summaries of all four seeds are identical to run Q's, line for line, and so are
the interface margins, coverage (96.1%), the collision run (81 passed), the rate runs (9 passed),
the check breaks (67 of 67), the unit testbenches (13 of 13), the netlist smoke test, the
four-state run and the reset rewrite proof (319,200 points). Router1 took 1,791, 3,169, 1,830
and 1,939 s on seeds 1 to 4, longer than in run Q because of the shared machine.

```
pnr-seeds: 3 of 3 other seeds meet timing
memory seed 3: clk_engine 71.50 MHz met, clk_mem 146.54 MHz MISSED, status 1
ooc: 2 of 33 runs miss a clock or fail
```

The models took 84 and 173 s. The two runs of units alone that miss are the slice on seed 2
and the memory unit on seed 3, with the figures given above.
