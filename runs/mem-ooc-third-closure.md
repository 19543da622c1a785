# Memory clock, third closure out of context

In the second full-size run the memory clock reached 85.68 MHz on seed 1 and 89.29 MHz at best.
The worst path on seed 1 ran from the burst register of the chip 0 controller through its bank
timers into the look-ahead precharge choice, with 7 LUT levels and 9.75 of 11.67 ns in routing.
Out of context the same chip block reached 144.76 to 161.84 MHz, with 34 register inputs behind
more than four LUT levels (up to 7) in the command choice, the beat prefetch and the beat FIFO
read side.

The per-chip block `cqe_memory_chip` (request and beat FIFOs, beat prefetch, controller) was
synthesized alone and placed and routed out of context on the LFE5U-85F, speed grade 7,
CABGA554, seeds 1 to 3 side by side, with `clk_mem` at 167 MHz and `clk_engine` at 67 MHz:

```
yosys -p "read_slang -D CQE_FPGA --top cqe_memory_chip $(yosys-config --datdir)/ecp5/cells_bb.v \
  fpga/ecp5_io_cells.v rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv rtl/wrap/*.sv \
  rtl/mem/cqe_memory_chip.sv rtl/mem/cqe_beat_prefetch.sv rtl/mem/cqe_sdram_controller.sv \
  rtl/mem/cqe_sdram_timer.sv; synth_ecp5 -nowidelut -top cqe_memory_chip; stat; write_json chip.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
  --freq 167 --pre-pack clocks.py --seed 1|2|3 --json chip.json --report chip.report.json
```

`clocks.py` holds `ctx.addClock("clk_mem", 167)` and `ctx.addClock("clk_engine", 67)`. LUT
levels were counted on the synthesized netlist by a script that walks back from every input of
every flip-flop and block RAM port clocked by `clk_mem` (a carry chain counts as one level).
The I/O registers of `cqe_sdram_io` are not in this block, because out of context they cannot
sit in I/O cells; every pad register is fed straight from a controller register.

## Cause and fix

The controller chose a command from the timers, the bank state and the request registers in one
cycle, issued it from registers in the next, and chose nothing while a command was being issued.
The choice therefore combined about thirty flags in one cycle. It now works in slots of four
memory cycles, one command at most per slot, and each cycle of the slot is one register stage:

```
cycle 0  row compares of current and next request per bank, bank and timer flags, column readiness
cycle 1  may access / precharge / activate (current), precharge / activate ahead, precharge all, refresh
cycle 2  choice, per-bank copy of the command for timers and bank state, request moves up
cycle 3  command in the pin registers
```

A timer reads ready three cycles ahead of the issue it allows, so a limit of T cycles loads
T - 3, and limits of four cycles or less hold by the slot. The timers count in thermometer code,
so that ready and every count bit are one lookup. A request moves up only at the end of an issue
cycle, the request FIFO ready is a register, and the dependency hold has one more stage. In the
beat prefetch the syndrome is summed over sixteen-bit chunks in one stage and decoded in two
halves in the next, the correction has a stage of its own, and the FIFO ready no longer waits
for valid. The controller also holds the other chip's issued counts once, because in the whole
design that chip sits at the far side of the device.

Since accesses stay eight cycles apart, whole lines prepared by the look-ahead still follow each
other without a gap. The controller testbench measures 96.0% of the bus cycles carrying data for
whole-line writes and 97.1% for reads with a row miss on every line, and 65% for single bursts.

## Figures

