# Link memory clock, third closure out of context

The memory clock missed 125 MHz in the second full-size place and route (85.68 MHz on the
committed seed, 89.29 MHz at best), with paths of six and seven LUT levels and over 9 ns of
routing. On seed 3 the worst path lay inside the link's deskew, whose decision read the heads and
fills of all 20 lane FIFOs in one cycle and drove every read pointer back, from the left lanes to
the right ones.

## Cause and fix

The memory-clock logic of the receiver is now split by side. `cqe_link_side` keeps the read ends
of its ten lane FIFOs, a head register per lane, the side flags (all held, any held, all lanes
three deep, all locked) and its half of the slot, all registered before they leave the side. The
deskew control in the middle registers the side flags once more and sends its state and a read
command back, which each side registers on arrival. A lane FIFO carries an eleventh bit that marks
K28.3, formed on the write side, so the head register takes it without a compare. The search
ignores the flags for three cycles after a drain or release, which is the delay of the hop back
and the two flag registers, so the window is still 16 memory cycles from the first hold. Slots are
read at most every other cycle while every lane holds three symbols four cycles earlier; the
specification's section on the lane FIFO derives the new bound of 13 of 16 words.

The group check got the same treatment where a path exceeded four levels: the idle and header
flags of each character are formed in the side, the CRC of each half slot is folded in four
registered parts of 20 bits, the header CRC is compared a cycle later, the credit outcome is
registered ahead for a take or none in the last cycle, the sequence compares run against both
candidate values with the select after them, and an error is acted on from a register a cycle
later. The return link looks up the sub-block tables a cycle ahead of the disparity forms and
decodes its byte selection from the next count. The new transmitter was compared cycle by cycle
with the old one over 40,000 cycles with a reset (no difference; a copy with the old select timing
gave 20,349 differences), and the split encoder with the old one over all 1,024 inputs (no
difference).

The mapper chained the two sequence compares, the header CRC compare and the CRC state fold into
six and seven levels although each fits in three or four, so those are built from kept 2-bit and
4-bit pieces.

## Runs

The netlist is `cqe_link_receiver` with `cqe_link_tx` on the memory clock, the output DDR cells
replaced by plain flops in a top module in the build directory, so that the return link is timed
without pins.

```
yosys -p "read_slang -DCQE_FPGA --top cqe_link_mem_ooc <packages, rtl/wrap cells, rtl/link \
  memory-clock files, top>; synth_ecp5 -nowidelut -top cqe_link_mem_ooc -json net.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed N \
  --threads 1 --freq 167 --json net.json --report report_N.json
```

Levels were counted on the synthesized netlist between memory-clock flops, with a LUT4 as one
level and a carry chain as one level on entry.

| Netlist | Seed | clk_mem | Worst path |
|---|---|---|---|
| before | 1 | 140.96 | deskew slot into the group's misplaced-character check, 6 cells |
| before | 2 | 134.70 | group check into the sequence compare, 7 cells |
| before | 3 | 124.81 | CRC data fold, 7 cells |
| after | 1 | 155.81 | return link table lookup, 7 cells |
| after | 2 | 143.47 | return link table lookup, 7 cells |
| after | 3 | 148.50 | group slot take into the enables of the gear registers, 3 cells and 5.65 ns of routing |
| after, FIFO wrapper copy | 1 | 147.93 | group write data through the SECDED encoder of the record memory, 5 cells |
| after, FIFO wrapper copy | 2 | 157.26 | return link table lookup, 7 cells |

The wrapper copy rows were run on the design before its last change, in which the return link's
byte selection was rewritten from a loop to an explicit AND-OR for Icarus. That version reached
156.23, 151.22 and 146.20 MHz on seeds 1 to 3 with the delivered wrapper. The figures move by
about 10 MHz between versions that differ only in how the mapper shares logic.

```
clk-to-q  0.46  tx.encode_data_TRELLIS_FF_Q_7
logic     1.80  tx.table_alternate_low_LUT4_Z_C_LUT4_C_A_LUT4_D_Z_LUT4_Z_1
...
setup     6.97  tx.lookup_six_TRELLIS_FF_Q_2                                  7 LUT cells, seed 2

clk-to-q  0.46  receiver.group.write_data_TRELLIS_FF_Q_52
logic     5.25  receiver.record_fifo.record_memory.store_in_LUT4_Z            5 LUT levels
setup     6.76  receiver.record_fifo.record_memory.storage.0.3                wrapper copy, seed 1
```

Endpoints above four LUT levels, counted on the synthesized netlist:

| Where the path ends | Before | After | After, FIFO wrapper copy |
|---|---|---|---|
| lane FIFO wrapper (`cqe_async_fifo` read side) | 100 | 100 | 4 |
| deskew and side logic | 49 | 21 | 7 |
| group check | 46 | 18 | 20 |
| return link | 21 | 10 | 11 |
| record memory EBR (SECDED encoder of `cqe_mem_dual`) | 6 | 6 | 5 |
| read count register (Gray conversion of `cqe_count_receive`) | 5 | 5 | 5 |
| other | 5 | 1 | 1 |
| total at 5, 6 and 7 levels | 172, 38, 22 | 91, 60, 10 | 43, 6, 4 |

