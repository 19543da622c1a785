# Fourth full-size place and route, four seeds

The third run left the whole design at 88% of the logic cells, where router1 had not finished any seed after 95 minutes. The SECDED LUT RAM of the slices (1,000 of the 1,407 LUT RAM cells, each taking a slice of write logic beside its two RAM slices) was the largest single share, so the flush FIFO, event FIFO, deadline table and opening order of every slice moved into block RAM (run record *Queue slice out of context, tables in block RAM*).

The whole design of commit 150ae10 was synthesized by `make synth` and placed and routed by `make -j4 pnr-seeds`: static placer, router1, the floorplan script with the two SDRAM regions, `--detailed-timing-report`, no allow-fail or allow-unconstrained option.

## Synthesis and packing

| | Third run (3e01651) | Fourth run (150ae10) |
|---|---|---|
| LUT4 | 57,243 | 55,808 |
| CCU2C | 2,965 | 2,933 |
| LUT RAM cells | 1,407 | 409 |
| flip-flops | 33,907 | 36,113 |
| EBR | 143 | 187 |
| logic cells after packing | 73,887 (88%) | 66,364 (79%) |
| RAM write cells after packing | 1,407 | 409 |

Per unit (LUT4, EBR): engine core with the four slices 30,116 and 124, dispatch 141, memory unit 8,559 and 15, link 6,819 and 4, consumer 4,173 and 8, event unit 2,862 and 4, trace 1,655 and 32, register block 1,110, bridge 436, register crossing 52, top level 111.

## Placement

The floorplan script placed 6,518 cells in the SDRAM A region and 5,202 in the SDRAM B region, and legalisation passed on every seed. nextpnr's estimates after placement:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 50 MHz | 48.79 | 41.61 | 48.87 | 48.10 |
| clk_mem | 125 MHz | 76.37 | 78.94 | 83.63 | 78.94 |
| link.side_clk[0] | 125 MHz | 96.85 | 123.09 | 125.28 | 104.00 |
| link.side_clk[1] | 125 MHz | 96.85 | 62.52 | 90.62 | 84.75 |
| clk_bridge | 100 MHz | 103.43 | 116.24 | 104.20 | 119.19 |

## Routing

Routing at 79% logic use is still far slower than in the second run (69%, about 30 minutes per seed). Each seed had about 274,000 arcs to route. The table gives the arcs left after 30, 60 and 120 minutes of routing and when this record was written. A clean-clone CI run and other runs shared the machine during the last hour, which slowed every router. Routing speed fell throughout, as router1 spent more and more of its iterations ripping up arcs in congested areas (on seed 4 the last 1,000 arcs took 76 s, against 2 s at the start).

| Run | Arcs | Left at 30 min | 60 min | 120 min | Last figure |
|---|---|---|---|---|---|
| static seed 1 | 274,276 | 195,435 | 160,114 | 115,260 | 75,919 after 230 min |
| static seed 2 | 274,212 | 215,267 | 173,706 | 126,829 | 61,198 after 232 min |
| static seed 3 | 274,270 | 190,952 | 160,950 | 133,603 | 97,910 after 232 min |
| static seed 4 | 274,359 | 172,196 | 124,370 | 54,465 | 0 after 196 min |
| heap seed 1 | 274,855 | 209,370 | 193,405 | 173,458 | 161,861 after 182 min |
| heap seed 2 | 274,859 | 151,787 | 103,238 | 45,884 | 6,625 after 188 min |
| heap seed 3 | 274,707 | 146,133 | 88,305 | 48,662 | 35,522 after 148 min |
| heap seed 4 | 274,984 | 168,564 | 138,000 | 91,732 | 78,583 after 144 min |
| static seed 1 with slice regions | 273,979 | 149,403 | 85,932 |  | 42,069 after 97 min |

Seed 4 finished routing after 196 minutes, the other three seeds of the committed flow had not when this record was written, so the committed seed 1 has no routed figures and no bitstream was packed. `fpga/timing_summary.py` on seed 4:

```
clock                              achieved     target    slack  result
clk_bridge                        148.81 MHz 100.00 MHz  3.28 ns  met
clk_engine                         57.99 MHz  50.00 MHz  2.76 ns  met
clk_mem                            99.34 MHz 125.00 MHz -2.07 ns  MISSED
link.side_clk[0]                  145.05 MHz 125.00 MHz  1.11 ns  met
link.side_clk[1]                  114.06 MHz 125.00 MHz -0.77 ns  MISSED

launch               capture                  delay     bound  result
clk_bridge           clk_engine            15.10 ns  10.00 ns  ABOVE
clk_bridge           clk_mem                1.05 ns   8.00 ns  within
clk_engine           clk_bridge             1.94 ns  10.00 ns  within
clk_engine           clk_mem                2.19 ns   8.00 ns  within
clk_mem              clk_engine             4.99 ns   8.00 ns  within
clk_mem              link.side_clk[0]       2.72 ns   8.00 ns  within
clk_mem              link.side_clk[1]       3.69 ns   8.00 ns  within
link.side_clk[0]     clk_mem                2.01 ns   8.00 ns  within
link.side_clk[1]     clk_mem                2.38 ns   8.00 ns  within

hold violations reported by nextpnr: 0
timing_summary: clock clk_mem missed; clock link.side_clk[1] missed; crossing clk_bridge to clk_engine above its bound
```