| Run | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | Inputs above 4 levels (deepest) |
|---|---|---|---|---|---|---|---|
| before | second closure | 144.76 | 161.84 | 159.77 | 2030 | 2196 | 32 (7) |
| 1 | four-cycle slots, flags and choice in separate stages | 159.39 | 161.37 | 163.91 | 2005 | 2276 | 110 (6) |
| 2 | FIFO ready without valid, masks a cycle ahead, read window flag | 159.01 | 157.23 | 165.40 | 2013 | 2276 | 112 (6) |
| 3 | per-bank command copy for the timers, bank select in the stage 1 flags | 162.89 | 161.52 | 165.15 | 1971 | 2292 | 31 (6) |
| 4 | row compares apart from bank flags, correction stage, power-up expiry without compare | 156.94 | 162.18 | 160.75 | 1992 | 2487 | 22 (5) |
| 6 | thermometer timers, registered request ready, hold one stage longer | 160.26 | 159.92 | 162.05 | 1893 | 2440 | 25 (5) |
| 7 | chunked syndrome, decoded correction, room without this cycle's handshakes | 162.05 | 160.80 | 160.08 | 1892 | 2614 | 41 (5) |
| 8 | parity kept out of the decoded correction | 164.85 | 165.73 | 165.15 | 1893 | 2614 | 12 (5) |
| 9 | other chip's count selected a stage before the subtraction | 161.55 | 160.93 | 162.47 | 1897 | 2664 | 25 (5) |
| 10 | issued counts incremented per slice, as committed | 160.15 | 162.95 | 165.51 | 1862 | 2664 | 41 (5) |

Fmax is `clk_mem` in MHz; `clk_engine` met 67 MHz on every run (172 MHz or more). Every run kept
4 DP16KD and 17 TRELLIS_DPR16X4; CCU2C went from 232 to 187. Run 5 was a level count only. Between
runs on the same kind of change the figures move by up to 5 MHz, which is the seed and mapping
noise seen in the second closure as well.

The worst path of run 8 on every seed, and of run 10 on seeds 2 and 3, is the block RAM of the
beat FIFO into the first prefetch register, with no LUT in it:

```
seed 1: beat_fifo.g_ebr.memory.storage.0.1 -> prefetch.raw_TRELLIS_FF_Q_81.M  6.07 ns, 5.05 logic, 1.02 routing
seed 2: beat_fifo.g_ebr.memory.storage.0.3 -> prefetch.raw_TRELLIS_FF_Q_69.M  6.03 ns, 5.05 logic, 0.99 routing
seed 3: beat_fifo.g_ebr.memory.storage.0.3 -> prefetch.raw_TRELLIS_FF_Q_66.M  6.05 ns, 5.05 logic, 0.99 routing
```

The block RAM clock to output time is 4.85 ns, which leaves 0.94 ns of routing at 167 MHz. On
seed 1 of run 10 the worst path runs from a register of the controller's write data path to the
beat take of the prefetch, 6.24 ns with 4 LUT levels and 4.95 ns of routing.
The first controller path before the change was `write_word_now` to `choose_ahead_activate`,
6.91 ns and 7 levels. To see the rest of the block, the same netlist was also built with the
beat FIFO in flops (16 entries) instead of block RAM, which removes only that path:

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| run 2, FIFO in flops | 171.17 | 166.03 | 173.40 |
| run 4, FIFO in flops | 169.46 | 176.96 | 182.92 |
| run 6, FIFO in flops | 172.15 | 181.59 | 176.58 |
| run 8, FIFO in flops | 163.83 | 174.61 | 186.71 |
| run 9, FIFO in flops | 184.54 | 166.47 | 174.83 |
| run 10, FIFO in flops | 195.12 | 190.11 | 196.31 |

Run 8 in flops missed on seed 1 by the dependency lead (a four-way select of the other chip's
16-bit count ahead of the subtraction), which run 9 selects a stage earlier. Run 9 missed on
seed 2 by the issued-count update (a four-way select of the count ahead of its increment), and
run 10 increments each count alone. In run 10 in flops the worst paths are 5.09 to 5.26 ns with
4 or 5 LUT levels and 3.6 to 4.0 ns of routing (dependency lead into the hold stage, request FIFO
read pointer).

## Logic levels

In run 10, 41 register inputs of the block are five LUT levels deep and none deeper (before the
change: 32 inputs at five to seven levels):

