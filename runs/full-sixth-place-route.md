# Sixth full-size place and route, clean checkouts, read room hops

Two netlists were placed and routed on seeds 1 to 4 side by side, each from a clean clone of main with `make -k pnr-seeds` (static placer, router1, `fpga/floorplan.py`, `--detailed-timing-report`, no allow-fail or allow-unconstrained option), on the same machine:

- run C, commit 87f23ac, the RTL of commit 489341a: the netlist of run B of the fifth run again, whose seed 3 had been stopped while routing. It ran as part of `make -k -j8 full`, which also passed `make sim-collision` (38 of 38), `make coverage` (95.9%), `make sim-gate`, `make unit`, `make model`, `make sim-four-state` and `make sim-check-breaks` (37 of 37) on that RTL, and failed `make sim-long` on rate_full_entries as before, `make pnr-seeds` and `make bit` on the memory clock.
- run D, commit 422efb9: run C's RTL with two changes, started 65 minutes after run C.

## Changes in run D

The worst memory-clock path of run B, again on seed 1 of run C, ran from the write pointer of the memory unit's read-data FIFO through the FIFO fill (a carry chain), the sum of fill and promised beats (a second chain) and the compare into the read room register, 8.66 ns with 5.36 ns of routing:

```
== posedge clk_mem -> posedge clk_mem  8.66 ns, routing 5.36
  clk-to-q 0.46  memory.read_fifo.write_pointer_TRELLIS_FF_Q_3.Q
  logic    0.40  memory.read_fifo.write_send.pair_differs_LUT4_Z_D_CCU2C_A0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB1.FCO
  ...      a LUT, a second carry chain and a LUT, from (108,27) to (97,16)
  setup    0.00  memory.chip[0].memory_chip.controller.read_burst_LUT4_C_Z_CCU2C_B0_S1_CCU2C_S0_A0_LUT4_Z_D_CCU2C_A0_S1_CCU2C_S.DI
```

The read room loop joins the two SDRAM controllers, which sit in their regions at the sides of the device, with the memory unit's read-data FIFO between them. In run D each end of the loop starts and ends at a register: the FIFO fill and both controllers' burst flags are registered before the sum, and each chip block registers the room flag once more before its controller reads it. The margin grows from 6 to 7 beats for the one-cycle-old fill; the specification's section on the memory unit's read port gives the count. The chip counts are also registered before the memory status sums, and the sums are registered.

The SECDED decoder of the memory wrappers also changed: it corrects each bit from flags decoded once per 4-bit piece of the parity and syndrome, proved equal to the old decoder by `make secded-equiv` (run record *Units out of context on the final RTL*).

Before the run, the memory unit testbench (`tb/unit/mem/run.sh`) passed in its seven configurations, among them a new one that drives reads faster than the FIFO drains; with the margin removed it fails ("read beat of chip 1 lost for want of room", and the new overwrite check). The SDRAM controller testbench passed, with its read room check moved one cycle back for the chip block's register. `make sim` passed 39 of 39.

## Synthesis and packing

| | Run C (489341a) | Run D (422efb9) |
|---|---|---|
| LUT4 | 55,679 | 55,858 |
| CCU2C | 3,028 | 3,035 |
| LUT RAM cells | 409 | 409 |
| flip-flops | 36,401 | 36,505 |
| EBR | 187 | 187 |
| logic cells after packing | 66,469 (79%) | 66,672 (79%) |

Per unit in run D (LUT4, EBR): engine core with the four slices 30,348 and 124, memory unit 8,553 and 15, link 6,815 and 4, consumer 4,224 and 8, event unit 2,933 and 4, trace 1,637 and 32, register block 838, bridge 432, register crossing 52, dispatch 141, top level 111. The floorplan script placed 6,441 cells in the SDRAM A region, 5,178 in SDRAM B and 11,715, 12,589, 11,768 and 11,749 in the slice regions in run D, and legalisation passed on every seed of both runs.

## Timing

Run C reproduced run B: its placement estimates and its routed figures on seeds 1, 2 and 4 are those of run B to the last digit, so the flow is deterministic for a given netlist and seed.

Routed figures (MHz), as `fpga/timing_summary.py` reports them. Seed 3 of run D was still routing when this record was last updated (11,840 arcs of about 274,600 left after 202 minutes of routing) and has no routed figures.

