# Reset nets without inverter LUTs, and flops merged across the two copies of a block

## The cause, read from the netlists

Run H's latest memory-clock endpoints were reset inputs of the link's held registers: the net left
the memory-domain reset synchronizer, passed one LUT at (80..84, 20..32) and fanned out from there
to 388 flops between columns 11 and 95 (runs/full-eighth-place-route.md). A script over the
synthesized netlist of commit b50c256 (`make synth`, read with Python from
build/flow/cqe_top.json) listed every net that drives flop reset inputs (LSR) and its driver. All
25 nets with 20 or more reset loads were driven by a LUT4, for example:

| Reset loads | Net (driver LUT4) |
|---|---|
| 2,991 | core.rst_engine_n_LUT4_D_Z |
| 1,598 | core.consumer.rst_n_LUT4_D_Z |
| 1,270 | memory.rst_engine_n_LUT4_D_Z |
| 389 | link.rst_hold_n_LUT4_D_Z |

Yosys maps only active-high resets onto TRELLIS_FF (`dfflegalize ... -cell $_DFF_?P?_ r` in
`synth_lattice`), so each active-low reset gets one inverter per kept module it enters, and every
load of the module waits behind that inverter.

The same script compared the flops named in both copies of a repeated block. In the memory unit
the two SDRAM chip blocks shared flops that compute the same value in both: `pin_cke` (both CKE
I/O registers were fed from one flop), the reset synchronizer stages of the request and beat FIFOs,
and the read-room flag. In the link the two sides shared the side's `read_here` flag, which exists
to keep the read decision on each side. Yosys merges equal flops inside a kept unit (opt_merge),
and the memory unit and the link were kept as whole units, so one flop served loads at both edges
of the device. Run H's `sdram_a_cke` endpoint at 8.56 ns is one such path.

## A placed case

To size the effect, a small design (a three-stage reset synchronizer on a pin clock and four groups
of 100 flops, each group confined by `--pre-place` to one corner region of the LFE5U-85F) was
placed and routed with nextpnr-ecp5 at 125 MHz, `--placer static`, in three forms:

| Form | Worst reset path | Fmax |
|---|---|---|
| active-low synchronizer output, as written | flop → 4.62 ns → inverter LUT at (59,38) → 4.84 ns → LSR, 10.48 ns | 95.37 MHz |
| through a DCCA onto a global | the inverter sits behind the global: LUT → 5.07 ns → LSR, 7.22 ns | 138.54 MHz |
| active-high synchronizer stages, rst_n their inverse | flop → 4.87 ns → LSR, 5.68 ns | 175.90 MHz |

nextpnr gives the global route 0.00 ns, which no real clock tree has, so the DCCA form was not
used. The design files of this case were written outside the repository for this measurement.

## What changed (commit bc1d76d)

- Every flop that makes a reset holds it active high and the active-low name is its inverse
  (cqe_reset_sync stages, rst_engine and rst_mem at the top, link_reset in the link receiver,
  controller_reset in the memory unit). The two new flops replace `run_delay[0]` and
  `drain[DRAIN_CYCLES-1]` as reset sources; simulation assertions check that each equals the
  inverse of the signal it replaces in every cycle, and each failed on the smoke scenario on a
  disturbed copy (link_reset taking !run_delay[1]; controller_reset taking !drain[DRAIN_CYCLES-3]).
- fpga/reset_polarity.py moves the remaining inverters into the flops' LSR multiplexers after
  synthesis (also for the units placed out of context). On the netlist of bc1d76d it rewired
  10,400 of 41,023 flops (11 through one inverter, 10,389 through two), removed 32 inverter LUTs,
  and left 16 reset sources; every reset net with 20 or more loads now starts at a flop (the
  largest, rst_engine, drives 7,494 reset inputs).
- The SDRAM chip blocks (cqe_memory_chip) and the link sides (cqe_link_side) keep their hierarchy
  through synthesis; afterwards no flop of chip 0 is shared with chip 1 or of one side with the
  other, apart from the ports they receive together.
- The link PHY drives the edge clock stop and the divider and input cell reset through one flop
  each (`eclk_stop_io`, `ddr_reset_io`), one memory cycle after its sequence sets them (run H
  seed 2 had `ddr_reset`'s enable at 8.41 ns).

## Run L, and the copies of the source flops (commit 304c648)

Run L was a clean clone of commit bc1d76d, started at 21:59 UTC with `make -k -j4 pnr-seeds`.
Placement estimated clk_mem at 90.08, 90.75, 82.27 and 86.75 MHz on seeds 1 to 4 (run H: 67.90 to
70.98 MHz) and clk_engine at 38.83 to 42.73 MHz (run H: 39.23 to 43.62). Routing then slowed by an
order of magnitude once about 40,000 arcs were left. Seed 4 at the same point, against run K (a
clean clone of b50c256, main before this change, stopped after 35 minutes of routing to free the
machine):

```
run K seed 2: Info:     564000 |   167180     395178 |  568   432 |     47023|      15.22    2149.89|
run L seed 4: Info:     450000 |   107645     340254 |  472   528 |     38817|     274.08    1203.87|
run L seed 4: Info:     458000 |   111254     344645 |  463   537 |     38815|      75.88    2074.41|
```

Seed 4 removed no arcs in 15 minutes and seed 1 still had 148,022 arcs left after 33 minutes of
routing, so run L was stopped at 22:50 UTC without routed figures. The rewrite had joined the
engine reset loads of every unit into one net of 7,494 loads from the flop rst_engine, where the
per-unit inverters had split it into nets of at most 2,991. That net is the only large difference
between the two netlists; how router1 spends its time on it was not traced.

The script now gives the loads that shared one inverter, split by the first two levels of their
names, a copy of the source flop each, with the same inputs (groups under 8 loads stay on the
source). On the netlist of commit 304c648 it adds 26 copies, the engine reset becomes ten nets
(a slice's group is 730 loads) and the largest reset net has 1,916 loads. The check case gained
two leaves on one reset, so that it contains a copy.

## Checks run on commit bc1d76d

| Check | Result |
|---|---|
| `make lint` | passes |
| `make sim` (54 CI scenarios) | all pass |
| `make sim-gate` on the rewritten netlist (flops with LSRMUX = INV, Yosys cell models) | smoke passes, 19 completions |
| `make reset-polarity-check` | a 18-flop case, 10 flops rewired, equal to the netlist before the rewrite over 2,000 cycles with reset pulses; the unflipped rewrite differs in 1,953 cycles |
| `make unit` | all thirteen unit testbenches pass |
| `make pack` on the rewritten netlist | packs, also with the source copies of 304c648 |
| out of context, memory unit | clk_mem 179.86, 171.06, 193.09 MHz on seeds 1 to 3 (167 MHz aimed at) |
| out of context, link memory part | clk_mem 172.89, 159.62, 165.48 MHz on seeds 1 to 3; the worst paths are five LUT levels of a side's read decision and of the group's record check, not resets |