| Inputs | Where | Path |
|---|---|---|
| 16 | `cqe_count_send` of slice 0's issued count | 16-bit compare of the sent and target count ahead of the increment |
| 14 | beat FIFO read side in `cqe_async_fifo` | empty compare of the 10-bit pointers into the fetch, the read pointer and the RAM clock enable |
| 7 | controller | stage 1 flags through the may-issue logic of stage 2, the dependency lead into the hold stage, the request FIFO empty compare into the head valid flag |
| 4 | beat prefetch | 40-input parity over the chunk sums, the FIFO fetch into the count of beats taken |

Which inputs reach five levels changes from one synthesis to the next by a few tens, because the
mapper shares logic for area: run 8 had 12 such inputs and run 10, with one change to the count
increment, 41. The 30 inputs in the two wrappers are outside the files of this block.

## Read capture registers in the pads

The pads cannot be seen out of context, so a small top level was placed with the pins of
`fpga/cqe_top.lpf`: the whole memory unit with reads requested from a counter and the returned
data folded into the LED outputs, all clocks from `clk_osc`. `fpga/check_io_registers.py` on its
routed netlist found every SDRAM register in its I/O cell:

```
114 pins, registers in I/O cells: 114 output, 64 tristate, 64 input, 0 missing
```

With the read data left unused, as the consumer stub of the current top level leaves it,
synthesis removes the capture path and the same check fails with `64 input, 64 missing`. That
top level missed 125 MHz (it clocks the writer at 125 MHz too), which does not bear on the
packing.

## Not met or not checked

- 167 MHz is missed on every seed. Run 8 missed by 0.04 to 0.08 ns, only on the block RAM output
  path of the beat FIFO. The committed run 10 misses by 0.05 and 0.15 ns on that path (seeds 3
  and 2) and by 0.25 ns on seed 1 on a 4-level path from the controller's write data registers
  into the prefetch's beat take, 4.95 ns of it routing. The block RAM path needs the output
  register of the block RAM, or a prefetch register inside the FIFO wrapper, both outside this
  block. Without that path the block reaches 190 to 196 MHz.
- Four LUT levels at most is not met on 41 inputs (five levels), 11 of them in the controller and
  the prefetch, listed above.
- The whole design was not placed and routed with this controller, so the in-context memory clock
  is not known. No floorplan regions were tried.

## Block RAM output register and shallower crossings

The block RAM path was the worst path of the committed run 10 on two seeds, and it cannot be
shortened by placement, since nextpnr gives the DP16KD 4.80 to 5.05 ns from clock to output
without its output register. With `REGMODE_A` and `REGMODE_B` at `OUTREG` the speed grade 7
database gives 0.78 to 0.86 ns. Yosys does not infer that register, so `cqe_mem_dual` now takes
a parameter `OUTPUT_REGISTER` (default 0) and, with `CQE_FPGA`, places the block RAMs itself as
36-bit pseudo dual port memories with both output registers on, with a second enable
`read_output_enable` for the register. `cqe_async_fifo` passes the parameter on. With it the
output register is the FIFO head, the memory read stage holds the word behind it, and whether
words are waiting is a register set from Gray compares against the read pointer before and after
the fetch, so the fetch is one LUT of four flops. Only the beat FIFO of `cqe_memory_chip` sets
it. A first run with `REGMODE_B` alone still showed 4.85 ns on the EBR path, because the low
half of a 36-bit word leaves on the port A pins, whose timing follows `REGMODE_A`.

The other changes keep the cycle behaviour of every block. `cqe_count_send` loads the sent count
from a register holding sent + 1 and keeps its compare as two-bit pieces, so the compare only
drives clock enables. In the controller the test for a predecessor lead of zero is a register
beside the lead, and the last-word flag of a write beat is a register, so beat ready is one
LUT. In the prefetch the parity of the syndrome is summed from the data and stored check bits
directly. The FIFO fetch and the compare pieces carry `keep` attributes, because without them the
mapper merges them into five levels.

The block was built with the commands given above and levels were counted with the same script,
seeds 1 to 3, `clk_mem` 167 MHz, `clk_engine` 67 MHz:

| Run | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | Inputs above 4 levels |
|---|---|---|---|---|---|---|---|
| 10, rebuilt | committed third closure | 160.15 | 162.95 | 165.51 | 1862 | 2664 | 23 |
| 11 | beat FIFO with `REGMODE_B` only, registered fetch flag, sent + 1 register | 169.09 | 155.04 | 167.03 | 1871 | 2796 | 39 |
| 12 | `REGMODE_A` as well | 198.45 | 179.18 | 181.06 | 1871 | 2796 | 39 |
| 13 | predecessor flag, registered beat end, compare pieces in the count sender | 198.69 | 204.50 | 194.02 | 1865 | 2798 | 8 |
| 14 | parity summed apart, fetch and FIFO compares kept | 193.20 | 202.59 | 190.55 | 1868 | 2796 | 6 |
| 15 | FIFO compares in two-bit pieces | 196.70 | 199.16 | 207.73 | 1848 | 2796 | 5 |
| 16 | inferred read stage shared by both builds of the wrapper (the state delivered) | 189.18 | 179.82 | 201.29 | 1858 | 2796 | 6 |

Fmax is `clk_mem` in MHz. `clk_engine` met 67 MHz on every run (181 MHz or more). Every run kept
4 DP16KD, 17 TRELLIS_DPR16X4 and 187 CCU2C. The rebuilt run 10 reproduces the figures of the
table above exactly, but the level script counts 23 inputs at five levels on it, against 41 in
the record, which is the synthesis noise noted there. A trial that kept the three stage 2 flags
of the current request in the controller still left 5 inputs at five levels and was dropped.

Run 16 differs from run 15 only in how the wrapper source is arranged: the primitive is placed
in synthesis, or in a simulation that defines `CQE_PRIMITIVE_MODELS`, because the memory unit
testbench builds with `CQE_FPGA` but without the DP16KD model. The mapper gave 10 LUTs more.
Worst `clk_mem` paths of run 16:

```
seed 1: controller.write_word_now_..._Q_1 -> controller.pin_dq_TRELLIS_FF_Q_26.DI
        5.29 ns, 3 levels, 1.08 logic, 4.20 routing
seed 2: controller.pin_addr_next_LUT4_Z_9_D_LUT4_Z_D_TRELLIS_FF_Q -> controller.pin_addr_next_..._TRELLIS_FF_Q.DI
        5.56 ns, 5 levels, 1.50 logic, 4.06 routing
seed 3: controller.head_TRELLIS_FF_Q_4 -> controller.refresh_due_..._TRELLIS_FF_Q.DI
        4.97 ns, 4 levels, 1.29 logic, 3.68 routing
```

Seed 1 is the write word select into the data pad registers. The names on seeds 2 and 3 are
those the mapper gave to flops of the controller's slot stages, and both paths start at the
request head or a stage 1 flag. On run 15 the worst paths were of the same kind (5.08, 5.02
and 4.81 ns, 5 levels each), one of them through the empty compare of the request FIFO into
the head valid flag. No path through the beat FIFO block RAM is among the worst on any seed.

The six inputs still at five levels in run 16 are all in the controller: three behind the
13-bit row compare of the request head, one each behind the stage 2 flags of the current
request (`open_now` and `close_now`) into the look-ahead flags, and the head valid flag behind
the empty compare of the request FIFO. Which controller inputs land at five levels moves
between runs 13 to 16 with the mapping. The request FIFO is built in flops, and its empty
compare is combinational for every flop FIFO of the design, so it was left.

A write beat that enters an empty beat FIFO reaches the prefetch two memory cycles later than
before. The controller testbench shows no loss from it, and its bus figures are unchanged
(96.0% of the cycles for whole-line writes and 97.1% for reads on seed 1).

Not run or not checked: the whole design was not placed and routed, the bitstream of the block
RAM in this mode was not checked on hardware, and which port pins carry the low half of a
36-bit word follows the Yosys mapping and the primitive model, which nextpnr packs the other way
round for its own PDPW16KD cells. Since the FIFO writes and reads through the same mapping, the
order does not matter to it.