The engine clock meets 50 MHz with 2.76 ns of slack. Its worst path runs from a slice's FIFO state through admission into the dispatch handshake, 17.24 ns with 12.88 ns of routing. The memory clock reaches 99.34 MHz, the best figure of any whole-design run so far (89.29 MHz in the second run), and still misses 125 MHz. Its worst path runs from the write pointer of the memory unit's read-data FIFO into the read burst count of the chip 0 controller, 10.07 ns with 7.27 ns of routing. The right SCLK misses by 0.77 ns on a path of one LUT level and 7.47 ns of routing inside a lane FIFO's write side.

The crossing from clk_bridge to clk_engine, 15.10 ns against the bound of 10 ns, runs from the held address of the register crossing (`reg_crossing.held_address`) through the address decode of the register block into the write data of the consumer's totals memory. The address is held for the whole handshake, so the path is sampled two synchronizer cycles after it is launched, but the specification bounds every crossing path by the shorter period. The fix at the cause is to take the held address and data into engine-domain flops when the synchronized request arrives, so that the decode starts from the engine clock. It is not made yet.

No hold violation was reported, and the shortest same-clock arrivals were 0.47 to 0.74 ns. `fpga/check_io_registers.py` on the routed seed 4 found every SDRAM pin in its I/O cell registers: 114 output, 64 tristate and 64 input registers, none missing.

The placement picture of this run, no longer kept (the repository keeps that of the latest full-size run; colours: link red, memory unit blue, slices four greens, consumer cyan, other core units orange, trace pink, bridge purple) is of the routed seed 4. The four slices lie in patches over the whole device, interleaved with each other and with the memory unit, so their 512-bit staging rows travel far to the writer's four-way select.

## Other flows

Three other flows were tried on the same netlist beside the four seeds.

- The heap placer with a maximum density of 0.7 (`--placer heap --placer-heap-beta 0.7`), router1, seeds 1 to 4. Its placement estimates were lower (clk_engine 41.76 to 47.97 MHz, clk_mem 64.48 to 67.90 MHz), and routing was faster on two seeds of four (table above). Its seed 2 finished routing after 189 minutes, just after the table was taken:

```
clock                              achieved     target    slack  result
clk_bridge                         90.27 MHz 100.00 MHz -1.08 ns  MISSED
clk_engine                         53.68 MHz  50.00 MHz  1.37 ns  met
clk_mem                           101.47 MHz 125.00 MHz -1.85 ns  MISSED
link.side_clk[0]                  174.64 MHz 125.00 MHz  2.27 ns  met
link.side_clk[1]                  161.71 MHz 125.00 MHz  1.82 ns  met
clk_bridge           clk_engine            17.51 ns  10.00 ns  ABOVE
hold violations reported by nextpnr: 0
```

  Every other crossing was within its bound. The memory clock's 101.47 MHz is the best routed figure of any run, and the same crossing from clk_bridge to clk_engine is above its bound.
- router2 on six threads after the static placement of seed 1. Its overused wires fell from 98,369 in the first iteration to 22,554 in the eighth and then stayed between 22,167 and 23,064 up to the twelfth, when it was stopped.
- Regions for the four slices, one quarter of the centre each (x 2 to 94, y 23 to 93), added to the floorplan script, seed 1. Placement legalised with 11,643 to 12,687 cells in each slice region. The estimates were clk_engine 43.05 MHz and clk_mem 72.50 MHz, and both link SCLKs met 125 MHz. Its routing ran faster than any seed without them, with 85,932 arcs left after an hour against 124,370 to 173,706 for the committed flow. Regions that keep each slice together are the next step for routing time, since the congestion follows from the slices' rows crossing the device.

Earlier, a copy of the netlist of commit 3e01651 (88%) was started again on four seeds and stopped after the tables moved, and the four seeds of commit 5066845, whose slice alone missed 67 MHz in the deadline scanner, were stopped when the netlist of commit 150ae10 was ready.

## Not done

The committed seed 1 and seeds 2 and 3 did not finish routing, so the four-seed verdict of `make pnr-seeds`, the bitstream and `make io-check` on the committed seed were not run. The check of the I/O registers was run by hand on seed 4. The crossing from clk_bridge to clk_engine is above its bound and is not fixed.