| Run, seed | clk_engine 50 | clk_mem 125 | side_clk[0] 125 | side_clk[1] 125 | clk_bridge 100 | Verdict |
|---|---|---|---|---|---|---|
| C 1 | 55.34 | 115.46 | 170.47 | 147.93 | 132.42 | memory clock missed |
| C 2 | 52.06 | 112.01 | 178.67 | 159.11 | 130.80 | memory clock missed |
| C 3 | 53.07 | 114.05 | 164.10 | 162.55 | 130.04 | memory clock missed |
| C 4 | 53.24 | 111.57 | 180.67 | 150.31 | 129.05 | memory clock missed |
| D 1 | 53.88 | 122.85 | 169.43 | 163.48 | 131.58 | memory clock missed |
| D 2 | 58.46 | 104.43 | 176.55 | 152.51 | 125.38 | memory clock missed |
| D 3 | - | - | - | - | - | not finished |
| D 4 | 49.19 | 111.68 | 162.92 | 161.94 | 118.64 | engine and memory clocks missed |

Worst path between each pair of clocks (ns) against the specification's bound:

| Launch | Capture | Bound | C 1 | C 2 | C 3 | C 4 | D 1 | D 2 | D 4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_bridge | clk_engine | 10 | 1.82 | 1.44 | 1.68 | 1.54 | 1.60 | 1.43 | 1.62 |
| clk_bridge | clk_mem | 8 | 1.43 | 1.28 | 1.29 | 1.21 | 1.29 | 1.31 | 1.06 |
| clk_engine | clk_bridge | 10 | 1.83 | 1.97 | 1.89 | 1.82 | 1.92 | 1.84 | 1.81 |
| clk_engine | clk_mem | 8 | 2.60 | 2.60 | 3.13 | 2.18 | 2.72 | 1.75 | 2.65 |
| clk_mem | clk_engine | 8 | 5.06 | 5.05 | 6.11 | 5.79 | 5.13 | 4.28 | 5.37 |
| clk_mem | side_clk[0] | 8 | 3.71 | 3.39 | 3.25 | 3.27 | 3.49 | 3.22 | 3.23 |
| clk_mem | side_clk[1] | 8 | 3.73 | 3.69 | 3.54 | 3.38 | 3.80 | 4.10 | 3.74 |
| side_clk[0] | clk_mem | 8 | 1.91 | 1.94 | 2.00 | 2.22 | 2.07 | 2.68 | 2.41 |
| side_clk[1] | clk_mem | 8 | 2.35 | 2.24 | 2.48 | 1.95 | 2.09 | 1.69 | 2.30 |

Paths from and to the I/O pins (`<async>`) are listed by the summary and not bounded as crossings.

The committed seed 1 of run D, as `fpga/timing_summary.py` gives it:

```
clock                              achieved     target    slack  result
clk_bridge                        131.58 MHz 100.00 MHz  2.40 ns  met
clk_engine                         53.88 MHz  50.00 MHz  1.44 ns  met
clk_mem                           122.85 MHz 125.00 MHz -0.14 ns  MISSED
link.side_clk[0]                  169.43 MHz 125.00 MHz  2.10 ns  met
link.side_clk[1]                  163.48 MHz 125.00 MHz  1.88 ns  met

launch               capture                  delay     bound  result
<async>              clk_bridge             7.08 ns         -  not a crossing
<async>              clk_engine             7.28 ns         -  not a crossing
<async>              clk_mem                6.92 ns         -  not a crossing
clk_bridge           <async>                3.42 ns         -  not a crossing
clk_bridge           clk_engine             1.60 ns  10.00 ns  within
clk_bridge           clk_mem                1.29 ns   8.00 ns  within
clk_engine           <async>                7.10 ns         -  not a crossing
clk_engine           clk_bridge             1.92 ns  10.00 ns  within
clk_engine           clk_mem                2.72 ns   8.00 ns  within
clk_mem              <async>                3.44 ns         -  not a crossing
clk_mem              clk_engine             5.13 ns   8.00 ns  within
clk_mem              link.side_clk[0]       3.49 ns   8.00 ns  within
clk_mem              link.side_clk[1]       3.80 ns   8.00 ns  within
link.side_clk[0]     clk_mem                2.07 ns   8.00 ns  within
link.side_clk[1]     clk_mem                2.09 ns   8.00 ns  within

hold violations reported by nextpnr: 0
clk_bridge                       shortest same-clock arrival  0.74 ns
clk_engine                       shortest same-clock arrival  0.47 ns
clk_mem                          shortest same-clock arrival  0.73 ns
link.side_clk[0]                 shortest same-clock arrival  0.74 ns
link.side_clk[1]                 shortest same-clock arrival  0.73 ns
timing_summary: clock clk_mem missed
nextpnr exit status 1
```

Router time: run C seeds 1 to 4 took 103, 98, 202 and 146 minutes and run D seeds 1, 2 and 4 took 109, 85 and 117 minutes, with eight routers, a release run's simulations and unit runs sharing the machine; seed 3 is the slowest in both runs, as it was in the fifth run.

