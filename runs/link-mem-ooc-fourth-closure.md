# Link memory clock, fourth closure out of context

After its third closure the link's memory-clock part reached 139.55, 161.08 and 155.23 MHz on
seeds 1 to 3 of `make ooc` against 167 MHz, and 163 of its memory-clock register inputs sat
behind more than four LUT levels. A hundred of them were in the read side of the lane FIFOs,
six at the record memory behind its SECDED encoder and five at the read count behind its Gray
conversion.

## Cause

The mapper (abc9 in `synth_ecp5`) takes the deepest cone of the whole netlist as its delay
target and then deepens other cones up to that depth wherever a deeper form saves LUTs. Out of
context the deepest cone is the SECDED decoder of the record FIFO on the engine clock, six and
seven levels from the block RAM to the output buffer (`lev = 7` and `Del = 3360.00` in the ABC
log of the netlist before, `lev = 7` and `Del = 3390.00` after). A Gray conversion, a parity tree or a long AND maps as a chain when it has that slack, so
the memory-clock cones that had five or more levels changed from one version to the next. Kept
wires did not stop it: a Gray conversion cut into kept groups of four bits still came out at
three levels where two suffice, and the sequence compare of the group, kept in 2-bit pieces,
came out at six. Only a register bounds a cone.

An experiment outside the flow confirmed the cause. An intermediate RTL with the registered lane
FIFO flag was read with `read_slang --keep-hierarchy` and synthesized twice: flattened as usual
it had 150 inputs above four levels, and with the record FIFO kept as a module of its own
through `synth_ecp5`, so that the mapper handles it apart, 41, because the rest of the link then
had a target of five levels.

## Fix

Each cone that the placer put on the critical path was cut by a register:

| Where | Before | After |
|---|---|---|
| lane FIFO read side | Gray conversion and pointer compare in front of the fetch and the count | `EMPTY_REGISTER`: the waiting flag registered from Gray compares before and after the fetch, the converted write pointer registered |
| record memory write | 64-bit SECDED encoder between the group's write register and the block RAM | write stage holding the parity of each 16-bit part per check bit, `cqe_mem_dual` without ECC, two `cqe_secded_decode` cells and the wrapper's counters in the record FIFO, commit count through the same stage |
| read count for the credit limit | conversion into the receiver's register | `cqe_count_receive` with `SPLIT`: Gray word and group parities registered, one level after |
| slot flags of a side | 10-bit compares on the head registers, then a 10-lane AND | idle and header flags formed as the head loads |
| return link lookup | byte selection register, then the sub-block tables | byte selected into a register a cycle ahead from a second count, tables for both values of bit 4 and of the control flag before the byte register, one select after |
| deskew search | state, settle count and window compare in one next-state function | end of settling and end of window kept as flags |
| group slot take | take decided from mode, slot_ready and header, fanned out to over 600 enables | take flags registered from the next state, position loaded in every cycle, second slot half while it waits, CRC halves from the slot register, so the take reaches the 144 carry enables |
| group sequence compare | 32-bit compare of both candidates into one register | two registered halves, joined where used |

The lane FIFO count now lags the synchronized write pointer by one more cycle, so the pointer
crossing hides up to three symbols. The specification's bound for a lane FIFO goes from 13 to
14 of 16 words, a margin of two. The count can only read low, so the check that three symbols
are there stays safe. A record reaches the memory one cycle later, and the commit count with
it. The return link and the deskew keep their cycle behaviour exactly.

## Runs

RTL of commit 7f26eed, `make build/ooc/link_mem/net.json` and
`make -j3 build/ooc/link_mem/timing_seed{1,2,3}.txt` (Yosys 0.69, nextpnr-0.11.1, static
placer). Before is the base commit f992535. Its memory-clock link RTL is that of the units run
of b014412 (the PHY change of 06b3e86 lies outside this top), and it gives the same figures.

| Seed | clk_mem before | clk_mem after | Worst path after |
|---|---|---|---|
| 1 | 139.55 | **176.03** | check flags through the header check into a status register enable, 3 LUT levels, 4.60 of 5.68 ns routing |
| 2 | 161.08 | 162.68 | sequence half compare through the header check into the error flag, 6 LUT levels, 4.44 of 6.15 ns routing |
| 3 | 155.23 | **180.64** | sequence half compare, 5 LUT levels, 4.04 of 5.54 ns routing |

The side clocks stay at 173.28 to 188.93 MHz and the engine clock at 79.51 to 84.55 MHz. Every
crossing is within its bound and nextpnr reports no hold violation on any seed.

```
clk-to-q  0.46  0.46 Source receiver.group.check_sequence_half_TRELLIS_FF_Q.Q
logic     0.21  1.51 Source receiver.group.header_checked_LUT4_Z_C_LUT4_Z.F
...
logic     0.21  6.03 Source receiver.deskew.slot_bad_TRELLIS_FF_DI_Q_LUT4_B.F
setup     0.00  6.15 Source receiver.deskew.slot_bad_TRELLIS_FF_DI_Q_LUT4_B_Z_TRELLIS_FF_DI.DI
1.71 ns logic, 4.44 ns routing                                   seed 2, the error flag
```

Levels were counted as in the third closure, with a LUT4 or a LUT RAM read as one level and a
carry chain as one level where a signal enters it, now by `fpga/lut_levels.py` (`--top
cqe_link_mem_ooc --clock clk_mem`). On the netlist before it finds 163 inputs above four
levels, against 161 in the third closure's count of its own netlist.

