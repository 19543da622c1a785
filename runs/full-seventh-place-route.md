# Seventh full-size place and route, registered handshakes and the pipelined writer

Two netlists were placed from clean clones with `make -k -j4 pnr-seeds` (static placer, router1, `fpga/floorplan.py`, `--detailed-timing-report`, no allow-fail or allow-unconstrained option). Both hold every RTL change since run D that targets the engine and memory clocks: the registered event request handshake with a holding and a skid entry per slice, the collision compares one stage later, the SECDED decoder built from LUT pieces five levels deep, the registered request FIFO valid and read capture enables of the SDRAM chip blocks, the link's memory-clock changes of its fourth closure, the PHY's registered soft reset, and the record and command buses loaded into each slice only on its own valid. They also hold the pipelined memory writer and the configure generation. The floorplan is the one of the run record *Routing congestion at 79% logic use*, with SDRAM regions sized to their blocks and block RAM regions for the lower slices and both chip blocks.

## Synthesis and packing

| | Run D (422efb9) | Run F (18f1ab8) |
|---|---|---|
| LUT4 | 55,858 | 57,305 |
| CCU2C | 3,035 | 3,059 |
| flip-flops | 36,505 | 40,830 |
| EBR | 187 | 187 |
| logic cells after packing | 66,672 (79%) | 68,187 (81.5%) |

The 4,300 added flip-flops are mostly the slices' own copies of the record and command pipeline, which synthesis had merged into one set in slice 1's quarter (357 flip-flops that drove all four slices). The pipelined writer adds about 2,000 LUT4 and the configure generation about 900, and the SECDED decoder saves about 390 per slice.

## Run E, commit a55448d

Run E was started at 03:03 UTC on the RTL of commit a55448d. The floorplan script gave 14,105 cells to the slice 3 region and about 11,400 to each of the others. The script joined each slice's new record flip-flop to the dispatch flip-flop that feeds it, which made one floorplan group of four slices per bus bit, and the majority rule gave 599 cells of each of slices 0 to 2 to slice 3. Seeds 2 to 4 were still in strict legalisation after 20 minutes. Seed 1 legalised and routed, with the placer estimating 42.56 MHz for clk_engine and 59.38 MHz for clk_mem:

| Routing time | Arcs left, run E seed 1 | Arcs left, old floorplan seed 1 (f992535) |
|---|---|---|
| 5 min | 174,075 | 163,014 |
| 10 min | 138,543 | 114,237 |
| 20 min | 69,698 | 54,573 |
| 28 min | 44,978 | not recorded |

All four seeds were stopped at 03:48 UTC when the floorplan script was fixed. Seed 1 was stopped by mistake together with the three seeds that had not legalised, so run E has no routed figures. The fix (commit 355d267) joins a flip-flop to its driver's group only through logic, because a flip-flop never packs with the flip-flop that feeds it. The slice regions then take 11,913 to 11,993 cells.

## Run F, commit 18f1ab8

Run F was started at 03:49 UTC on the RTL of commit 18f1ab8, which adds the two clock gates to run E's RTL. Seeds 1, 3 and 4 legalised in about eight minutes. Seed 2 was still in strict legalisation 99 minutes after it started and was stopped, so it has no placement. Placement estimates (MHz):

| Seed | clk_engine | clk_mem | side_clk[0] | side_clk[1] | clk_bridge | wire length |
|---|---|---|---|---|---|---|
| 1 | 40.20 | 73.58 | 168.83 | 167.73 | 85.53 | 656,674 |
| 3 | 40.71 | 67.90 | 164.88 | 179.60 | 87.84 | 654,340 |
| 4 | 46.20 | 69.93 | 143.10 | 162.97 | 73.71 | 654,599 |

Run E's seed 1 and the placements of the congestion record came to 601,000 to 611,000, so the placement of run F is about 8% longer. Each seed has about 290,800 arcs, against 274,600 in run D. Arcs left:

| Routing time | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| 10 min | 222,058 | 208,745 | 219,141 |
| 30 min | 181,303 | 159,621 | 166,194 |
| 60 min | 138,818 | 105,126 | 108,349 |
| 80 min | 106,112 | 85,060 | 82,927 |
| 120 min | 76,950 | 54,620 | 55,365 |
| 155 to 159 min | 62,089 | 40,892 | 42,373 |

A third placement of run F's netlist (run G) gave groups that two regions claim equally no region at all, which left the shared-bus flip-flops free. Its seeds 1 and 3 were still in strict legalisation after 25 minutes and were stopped.

No seed of run F finished routing before the run was stopped: after 138 to 142 minutes of routing, seeds 1, 3 and 4 had 69,616, 49,093 and 46,705 arcs left and were removing only a few hundred a minute. Run F therefore has no routed clock figures, no hold check, no crossing table, no placement picture, no I/O register check, no FPGA-side I/O budget figures and no bitstream. The routed figures of the README stay those of run D.

## What limits the run

Routing is slower than in run D and placement longer, at 81.5% logic use against 79%. Three placements of this netlist (seed 2 of run F and seeds 1 and 3 of run G) and three of run E did not pass strict legalisation within 20 to 99 minutes, while run D's netlist legalised on every seed with the larger SDRAM regions. The SDRAM regions of this floorplan were sized on run D's netlist, and the chip blocks and the slices have grown since. The next run needs either less logic (the writer, the consumer and the link are above their unit estimates) or the larger SDRAM regions back, with the block RAM regions kept.
