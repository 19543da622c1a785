# Memory writer, third closure out of context

In the second full-size place and route the engine clock met 50 MHz by only 0.61 to 2.05 ns.
On every seed its worst path ran from a slice's staging block RAM through the SECDED decoder of
the staging wrapper and into the writer's four-way staging select (17.95 ns on seed 1). The slice
now registers the decoded staging word, so `stage_data` is valid two engine cycles after the
cycle of `stage_read` instead of one, and the writer waits the extra cycle in a new state
(`FETCH_DECODE`) between the staging read and the cycle that takes the full-entry row. The mini
row is read one cycle after the full-entry row, as before, and is taken in the first beat cycle.
A flush job now takes one cycle more (8 engine cycles for one line, 12 for two).

The same change set moves event writes to single bursts, adds single-burst reads and the restart
pulse to the consumer read port, puts the release queues in block RAM with SECDED, and makes
the memory unit's reset crossings start at a flop. The writer was timed alone before and after.

```
yosys -p "read_slang -D CQE_FPGA --top cqe_mem_writer rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv \
  rtl/wrap/*.sv rtl/mem/cqe_mem_writer.sv; synth_ecp5 -nowidelut -top cqe_mem_writer; stat; write_json writer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
  --freq 67 --seed 1|2 --json writer.json --report report.json
```

## Figures

| Run | Seed 1 | Seed 2 | LUT4 | CCU2C | FF | LUT RAM | EBR | Logic cells |
|---|---|---|---|---|---|---|---|---|
| before (commit 74dc367) | 73.12 | 71.62 | 4,447 | 227 | 1,643 | 48 | 6 | 5,383 |
| after | 75.10 | 75.44 | 4,545 | 243 | 1,772 | 0 | 7 | 5,233 |

Frequencies are in MHz, the last figure nextpnr prints. LUT4, CCU2C, FF, LUT RAM
(TRELLIS_DPR16X4) and EBR are from the Yosys statistics and logic cells are the TRELLIS_COMB
count of nextpnr. The 48 LUT RAM cells of the four release queues are gone, and their 64 entries
of 10 bits per slice now sit in one DP16KD with SECDED, which is the seventh EBR. The head of
each queue is held in a register and refilled in a slot that visits the slices in turn.

Before and after, the worst path of the writer alone is the replay log read into the job
registers after a memory reset, not the staging select:

```
after, seed 1:
clk-to-q  4.85   4.85 Source replay_log.memory.storage.0.1
setup     0.00  13.32 Source job_flush_TRELLIS_FF_Q_21
before, seed 1:
clk-to-q  4.85   4.85 Source replay_log.memory.storage.0.1
setup     0.00  13.68 Source job_flush_TRELLIS_FF_Q_43
```

Out of context the staging inputs are ports, so this run cannot show the path from a slice.
The writer was therefore also placed once (seed 1) with a register in front of each of the four
`stage_data` inputs, standing for the new register in the slice. It reached 76.59 MHz, and its
worst path was again the replay log read (13.06 ns), so the register to select to record path is
shorter than that.

## Crossings

The whole-design run reported 8.95 ns from clk_engine to clk_mem on seed 1, against the bound of
8 ns. The path started at the top-level engine reset flop, crossed the device (5.61 ns of
routing), went through a LUT in the memory unit and ended at the reset input of the issued-count
reset synchronizer (7.92 ns of routing in all):

```
clk-to-q  0.46  0.46 Source rst_engine_n_TRELLIS_FF_Q.Q
routing   5.61  6.07 Net rst_engine_n (28,88) -> (85,33)
logic     0.21  6.28 Source memory.rst_engine_n_LUT4_D_1.F
routing   2.31  8.59 Net memory.rst_engine_n_LUT4_D_1_Z (85,33) -> (119,29)
setup     0.36  8.95 Source memory.count_reset.stage_TRELLIS_FF_Q_1.LSR
```

