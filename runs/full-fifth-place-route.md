# Fifth full-size place and route, slice regions, four seeds

The fourth run routed only one seed of four in about four hours, with the four slices spread in patches over the whole device, and its crossing from clk_bridge to clk_engine was 15.10 ns against 10 ns. This run adds a floorplan region for each slice, one quarter of the middle of the device (x 2 to 47 and 48 to 94, y 23 to 58 and 59 to 93), beside the two SDRAM regions, and carries three RTL changes:

- the register crossing copies its held request into engine-clock flops when it takes the synchronized request, so the register block's decode no longer starts from bridge-clock flops;
- the SECDED flags of a slice context read and of an arm-state read that meet the write of their own queue are masked (run record *Block RAM read and write collisions in simulation*);
- in the second netlist only, the register block registers each access once more with its address decoded, and the ECC counters are summed over two registered levels.

Two netlists were placed and routed by `make -j4 pnr-seeds` (static placer, router1, `fpga/floorplan.py`, `--detailed-timing-report`, no allow-fail or allow-unconstrained option), side by side on the same machine:

- run A, the RTL of commit 0bfa09b (crossing copy and collision masks);
- run B, the RTL of commit 489341a (run A plus the registered access and ECC sums), which is the RTL of main.

Run A's placement estimates put clk_engine at 33.53 to 41.67 MHz, far below the 48 MHz of the fourth run, and the copied address now starts engine-clock paths through the register block's decode into the doorbell handshakes with the consumer. Run B was started 110 minutes after run A to take that decode out of the engine cycle, before any seed of run A had routed. The routed figures below show that the estimates were pessimistic by about half and that neither the decode nor the ECC sum is on the worst engine path.

## Synthesis and packing

| | Fourth run (150ae10) | Run A (0bfa09b) | Run B (489341a) |
|---|---|---|---|
| LUT4 | 55,808 | 55,951 | 55,679 |
| CCU2C | 2,933 | 2,937 | 3,028 |
| LUT RAM cells | 409 | 409 | 409 |
| flip-flops | 36,113 | 36,167 | 36,401 |
| EBR | 187 | 187 | 187 |
| logic cells after packing | 66,364 (79%) | 66,519 (79%) | 66,469 (79%) |

Per unit in run B (LUT4, EBR): engine core with the four slices 30,240 and 124, memory unit 8,559 and 15, link 6,819 and 4, consumer 4,173 and 8, event unit 2,881 and 4, trace 1,655 and 32, register block 838, bridge 436, register crossing 52, top level 111.

The floorplan script placed 6,518 cells in the SDRAM A region, 5,202 in SDRAM B and 11,696, 11,722, 12,701 and 11,702 in the four slice regions in both runs, and legalisation passed on every seed.

## Placement estimates and routing

nextpnr's estimates after placement (MHz):

| Run, seed | clk_engine | clk_mem | side_clk[0] | side_clk[1] | clk_bridge |
|---|---|---|---|---|---|
| A 1 | 33.53 | 89.56 | 166.83 | 146.07 | 101.56 |
| A 2 | 33.61 | 91.21 | 168.83 | 136.18 | 98.44 |
| A 3 | 41.67 | 74.02 | 177.34 | 146.07 | 98.95 |
| A 4 | 34.68 | 78.57 | 162.97 | 124.67 | 97.69 |
| B 1 | 38.16 | 83.21 | 159.29 | 129.25 | 90.67 |
| B 2 | 36.49 | 85.14 | 177.34 | 140.25 | 96.34 |
| B 3 | 37.25 | 86.80 | 155.76 | 147.60 | 96.91 |
| B 4 | 38.85 | 80.29 | 166.83 | 137.82 | 93.07 |

Each seed had about 274,600 arcs to route. Arcs left after 30, 60 and 120 minutes of routing, and the router time to the end:

| Run, seed | Left at 30 min | 60 min | 120 min | Router time |
|---|---|---|---|---|
| A 1 | 154,810 | 107,921 | 41,375 | 182 min |
| A 2 | 126,491 | 68,876 | 0 | 118 min |
| A 3 | 149,022 | 80,402 | 11,491 | 126 min |
| A 4 | 184,383 | 126,843 | 51,286 | 190 min |
| B 1 | 71,955 | 19,656 | 0 | 74 min |
| B 2 | 82,661 | 19,815 | 0 | 72 min |
| B 3 | 159,908 | 92,994 | not recorded | did not finish |
| B 4 | 111,406 | 44,853 | 0 | 96 min |

Eight routers, a clean-clone CI run and simulations shared the machine for most of this time, so the times are upper figures. Seed 3 of run B was still routing, with about 11,600 arcs left, when the machine was stopped; it has no routed figures. The same netlist was placed and routed again on all four seeds from a clean checkout in the sixth run. Every other seed routed, against one of four in the fourth run.

## Timing

Routed figures (MHz), as `fpga/timing_summary.py` reports them:

| Run, seed | clk_engine 50 | clk_mem 125 | side_clk[0] 125 | side_clk[1] 125 | clk_bridge 100 | Verdict |
|---|---|---|---|---|---|---|
| A 1 | 46.96 | 119.59 | 177.02 | 159.06 | 131.73 | engine and memory clocks missed |
| A 2 | 50.51 | 116.37 | 163.85 | 169.15 | 118.04 | memory clock missed |
| A 3 | 55.57 | 106.62 | 169.43 | 155.42 | 125.25 | memory clock missed |
| A 4 | 50.70 | 112.63 | 174.03 | 144.80 | 130.40 | memory clock missed |
| B 1 | 55.34 | 115.46 | 170.47 | 147.93 | 132.42 | memory clock missed |
| B 2 | 52.06 | 112.01 | 178.67 | 159.11 | 130.80 | memory clock missed |
| B 3 | - | - | - | - | - | not routed |
| B 4 | 53.24 | 111.57 | 180.67 | 150.31 | 129.05 | memory clock missed |

Worst path between each pair of clocks (ns) against the specification's bound:

| Launch | Capture | Bound | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_bridge | clk_engine | 10 | 1.40 | 1.52 | 1.57 | 1.56 | 1.82 | 1.44 | - | 1.54 |
| clk_bridge | clk_mem | 8 | 1.09 | 1.06 | 1.05 | 1.53 | 1.43 | 1.28 | - | 1.21 |
| clk_engine | clk_bridge | 10 | 1.98 | 1.91 | 1.82 | 1.97 | 1.83 | 1.97 | - | 1.82 |
| clk_engine | clk_mem | 8 | 2.88 | 2.59 | 2.94 | 2.91 | 2.60 | 2.60 | - | 2.18 |
| clk_mem | clk_engine | 8 | 2.92 | 7.28 | 2.69 | 3.20 | 5.06 | 5.05 | - | 5.79 |
| clk_mem | side_clk[0] | 8 | 3.35 | 3.98 | 4.48 | 3.79 | 3.71 | 3.39 | - | 3.27 |
| clk_mem | side_clk[1] | 8 | 3.35 | 4.00 | 3.56 | 3.82 | 3.73 | 3.69 | - | 3.38 |
| side_clk[0] | clk_mem | 8 | 2.39 | 2.33 | 2.42 | 2.26 | 1.91 | 1.94 | - | 2.22 |
| side_clk[1] | clk_mem | 8 | 2.58 | 2.39 | 2.58 | 2.45 | 2.35 | 2.24 | - | 1.95 |

Paths from and to the I/O pins (`<async>`) are listed by the summary and not bounded as crossings.

The committed seed 1 of run B, the RTL of main, as `fpga/timing_summary.py` gives it:

```
clock                              achieved     target    slack  result
clk_bridge                        132.42 MHz 100.00 MHz  2.45 ns  met
clk_engine                         55.34 MHz  50.00 MHz  1.93 ns  met
clk_mem                           115.46 MHz 125.00 MHz -0.66 ns  MISSED
link.side_clk[0]                  170.47 MHz 125.00 MHz  2.13 ns  met
link.side_clk[1]                  147.93 MHz 125.00 MHz  1.24 ns  met

launch               capture                  delay     bound  result
<async>              clk_bridge             6.97 ns         -  not a crossing
<async>              clk_engine             5.91 ns         -  not a crossing
<async>              clk_mem                7.86 ns         -  not a crossing
clk_bridge           <async>                3.10 ns         -  not a crossing
clk_bridge           clk_engine             1.82 ns  10.00 ns  within
clk_bridge           clk_mem                1.43 ns   8.00 ns  within
clk_engine           <async>                9.16 ns         -  not a crossing
clk_engine           clk_bridge             1.83 ns  10.00 ns  within
clk_engine           clk_mem                2.60 ns   8.00 ns  within
clk_mem              <async>                2.72 ns         -  not a crossing
clk_mem              clk_engine             5.06 ns   8.00 ns  within
clk_mem              link.side_clk[0]       3.71 ns   8.00 ns  within
clk_mem              link.side_clk[1]       3.73 ns   8.00 ns  within
link.side_clk[0]     clk_mem                1.91 ns   8.00 ns  within
link.side_clk[1]     clk_mem                2.35 ns   8.00 ns  within

hold violations reported by nextpnr: 0
clk_bridge                       shortest same-clock arrival  0.74 ns
clk_engine                       shortest same-clock arrival  0.47 ns
clk_mem                          shortest same-clock arrival  0.47 ns
link.side_clk[0]                 shortest same-clock arrival  0.74 ns
link.side_clk[1]                 shortest same-clock arrival  0.73 ns
timing_summary: clock clk_mem missed
nextpnr exit status 1
```

The engine clock meets 50 MHz on the three routed seeds of run B and on three seeds of run A; seed 1 of run A misses it at 46.96 MHz. Its worst path is the same on every seed but one. On run B seed 1 it is 18.07 ns with 15.65 ns of routing, runs from the event unit's arm and event take (push lane, take_arm, take_event, admit) through event_ready into slice 3's event FIFO fetch and the clock enable of its block RAM: a handshake of eight LUT levels from the event unit in the middle to a slice in its quarter. On run A seed 1 the same path is 21.30 ns with 18.87 ns of routing. Registering the event unit's ready towards the slices, with a skid entry in the slice, would take it out of one cycle; it is not done. On run A seed 3 the worst engine path, 18.00 ns, ends in the new arm-state collision flag, through the event unit's select of the CQ and the compare with the write address; the compare could be made one stage later from registered addresses.

The memory clock misses 125 MHz on every seed, with the best figures of any run: 106.62 to 119.59 MHz in run A and 111.57 to 115.46 MHz on the three routed seeds of run B (101.47 MHz at best before). Its worst path is the same as in the fourth run, from the write pointer of the memory unit's read-data FIFO through the Gray count sender's compare, a carry chain, and a LUT into a second carry chain and a last LUT before the read burst count of the chip 0 controller, 8.66 ns on run B seed 1 with 5.36 ns of routing.

Every crossing is within its bound on all seven routed seeds. The crossing from clk_bridge to clk_engine, 15.10 ns in the fourth run, is now the copy of the held request into the engine-clock flops (`reg_crossing.held_address` to `reg_crossing.engine_address`), 1.44 to 1.82 ns. No hold violation was reported, and the shortest same-clock arrivals were 0.47 to 0.74 ns.

`fpga/check_io_registers.py` on the routed seed 1 of run B found every SDRAM pin in its I/O cell registers: 114 output, 64 tristate and 64 input registers, none missing.

The committed seed does not meet every clock, since the memory clock misses, so no bitstream was packed.

The placement picture of the routed seed 1 of run B was kept in img/placement-seed1.png until a later run replaced it. The slices fill their quarters, the memory unit and link share the top rows with the SDRAM A region, and the consumer sits at the right edge beside the SDRAM B region.

## Not done

`make bit` was not run, since the committed seed misses the memory clock. On the RTL of run B, `make sim`, `make unit`, `make coverage`, `make sim-gate` (on this netlist), `make sim-four-state`, `make sim-collision`, `make sim-check-breaks` and `make sim-long` were run (records *Rates with read-back* and *Consumer reset checks seen to fail* give the last two); the engine-clock units were not timed alone again.
