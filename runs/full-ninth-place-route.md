# Ninth full-size place and route, release 1.0

Release 1.0 is commit b1f336d, and its `make full` is run N, at the end of this record. Run N
reproduced run M exactly, so the figures below, measured in run M, are those of the release.

## Run M, commit 304c648

Run M was a clean clone of commit 304c648, the RTL of bc1d76d with the reset rewrite that gives
each group of reset loads its own copy of the source flop (runs/reset-nets.md). Every part of
`make full` ran on that one checkout, started at 22:53 UTC: `make -k -j4 pnr-seeds` first, then,
once the netlist was written, `make -k -j3 coverage sim-gate sim-four-state sim-long
sim-collision unit model hold-check sim-check-breaks` beside the seeds, and after the committed
seed `make -k bit io-check io-timing` and `make -k -j6 ooc`. The flow is the committed one: static
placer, router1, `fpga/floorplan.py`, `--detailed-timing-report`, no allow-fail or
allow-unconstrained option.

Packing gives 68,499 of 83,640 logic cells (81%), 40,772 flip-flops, 187 of 208 EBR and 412
distributed RAM write ports. Placement took 314 to 419 s of simulated annealing per seed. Router1
took 974, 1,064, 1,036 and 1,877 s on seeds 1 to 4, and the last seed ended at 23:35 UTC, 42
minutes after the start (run H: 68 to 117 minutes of routing, 2 hours 14 minutes in all).

| Seed | clk_engine 50 MHz | clk_mem 125 MHz | side_clk[0] 125 MHz | side_clk[1] 125 MHz | clk_bridge 100 MHz |
|---|---|---|---|---|---|
| 1 (committed) | 53.61 met | 141.30 met | 172.92 met | 148.24 met | 110.11 met |
| 2 | 55.63 met | 129.65 met | 138.39 met | 148.39 met | 113.37 met |
| 3 | 55.13 met | 142.88 met | 160.13 met | 160.67 met | 112.11 met |
| 4 | 54.87 met | 140.11 met | 157.60 met | 154.51 met | 121.24 met |

From the committed seed's log and timing summary:

```
Info: Router1 time 973.74s
Info: Max frequency for clock          '$glbnet$clk_mem': 141.30 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock       '$glbnet$clk_engine': 53.61 MHz (PASS at 50.00 MHz)
hold violations reported by nextpnr: 0
timing_summary: 5 clocks met, 9 crossings within bounds, no hold violation
```

Placement estimates were 95.04 to 111.54 MHz for clk_mem (run H: 67.90 to 70.98) and 40.38 to
41.82 MHz for clk_engine. Every clock meets on every seed, and `make pnr-seeds` printed
`pnr-seeds: 3 of 3 other seeds meet timing`.

The worst clk_mem paths are 7.08 ns on seed 1 (`link.receiver.group.error_any` to the enable of a
link status flop), 7.71 ns on seed 2 (`group.check_code_error` to the same enable) and 7.00 ns on
seed 3 (the left side's soft reset to the enable of the PHY's `ddr_reset`). None of them is a reset
input. The worst engine path of seed 1 is 18.65 ns, from a slice's event FIFO through the register
block's configure logic to `core.regs.arm_valid`.

## Hold and crossings

nextpnr reported no hold violation on any seed. The shortest same-clock arrival is 0.47 ns
(clk_engine on every seed, clk_mem on seeds 1 and 3) and at least 0.51 ns elsewhere. Every crossing
of the timing summary is within its bound on every seed:

| Launch | Capture | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_bridge | clk_engine | 10.00 | 1.66 | 1.58 | 1.60 | 1.63 |
| clk_bridge | clk_mem | 8.00 | 1.22 | 1.11 | 1.41 | 1.41 |
| clk_engine | clk_bridge | 10.00 | 1.88 | 1.89 | 1.90 | 2.05 |
| clk_engine | clk_mem | 8.00 | 5.10 | 4.95 | 5.10 | 5.26 |
| clk_mem | clk_engine | 8.00 | 4.97 | 4.98 | 5.87 | 5.26 |
| clk_mem | link.side_clk[0] | 8.00 | 5.85 | 5.91 | 5.31 | 5.46 |
| clk_mem | link.side_clk[1] | 8.00 | 4.16 | 4.16 | 4.51 | 5.13 |
| link.side_clk[0] | clk_mem | 8.00 | 4.99 | 4.64 | 4.77 | 4.15 |
| link.side_clk[1] | clk_mem | 8.00 | 6.16 | 5.96 | 5.13 | 6.19 |

All figures in ns.

## Bitstream and I/O

