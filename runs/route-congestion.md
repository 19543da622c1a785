# Routing congestion at 79% logic use

Router1 took 85 to 202 minutes per seed in the sixth full-size run, and seed 3 of run D had 11,840 of about 274,600 arcs left after 202 minutes. This record finds where the router spends its effort, from nextpnr's own figures on one netlist, and tries floorplan changes against it.

The netlist is `make synth` of commit f992535 (66,776 of 83,640 TRELLIS_COMB cells, 79.8%; 187 of 208 DP16KD, 89.9%; 36,230 flip-flops). Every run used nextpnr-0.11.1 with the committed flow's placement settings (`--85k --package CABGA554 --speed 7`, `fpga/cqe_top.lpf`, `--placer static`, the floorplan script as `--pre-place`, router1 unless stated). Placement is deterministic: three placements of seed 3 with the committed script, one of them with `--threads 2`, gave the same figures at every annealing step. A placed design written with `--no-route --write` could not be routed again, since nextpnr packs the loaded design once more and stops (`Assertion failure: bel != BelId() (ecp5/pack.cc:2558)`), so every routing run placed afresh.

## Router figures with the committed floorplan

Arcs left on router1's progress lines against routing time, and against arcs routed including reroutes, which does not depend on the load of the machine (about 19 to 23 during these runs on 15 cores). Seed 1 was stopped after 22 minutes of routing.

| Routing time | Seed 3 | Seed 1 |
|---|---|---|
| 2 min | 230,565 | 215,472 |
| 5 min | 185,558 | 163,014 |
| 10 min | 151,183 | 114,237 |
| 15 min | 122,848 | 77,751 |
| 20 min | 93,065 | 54,573 |
| 25 min | 75,841 | - |
| 30 min | 59,862 | - |

Router2 (`--threads 2 --router2-heatmap`) on seed 3 reached these overused wire counts in its first six iterations, and was then stopped; the fourth full-size run saw it level out at about 22,500 from the eighth iteration on.

```
Info:     iter=1 wires=1184369 overused=98875 overuse=121018 archfail=NA
Info:     iter=4 wires=1258539 overused=34100 overuse=35262 archfail=NA
Info:     iter=6 wires=1278502 overused=22783 overuse=23244 archfail=NA
```

## Where the congestion lies

Router2's congestion-by-coordinate map of iteration 6, summed over each floorplan region (the overuse left when router1 starts its long tail):

| Area | Overuse | Share | Per tile | Logic cells used |
|---|---|---|---|---|
| slice 3 quarter (x 48-94, y 59-93) | 12,539 | 27.2% | 7.62 | 84% |
| slice 1 quarter (x 48-94, y 23-58) | 9,792 | 21.3% | 5.79 | 84% |
| SDRAM A (x 28-100, y 1-22) | 7,984 | 17.3% | 4.97 | 80% |
| slice 2 quarter | 5,242 | 11.4% | 3.26 | 77% |
| slice 0 quarter | 4,529 | 9.8% | 2.73 | 80% |
| SDRAM B (x 96-125, y 44-93) | 4,289 | 9.3% | 2.86 | 85% |
| outside the regions | 1,652 | 3.6% | 0.61 | 69% |

Tiles within three rows of a block RAM row (y 22, 46, 70 and 82) are 29% of the device and carry 48% of the overuse, 6.8 per tile next to the row against 2.7 away from it. The hottest tiles are (82,20), (83,21), (79,18) and (85,17), under row 22 where chip 0's, the link's and slice 1's block RAMs meet at the SDRAM A data pins, and (56,67) to (64,72), on row 70 in slice 3's quarter, where part of slice 2's staging block RAM sat. The congestion-by-net map puts 51% of the overuse on slice nets (slice 3 18%, slice 1 14%), 9% on the memory unit outside the chip blocks, 8% on the link, 6% on chip 0 and 6% on the trace. The worst single nets are wide-bus and control nets: the memory writer's line index enable (74), chip 0's beat data select (62), the memory stream reset (53), the engine reset fan-out (50) and slice 3's staging write data.

Block RAM of the committed placement (seed 3; seed 1 is alike):

| Unit | Block RAMs | Rows | Columns | In own region |
|---|---|---|---|---|
| slice 0 | 30 | 22 (10), 46 (20) | 4-69 | 19 |
| slice 1 | 30 | 22 (9), 46 (21) | 46-100 | 17 |
| slice 2 | 32 | 70 (21), 82 (11) | 4-82 | 23 |
| slice 3 | 32 | 70 (24), 82 (8) | 26-120 | 21 |
| trace | 32 | 70 (4), 82 (28) | 8-111 | - |
| chip 1 | 4 | 22 | 96-102 | 0 (22 rows from its region) |

