# Queue slice out of context, tables in block RAM

The flush FIFO, event FIFO, deadline table and opening order of the slice moved from SECDED LUT RAM (`cqe_lutram_ecc`) into block RAM through `cqe_mem`, to bring the whole design down from 88% of the logic cells. A block RAM returns its word a cycle after the read, so each memory gained a stage: the FIFOs read their head into a fetch stage and decode it into the output register, the opening order decodes its head a cycle after the read, and the deadline scanner reads, decodes into a probe register and compares on successive advances. The slice must still reach 67 MHz alone.

The slice was synthesized alone and placed and routed out of context with the commands of the run record *Engine units out of context, second closure* (Yosys 0.69, `synth_ecp5 -nowidelut`, nextpnr-0.11.1 `--out-of-context --placer static --freq 50`). Frequencies are the post-route figures that nextpnr prints last.

## Results

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Carry | LUT RAM | FF | EBR | Logic cells |
|---|---|---|---|---|---|---|---|---|---|---|
| before, tables in LUT RAM | 72.17 MHz | 71.17 MHz | 70.78 MHz | 72.36 MHz | 7,931 | 271 | 248 | 3,623 | 20 | 10,155 |
| 1: tables in block RAM, scanner compares the decoded word at once | 65.66 MHz | 64.17 MHz | not run | not run | 7,573 | 264 | 0 | 4,160 | 32 | 8,287 |
| 2: scanner decodes into a probe register first | 69.63 MHz | 69.93 MHz | 67.76 MHz | 68.85 MHz | 7,550 | 264 | 0 | 4,186 | 32 | 8,264 |

The "before" row is version 2 of the slice in the second closure record. Version 2 here is the RTL in the tree. Standalone synthesis maps the two flush FIFO banks to three EBRs each, and the whole-design synthesis to two, so the slice takes 30 EBRs in the whole design.

## Cause and fix

In version 1 the scanner compared the deadline straight from the block RAM, through the SECDED decoder, the 16-bit subtraction and the window test into the request register:

```
Info:   clk-to-q  4.85  4.85 Source timer.deadlines.memory.storage.0.0.DOA10
Info:      setup  0.00  15.58 Source admit_op_LUT4_Z_6_D_LUT4_Z_C_TRELLIS_FF_Q_1_CE_TRELLIS_FF_CE_5.CE
Info: 7.92 ns logic, 7.67 ns routing
```

Version 2 registers the decoded entry, with its queue number and a read-valid bit, and compares on the next advance. The scanner then offers a timer operation one engine cycle later than before, which is inside the bound of the specification, section Scanner. The worst path of version 2 runs from a flush FIFO bank through its decoder into the error flag register:

```
Info:   clk-to-q  5.05  5.05 Source flush_fifo.g_bank[1].bank_memory.memory.storage.0.0.DOB7
Info:      setup  0.00  14.76 Source flush_double_TRELLIS_FF_DI.DI
Info: 7.13 ns logic, 7.63 ns routing
```

Moving the tables freed 248 LUT RAM cells per slice and 1,891 logic cells in this run. tb_slice passed on four seeds with its planted faults caught, after its error-injection case was changed to put four entries into each FIFO, since the fetch stage now holds the second one.

Not checked: the event unit, which was not changed, was not run again.