No hold violation was reported on any routed seed, and the shortest same-clock arrival was 0.47 ns on every seed. Every crossing is within its bound on every routed seed; the longest is 6.11 ns from clk_mem to clk_engine on seed 3 of run C, against 8 ns.

`fpga/check_io_registers.py` on the routed seed 1 of run D found every SDRAM pin in its I/O cell registers: 114 output, 64 tristate and 64 input registers, none missing.

### Memory clock

The registered read room loop took the old worst path away: seed 1 of run D reaches 122.85 MHz, the best routed figure so far (119.59 MHz in the fifth run), but still 0.14 ns short of 125 MHz. Its worst path now lies inside chip 0's block, from the controller's request take through the request FIFO's fetch into the head valid register, four LUT levels spread from x 52 to x 97 of the SDRAM A region, 8.14 ns with 6.43 ns of routing:

```
== posedge clk_mem -> posedge clk_mem  8.14 ns, routing 6.43, logic steps 6
  clk-to-q 0.46  memory.chip[0].memory_chip.controller.head_take_next_..._TRELLIS_FF_Q.Q       (70,19)
  route    2.13  to (97,13)
  ...      four LUTs of head_take_next, then request_fifo.fetch at (78,12)
  setup    0.00  memory.chip[0].memory_chip.controller.head_valid_next_TRELLIS_FF_DI.DI      (52,7)
```

Seed 2 of run D is lower, 104.43 MHz: its worst path runs from the top level's soft reset synchronizer at (56,83) across the device to the left link PHY at (3,20), 6.11 ns of routing and four LUTs into the enable of the PHY's DDR reset:

```
== posedge clk_mem -> posedge clk_mem  9.58 ns, routing 8.28, logic steps 4
  clk-to-q 0.46  memory_soft_sync.stage_TRELLIS_FF_Q_2.Q                                       (56,83)
  route    6.11  to (3,20)
  logic    0.21  link.g_side[0].phy.ddr_reset_TRELLIS_FF_Q_DI_LUT4_Z.F
  ...      three more LUTs
  setup    0.00  link.g_side[0].phy.ddr_reset_TRELLIS_FF_Q.CE
```

Seed 4 of run D (111.68 MHz) has the same worst path, 8.95 ns with 5.77 ns on the wire from (50,92) to (6,20). In run C the worst path is the read room path above on seeds 1 to 3 (8.66, 8.93 and 8.77 ns) and the soft reset wire on seed 4 (8.96 ns, 7.88 ns of routing, three LUTs), so the wire was already a near-critical path before the read room change. After the run each PHY registers the soft reset on arrival (commit 06b3e86), so this wire ends at a flop; that change was not placed and routed.

### Engine clock

The engine clock meets 50 MHz on every seed of run C and on seeds 1 and 2 of run D, and misses it on seed 4 of run D at 49.19 MHz. That seed's worst path is the one named in the fifth run: the event unit's table take through the event-request handshake into slice 2's event FIFO and the clock enable of its block RAM, 20.33 ns with 17.91 ns of routing, from the middle of the device into the slice's quarter. Registering the event unit's ready towards the slices would take it out of one cycle; it is not done. The worst engine paths of the other seeds of run D are a slice's event FIFO count update through its admission into the dispatch's record handshake (seed 1, 18.56 ns, 14.20 ns of routing) and the writer's line index through chip 0's beat select into chip 1's beat FIFO data (seed 2, 17.11 ns, 13.81 ns of routing).

## Found after the run

`make sim-collision` on run D's RTL failed consumer_corruption on two double-bit detections: a host read of the consumer's queue position and totals met that queue's writeback in the same cycle (run record *Block RAM read and write collisions in simulation*). The read now waits for a cycle without such a write (commit 8061192). With the soft reset register of the PHYs above, these are the two RTL changes after run D; neither was placed and routed. The consumer alone, with the wait, reaches 72.18, 73.39 and 69.12 MHz on seeds 1 to 3 against 67 MHz.

The placement picture of the routed seed 1 of run D was kept in img/placement-seed1.png until a later run replaced it (the repository keeps only the latest picture).

No bitstream was packed, because the committed seed misses the memory clock in both runs.

## Verification of run D's RTL

On a clean clone of commit b014412 (run D's RTL, with the broken SECDED reference made in the build folder): `make secded-equiv` passed, `make unit` passed all twelve testbenches, `make coverage` gave 95.8% (3,845 of 4,015 lines), `make sim-four-state` passed, `make model` passed (link 6,242,384 states, pipeline 1,736,342), `make hold-check` flagged the launch-late case, `make sim-check-breaks` gave 37 of 37 rows behaved, `make sim-long` passed 8 of 9 with rate_full_entries failing as before (DR-08), and `make sim-collision` failed as described above. `make sim-gate` passed the smoke scenario (19 completions) on run D's netlist.