The lane FIFO wrapper compares the read pointer with the write pointer converted from Gray in the
same cycle and feeds the result into the fetch and the pointer increment (six levels). The copy
in the build directory registers the converted write pointer and the empty flag, with both
outcomes of a fetch compared ahead, as the wrapper's write side already does; the side logic then
also drops to two endpoints above four levels, because its head registers take the FIFO's valid
flag. The SECDED encoder of the record memory sits between the write data register and the EBR
and takes five levels. The Gray conversion of the read count is mapped as a chain of seven. These
three are wrapper cells and were left unchanged. Within the link, the group's error decision and
record check and the return link's table lookup keep five to seven levels: each is a function of
at most ten inputs, but the mapper fills every cone up to the depth of the deepest one, so the
remaining paths move between them from one change to the next.

| Part | LUT4 | CCU2C | TRELLIS_FF | LUT RAM | EBR |
|---|---|---|---|---|---|
| receiver and return link, before | 3,630 | 608 | 3,533 | 60 | 4 |
| receiver and return link, after | 3,655 | 608 | 4,363 | 60 | 4 |

The 830 flip-flops added are mainly the eleventh FIFO bit, the head registers, the second slot
register and the registered CRC parts.

## Floorplan regions

A pre-place script with `ctx.createRectangularRegion` and `ctx.constrainCellToRegion` was tried on
seed 1 with each side's memory-clock logic in a rectangle at its edge (x 2 to 24 and 101 to 123,
y 5 to 40 out of context) and the deskew, group check and record FIFO write side at the top middle
(x 40 to 85, y 2 to 30).

| Netlist | Placer | Cells constrained | Outcome |
|---|---|---|---|
| whole design of the second full-size run | static, `--no-route` | 11,176 by name, lanes included | strict legalisation of 58,938 cells reached after 7.5 minutes, no progress in the next 16, stopped |
| link memory clock, after | static | 9,265 by name | no progress 3 minutes into strict legalisation, stopped |
| link memory clock, after | heap | 9,265 by name | `Unable to find legal placement for cell '$nextpnr_CCU2C_312$CCU2_COMB0' ... after 13271553 attempts` |
| link memory clock, after | heap | 9,893, carry chains whole | the same error |
| link memory clock, after | static | 9,765, every group that the packer keeps together whole, by the method of the run record *Floorplan regions with the static placer* | no progress 13 minutes into strict legalisation, stopped by its time limit |
| whole design with this change | static, `--no-route` | the SDRAM regions of the flow's pre-place script and 9,604 link cells by the same method (sides at x 2 to 26, y 31 to 52 and x 100 to 124, y 8 to 43, return link at x 2 to 20, y 23 to 30, middle at x 66 to 99, y 2 to 30) | strict legalisation of 76,351 cells reached after 13 minutes, no progress in the next 12, stopped; the same netlist with the SDRAM regions alone legalised within 2 minutes |

A group that the packer keeps together (a LUT and the flip-flop on its output, a carry chain)
and that is split between a region and none never legalises, which the run record *Floorplan
regions with the static placer* found for the SDRAM regions; the failing chain above is the read
count of a lane FIFO, whose output flip-flops are named after the side and whose chain cells are
not. The static placer has a second limit: its global placement has no region term, so every cell
starts near the centre and moves only by wirelength and density, and regions are tested only in
the strict legaliser. That legaliser tries random locations around the solver position, widens
the radius by one after ten tries per unit of radius, and rejects every bel outside the cell's
region without clamping the search to it. A cell that the solver leaves far from its region costs
a number of tries that grows with the square of the distance. Out of context nothing anchors the
sides at the edges, so the side regions there are 40 to 50 tiles from where the solver puts their
cells. In the whole design each side is pulled to its edge by its IDDRX2F cells, yet the run with
link regions did not legalise either, and no cause beyond these two was found. Link regions are
therefore left out of the pre-place script for now; the split by side no longer needs them to keep
the cross-side paths short, because only registered flags, commands and slot halves cross.

## Not checked

No whole-design place and route was run with these changes, so the effect on the 85.68 MHz of the
committed seed is not known. Hold was not examined. The 167 MHz target is not met out of context
(143.47 to 155.81 MHz after the change); the limits are the return link's table lookup, the SECDED
encoder of the record memory, the group's record check and the fan-out of its slot take. The
engine clock is reported at the common 167 MHz constraint and only compared with its 50 MHz
requirement by hand. Four-state simulation of the new link was not run; Icarus compiles it, and the
split encoder and the new transmitter match the old ones in Icarus as well. The link unit tests
pass (receiver on twelve seeds, lane and PHY tests, record FIFO reset sweep on four seeds), and the
link trial of the stimulus unit test passes against the stimulus board model of the last commit.