The engine reset now passes one flop of the memory unit (`engine_reset`) before it feeds the
synchronizers of the memory clock, the FIFOs and the issued-count reset, and inside the memory
side it is combined with the memory reset only after synchronization. The memory reset leaves
for the engine clock from one flop (`memory_reset`) instead of an AND of two flops. Both flops
are active high. A first version used an active-low flop, and Yosys put an inverter LUT between
it and every reset input it fed, because the ECP5 flop reset is active high. The read beats now
leave the memory unit from an engine clock register behind the read-data FIFO.

The memory unit was placed alone on seed 1 with `clk_engine` at 67 MHz and `clk_mem` at 167 MHz,
with plain registers in place of the SDRAM pad cells, which out of context cannot be packed into
I/O cells:

```
yosys -p "read_slang --top cqe_memory ... rtl/mem/*.sv; synth_ecp5 -nowidelut -top cqe_memory; ..."
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
  --freq 167 --pre-pack clocks.py --seed 1 --json memory.json --report report.json
```

| Version | clk_engine to clk_mem | clk_mem to clk_engine | Worst engine to memory path |
|---|---|---|---|
| active-low reset flop | 1.91 ns | 2.14 ns | reset flop, inverter LUT, issued-count reset synchronizer |
| active-high reset flops | 2.26 ns | 1.98 ns | reset flop, FIFO reset LUT, read-data FIFO write-side synchronizer |

```
clk-to-q  0.46  0.46 Source engine_reset_TRELLIS_FF_Q.Q
logic     0.21  1.44 Source engine_reset_LUT4_D.F
setup     0.36  2.26 Source read_fifo.write_reset.stage_TRELLIS_FF_Q.LSR
```

The remaining LUT is the AND of the two side resets inside the asynchronous FIFO cell. Out of
context the unit is compact, so these delays say nothing about the whole design, where the
8.95 ns came from 5.61 ns of routing across the device before the memory unit. The whole design
was not placed and routed again, so the crossing delays after the change are not known.

## Testbench

`tb/unit/mem/run.sh` passes in all six configurations with the new staging latency, single and
whole reads, event entries read back as single bursts, and a third memory reset while a read has
returned part of its beats. It ran against the SDRAM controller of the tree with single-burst
requests. Each of the 16 planted faults is caught, the three new ones with:

```
caught stage_early: 20983500 ERROR chip 0 line 00002000 byte 0: got 0c expected 04 (queue 4)
caught event_whole_line: 21663500 ERROR chip 1 line 00080000: event burst at column 8 for entry 1
caught reads_never_close: 388870000 ERROR read taken while the memory side is down or before its restart
```

| Configuration | Lines | Events | Reads whole / single | Reads repeated after a restart |
|---|---|---|---|---|
| full | 2,489 | 264 | 156 / 229 | 0 |
| small | 11,924 | 663 | 1,080 / 1,231 | 0 |
| reset, after the engine reset | 2,513 | 245 | 298 / 406, counted over the whole run | 0 |
| memory | 5,018 | 526 | 333 / 421 | 8, one with beats returned |
| aged | 32,834 | 1 | 4,089 / 4,096 | 0 |

In the small configuration 8 of 77 aged predecessor numbers were held by the window. Its
aliased rounds first found no held number at all, because the slower merge let the
other chip catch up, and the testbench now counts the lines that flushes already waiting in the
slice will push to the other chip when it picks the aliased moment.

With the staging register of the slice and the single bursts of the controller in the tree,
four top-level scenarios were run with `make sim-one SCENARIO=name BUILD=build/memwriter`:

```
PASS smoke (4 s) records 19 lines 10 events 0 mismatches 0 order 0 sdram 0/0
PASS runs_one_to_eight (5 s) records 130 lines 55 events 2 mismatches 0 order 0 sdram 0/0
PASS reset_memory_events (21 s) records 384 lines 384 events 384 mismatches 0 order 0 sdram 0/0
PASS reset_memory (10 s) records 500 lines 213 events 8 mismatches 0 order 0 sdram 0/0
```

## Not checked

The whole design was not synthesized or placed, so the staging path from the slice register and
the crossing delays are not measured in place. The other top-level scenarios were not run. Only seeds 1 and 2 were run for the writer and
seed 1 for the memory unit. The rate runs were not run, so the cost of the extra cycle per flush
job and the gain of single-burst events are not measured.