`make bit` packed build/flow/cqe_top.bit from the committed seed (1,794,750 bytes, not
committed). The I/O register check passed: `114 pins, registers in I/O cells: 114 output, 64
tristate, 64 input, 0 missing`. `make io-timing` gives for every I/O cell register and pad buffer
the figures of run H and of the I/O case, because they come from the same cells of the timing
database. Only the USB tristate enables, which stay in the fabric, differ: 3.674 to 6.264 ns to
the pin for the data and 5.021 to 5.772 ns for the byte enables (run H: 3.869 to 6.430 ns). The
SDRAM read capture therefore still misses setup by 1.081 ns at φ = 4.75 ns. These figures fill the
(r) column of the specification's timing budgets.

## Utilization per unit

From `stat` of the synthesized netlist before flattening (build/flow/utilization.txt), with the
SDRAM chip blocks counted in the memory unit and the link sides in the link:

| Unit | LUT4 | Flip-flops | EBR |
|---|---|---|---|
| four slices with the engine core's own logic | 28,940 | 16,711 | 124 |
| consumer | 5,024 | 2,656 | 8 |
| event unit | 3,201 | 1,618 | 4 |
| register block | 905 | 645 | 0 |
| dispatch | 141 | 258 | 0 |
| memory unit (writer, two chip blocks) | 10,419 | 9,643 | 15 |
| link (two sides) | 7,056 | 7,001 | 4 |
| trace | 1,651 | 1,712 | 32 |
| bridge | 449 | 364 | 0 |
| register crossing | 52 | 179 | 0 |
| top level | 110 | 571 | 0 |

Each row counts the unit's own cells. The rows add up to 57,948 LUT4 and the flattened netlist
after `opt_clean` has 57,689; the difference was not traced to units.

## The other parts of make full

| Part | Result |
|---|---|
| `make coverage` | 53 scenarios pass, rtl/ line coverage 95.2% (4,121 of 4,327 lines) |
| `make sim-gate` | the smoke scenario passes on the rewritten netlist, 19 completions |
| `make sim-four-state` | 2,000 samples, no unknown control output |
| `make sim-collision` | 53 scenarios pass |
| `make sim-long` | 9 pass: full entries 5.00 M/s, 656.6 of 700 MB/s; runs of eight 20.01 M/s, 673.6 MB/s; eight bursts taken at 49.82 to 50.02 M/s and drained, 456.3 MB/s; one hot queue 20 M/s sustained with read-back |
| `make model` | link 6,242,384 states in 78 s, pipeline 7,115,041 states in 173 s |
| `make hold-check` | the launch-late case fails with one hold violation and the capture-late case passes, as designed |
| `make unit` | all thirteen unit testbenches pass with their planted faults |
| `make sim-check-breaks` | 37 of 37 rows behave |
| `make ooc` | 31 of 33 runs meet; the link's memory-clock part reaches 172.89 MHz on seed 1 and misses 167 MHz with 159.62 and 165.48 MHz on seeds 2 and 3, on five-LUT-level paths of a side's read decision and of the group's record check |

`make ooc` exits with an error because of the two link runs, so `make full` as a whole ends in
that error; every other part passes. The out-of-context figures of the other units, seeds 1 to 3:
slice 71.38 to 75.85 MHz, event unit 77.74 to 79.00, consumer 82.08 to 82.32, writer 79.21 to
79.90, register block 130.12 to 133.80, dispatch 275.79 and up, trace 72.30 to 76.03 (engine) and
163.61 to 166.67 (bridge), memory unit 74.96 to 80.53 (engine) and 171.06 to 193.09 (memory),
SDRAM chip block 200.72 to 210.66, bridge 184.91 to 194.63.

## Placement

img/placement-seed1.png is of the routed committed seed 1 (link red, memory unit blue, slices four
greens, consumer cyan, other core units orange, trace pink, bridge purple). Unlike run H, the link
is gathered in the upper left quarter and along the top edge instead of filling the top rows
across the whole width.

## Run N, commit b1f336d, the release run

A clean-clone CI run of the documents on top of 304c648 failed in `make lint` on two
simulation-only guard flags (runs/ci-clean-clone.md, section Release 1.0). Commit b1f336d fixes
them, and run N was a clean clone of it, started at 23:57 UTC with `make -k -j7 full`, which ran
every part of the target on that one checkout and ended at 00:50 UTC with `make: Target 'full'
not remade because of errors`, the only error being `make ooc`.

The synthesized netlist differs from run M's only in the source line attributes of 716 cells,
which moved by two lines. The routed configuration of each of the four seeds, every timing
summary, the I/O timing listing, the out-of-context summaries compared (link memory part, slice,
memory unit) and the bitstream are byte for byte those of run M. Router1 took 930 to 1,729 s per
seed; the last seed ended at 00:44 UTC, 47 minutes after the start. The other parts gave the
figures of run M: coverage 95.2% (4,121 of 4,327 lines), 53 collision scenarios, the smoke test on
the netlist, the four-state run, nine rate runs with the same rates, thirteen unit testbenches,
the models (link 75 s, pipeline 167 s), the hold check cases, 37 of 37 check breaks, the I/O
register check, and `ooc: 2 of 33 runs miss a clock or fail`.
