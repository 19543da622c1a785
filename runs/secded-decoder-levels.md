# SECDED decoder levels behind the block RAM

The slice and the consumer reached the engine clock's out-of-context target of 67 MHz by less than 1% on their worst seeds (run record *Units out of context on the final RTL*). Their worst paths ran from a block RAM without output register through the SECDED decoder of the memory wrapper, ten or eleven LUT levels into a register. The decoder was rebuilt so that a data bit is corrected five LUT levels behind the RAM, and the staging RAM of the slice now uses it in place of its own decoder.

The units were run with `make -j3 build/ooc/slice/timing_seed{1,2,3}.txt` and `make -j3 build/ooc/consumer/timing_seed{1,2,3}.txt` (the `make ooc` flow: Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-0.11.1 `--out-of-context --placer static`, 67 MHz on `clk`, checked by `fpga/timing_summary.py`). "Before" is commit f992535, "after" commit 7d1abf7. Frequencies are in MHz as the timing summary reports them.

## Results

| Unit | Version | Seed 1 | Seed 2 | Seed 3 | LUTs on the worst path | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|---|---|
| slice | before | 67.90 | 68.11 | 68.44 | 11, 10, 10 | 7,626 | 264 | 4,187 | 32 |
| slice | after | 74.87 | 74.47 | 75.69 | 8, 8, 8 | 7,240 | 263 | 4,187 | 32 |
| consumer | before | 72.18 | 73.39 | 69.12 | 9, 9, 10 | 4,226 | 309 | 2,269 | 8 |
| consumer | after | 77.74 | 83.19 | 81.47 | 12 (register path), 6, 6 | 4,186 | 309 | 2,269 | 8 |

Every run met 67 MHz with no hold violation. The consumer's "before" row is its RTL with the queue read wait, whose seed 1 figure differs from the 67.53 MHz of the final-RTL record. One slice shrank by 386 LUT4.

## Cause

The decoder computed the syndrome from each check bit's mask and the overall parity over all 72 bits of the code word. Abc9 shares XOR terms between the eight trees and chains them. It is given no arrival time for the block RAM outputs (the DP16KD box has no timing), so these paths most likely look no longer to it than the module's register paths. On seed 1 of the slice the path ran through eight LUT levels of XOR before the compare flag and two after it:

```
Info:   clk-to-q  5.05  5.05 Source flush_fifo.g_bank[1].bank_memory.memory.storage.0.1.DOB17
Info:      setup  0.00  14.73 Source flush_fifo.read_data_TRELLIS_FF_Q_20.DI
Info: 7.33 ns logic, 7.39 ns routing
```

Kept wires on balanced pieces were tried first and did not help. Abc9 keeps a kept wire but remaps the cone before it freely, and in the slice a leaf of four code bits was still built three levels deep from XOR terms shared with other leaves (eleven LUT levels behind a block RAM at worst, ten at 304 registers).

## Fix

Every position with the top syndrome bit lies in the upper half of the code word, so the overall parity equals the parity of the lower half XOR that syndrome bit, and a bit at position p is corrected when the syndrome equals p and the lower half's parity equals the inverse of p's top bit. The decoder therefore forms the syndrome and the lower half's parity as three levels of 4-input XOR pieces: leaves of four positions, groups of four leaves, and a root per sum. Sums that cover the same positions share their leaves and groups, which gives 36 leaves and 16 groups for 64 data bits. The compare flags and the correction are built as before, on {lower parity, syndrome} in place of {parity error, syndrome}. With `CQE_FPGA` under synthesis each piece, compare flag and error flag piece is placed as a LUT4 with its truth table. In simulation and in the proof the same table is looked up in RTL.

The staging RAM of the slice had its own decoder of the same function, which was ten levels deep and became the slice's worst path once the wrapper's decoder was shorter (seed 1 69.57 MHz, seeds 2 and 3 72.37 and 72.39 MHz). It now instantiates `cqe_secded_decode`.

After the change the slice's worst paths end in the flush FIFO's double-error flag or the context collision register. They have one multiplexer between the block RAM and the decoder (the read-before-write bypass that Yosys adds for the two-port memory), five decoder levels, and two OR levels across the words and banks:

```
Info:   clk-to-q  5.05  5.05 Source flush_fifo.g_bank[0].bank_memory.memory.storage.0.0.DOB0
Info:      setup  0.00  13.36 Source flush_double_TRELLIS_FF_DI.DI
Info: 6.71 ns logic, 6.65 ns routing
```

In the consumer every register fed from a block RAM is now at most six LUT levels behind it. Its worst paths are the position RAM into the check's line counter carry chain (seeds 2 and 3) and, on seed 1, a register path from the totals write through the queue enable LUT RAM into its write data, twelve LUT levels with 9.91 of 12.87 ns in routing.

## Proof

`make secded-equiv` proves the decoder equal to the plain per-bit compare for every width from 1 to 64 bits, as written and with its pieces as LUT4 cells under the Yosys LUT4 model. The Yosys SAT pass did not finish within 30 minutes on the restructured XOR trees, so the outputs are ORed into one and proved zero with ABC's `iprove`, in about 2 seconds per form. The whole target takes 1 min 46 s, most of it in elaborating the 64 widths three times. The copy of the reference that never corrects bit 40 is still found different. A copy of the decoder whose LUT4 cells had bit 0 of every table inverted was also found different, by hand, once.

## Checks

On the RTL of commit 7d1abf7 (d8a6ab5 changes comments only), `make lint` reported no warning, `tb/unit/wrap/run.sh` passed, `make sim` passed its 39 scenarios (`SIM_PARALLEL=3`), and `tb/unit/slice/run.sh` passed on its four seeds, where the staging RAM's injected errors are counted as before, and its four planted faults were caught. `make synth` of the whole design gave 54,251 LUT4, 3,040 CCU2C and 36,509 FF (run D's netlist, two RTL changes earlier, had 55,858 LUT4), and `make pack` placed it in 65,077 of 83,640 logic cells (77%, 79% in run D).

## Not checked

Seeds beyond 3 and the other units that use the decoder (event unit, writer, trace, memory unit) were not run again. The whole design was not placed and routed with the new decoder.