The two block RAMs of one staging lane, which take the two halves of the same word, lie up to 72 tiles apart (slice 3, seed 3; slice 2 lane 0 has its halves at x 13 and x 69 of row 70). Row 46 holds only 20 block RAMs under each upper quarter, so slices 0 and 1 must spill to row 22, while rows 70 and 82 hold 40 under each lower quarter and are shared with the trace memory.

Synthesis merges the registers that hold the dispatched record in every slice: 357 flip-flops named in slice 1 (`write_stage`) drive the staging writes of slices 0, 2 and 3, and 256 of slice 3 (`decide_op`) drive slice 1. The floorplan script puts them in slice 1's and slice 3's quarters by name, so 269 nets, with 8 to 21 loads each, run from slice 1's quarter into all three others (about 25,500 of the placement's 600,000 tiles of half-perimeter wire length). Keeping one copy per slice (a keep attribute on the staging register) would remove them; that is an RTL change and was not made.

## Floorplan changes tried

| Try | Change | Result |
|---|---|---|
| 1 | slice block RAM constrained to its quarter's rows (upper quarters with row 22), SDRAM A x 44-75 y 1-21, SDRAM B x 113-124 y 50-91 | `ERROR: Unable to find legal placement for all cells` in strict legalisation (SDRAM B at 74% of its flip-flop sites) |
| 2 | as 1 with SDRAM A x 42-77 y 1-21 and SDRAM B x 106-124 y 56-93, and the merged slice registers (870 cells) in a region x 36-59 y 47-70 where the quarters meet | legalised, routes slower than the committed floorplan |
| 3 | block RAM of slices 2 and 3 and of the two chip blocks constrained, the SDRAM regions of try 2, no region for the merged registers (the committed `fpga/floorplan.py`) | legalised on seed 3, routes as fast as the committed floorplan in its first 7 minutes |

Try 2 brought the block RAM of slices 2 and 3 into their quarters (32 of 32 each, the half-perimeter wire length of their block RAM nets down from 62,796 to 45,164 on seed 1), but the upper slices' block RAM was pushed to row 22, the chip blocks' block RAM was pushed away (chip 1's to row 22, up to 89 tiles from its region), and the total half-perimeter wire length rose from 600,643 to 626,351. The router agreed:

| | Seed 3 committed | Seed 3 try 2 | Seed 1 committed | Seed 1 try 2 |
|---|---|---|---|---|
| left at 2 min | 230,565 | 237,907 | 215,472 | 233,330 |
| left at 5 min | 185,558 | 215,470 | 163,014 | 200,689 |
| left at 10 min | 151,183 | 187,194 | 114,237 | 169,535 |
| left at 15 min | 122,848 | 162,998 | 77,751 | - |
| left after 150,000 arcs routed | 186,800 | 196,092 | 184,043 | 188,782 |
| left after 200,000 arcs routed | 164,876 | 173,500 | 158,694 | 167,337 |

Try 3 keeps what try 2 gained in the lower quarters and gives each chip block's four block RAMs a region beside its logic (chip 1's lie at x 100 to 111 of rows 70 and 82, 3 tiles from its region on average, against 22 rows away before). Chip 0's logic spans 36 columns instead of 73. The upper slices' block RAM is left free and spreads more than before (slice 1 from x 15 to 96). Total half-perimeter wire length on seed 3 is 610,122 against 608,707. Router progress on seed 3:

| | Committed | Try 3 |
|---|---|---|
| left at 2 min | 230,565 | 225,725 |
| left at 5 min | 185,558 | 181,135 |
| left at about 7 min | 169,922 | 164,221 |
| left after 100,000 arcs routed | 215,908 | 213,641 |
| left after 150,000 arcs routed | 186,800 | 184,956 |

The machine was less loaded during try 3 (load about 10 against about 20), so the times favour it; at equal arcs routed it is 1% ahead, which is within what a seed changes.

## Cause

The overuse follows logic density, not distance. The static placer cannot reach its 70% target at 79.8% logic use, so it fills the slice quarters and SDRAM A to 80 to 84% with their own cells and with unconstrained link, memory unit, trace and event unit logic, while the area outside the regions stays at 69% and carries 3.6% of the overuse. The quarters of slices 1 and 3, the fullest, and the block RAM rows, at 90% block RAM use, are where router1 rips up most. Long nets from split block RAM and merged slice registers add to it, but moving them (try 2) lengthened other nets and made routing slower, and try 3 changed little. A floorplan alone therefore does not bring the router time down at this utilisation; spreading the unconstrained units out of the slice quarters, which have no room elsewhere, or a lower logic use is needed.

## Not done

No run of try 3 was routed to the end, none on seeds 1, 2 and 4, and none was checked for timing; its effect on the memory clock path inside chip 0's block, now confined to 36 columns, is not known. Seed 3 of the committed floorplan was still routing when this record was written (37,023 arcs left after 40 minutes). The router2 heatmaps were taken on seed 3 only, and on try 2 and try 3 not at all. The merged slice registers were not split in the RTL.