| Where the path ends | Before | After |
|---|---|---|
| lane FIFO wrapper | 100 | 0 |
| side logic | 21 | 2 |
| deskew | 2 | 1 |
| group check | 18 | 19 |
| return link | 11 | 0 |
| record memory EBR | 6 | 0 |
| read count register | 5 | 0 |
| total at 5, 6 and 7 levels | 124, 36, 3 | 20, 2, 0 |

| Part | LUT4 | CCU2C | TRELLIS_FF | LUT RAM | EBR |
|---|---|---|---|---|---|
| before | 3,740 | 608 | 4,624 | 60 | 4 |
| after | 3,852 | 608 | 5,269 | 60 | 4 |

The 645 flip-flops added are mainly the read sides of the 20 lane FIFOs (the next pointer, two
Gray pointers, the flag and the converted write pointer, 21 each), the write stage of the record
FIFO (128 data bits, 64 parities, address, commit count), the four table lookups of the return
link and the head flags.

## Checks

The lane, PHY, receiver (12 seeds) and record FIFO tests of `tb/unit/link/run.sh` pass, and the
script's two planted faults in the record FIFO are caught. `tb_wrap` now also runs a flop FIFO
with the registered flag, with a reader faster than its writer for the first thousand words,
and compares the split count receiver with the direct one a cycle later. Its script plants a
flag that ignores the fetch and a lost group parity, caught as `FAIL flop fifo count 0 with 3
written and 1 read` and `FAIL split count 68 against 64`. The group checks in simulation that
its registered take flags equal slot_ready in each mode, and a copy without the take term in
the next state stops tb_link_receiver at 1.58 us. The new return link was compared cycle by cycle
with the old one over 40,000 cycles with a reset and running toggled, with no difference. A copy
with the select bits swapped gave 22,460 differences and one without the status bypass 1,464.
The new deskew was compared with the old one over 200,000 cycles of random flags with 1,196
release cycles, with no difference, and a copy that closes the window a cycle early gave 4,648. These comparisons were
run from the build folder and are not committed.

## Simulation

`make sim SIM_PARALLEL=3` passes 38 of the 39 scenarios. consumer_reset_memory fails on seed 1,
and on seed 3 run alone (seeds 2 and 4 pass), with the memory unit's own check:

```
[258724033] %Error: cqe_memory.sv:454: Assertion failed in tb_top.dut.memory.unnamedblk3:
  memory read beat of chip 1 overwrites a waiting beat
```

The base commit passes this scenario on seeds 1 to 3, and so does the base commit with only the
two changed wrappers, on seeds 1, 3 and 5 with the same record, line and event counts as the
base, so the wrappers do not change the memory unit. The link changes move the records by a few
memory cycles, which moves the consumer's reads against the memory reset of the scenario. A
candidate cause, not analysed further: the read-data FIFO's write side is reset by memory_rst_n
at once, while the pending beat registers and the check stay out of reset until the controllers
have drained for 12 cycles, so a beat that a controller returns in that time meets a full
pending register that the FIFO no longer takes. The file belongs to the memory unit and was
not changed here.

## Remaining paths

The group's error decision and sequence compare keep five and six levels, and seed 2 misses by
0.16 ns. The error flag takes about 19 flops (check flags, sequence halves, credit outcome,
header CRC, mode, alignment), so it needs three levels at least. A register inside it would act
on an error a cycle later than the specification's section on commit and replay allows, and a
mapper target per clock or a shallower record FIFO decoder lies outside the link. In the whole
design the memory clock is asked for 125 MHz (8 ns), and these paths take 6.15 ns alone, so they
cost nothing there unless the placement adds 1.85 ns.

## Units that share the wrappers

The memory unit, the SDRAM chip block and the trace use `cqe_async_fifo` and
`cqe_count_receive` in their default forms only, whose logic is unchanged apart from the unused
read count of the write-beat FIFO. They were placed and routed again out of context with
`make -j3 build/ooc/{memory,memory_chip,trace}/timing_seed{1,2,3}.txt`, and every clock is met
on every seed:

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Before (units run of b014412) |
|---|---|---|---|---|---|
| memory unit | clk_mem | 182.42 | 180.02 | 183.59 | 178.95, 163.69, 171.61 |
| memory unit | clk_engine | 69.13 | 69.42 | 73.42 | 69.37, 74.23, 73.57 |
| SDRAM chip block | clk_mem | 201.21 | 192.46 | 198.37 | 184.98, 182.22, 199.92 |
| SDRAM chip block | clk_engine | 187.51 | 183.32 | 179.76 | 189.11, 187.69, 176.80 |
| trace | clk_engine | 74.84 | 76.93 | 73.44 | the same |
| trace | clk_bridge | 166.83 | 166.83 | 163.48 | the same |

The memory unit's seed 2 now meets 167 MHz. With unchanged logic this is placement variation
from the renamed wrapper cells, not a gain.

## Whole design

`make synth` of the RTL of commit 7f26eed finished without an ABC failure in 7 minutes 17 seconds. The
link unit takes 6,986 LUT4s, 616 carry cells and 6,966 flip-flops (6,815 LUT4s in run D of the
sixth full-size run), and the flat netlist 56,025 LUT4s and 37,152 flip-flops (55,858 LUT4s in
run D).

## Not checked

No whole-design place and route was run with these changes, and `make pack` was not run. Four-state simulation of the new
link was not run. The slice, consumer and other units that use `cqe_secded_encode` are not
affected, because the encoder itself was not changed.
