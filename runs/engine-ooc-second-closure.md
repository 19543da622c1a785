# Engine units out of context, second closure

Three changes touched the queue slice and the event unit. Arms are kept in a pending-arm table instead of a four-entry FIFO that could overflow. The flush FIFO, event FIFO, deadline table and opening order of the slice and the EQ tables of the event unit became LUT RAM with SECDED (`cqe_lutram_ecc`). The decoded staging row is registered once more, so that `stage_data` is valid two cycles after `stage_read`. Each unit must still reach 67 MHz alone.

Both units were synthesized alone and placed and routed out of context on the LFE5U-85F, speed grade 7, CABGA554, at the 50 MHz engine clock, on several seeds each:

```
yosys -p "read_slang -D CQE_FPGA -D SYNTHESIS --top cqe_slice rtl/pkg/cqe_secded_pkg.sv \
  rtl/pkg/cqe_pkg.sv rtl/wrap/*.sv rtl/slice/*.sv; synth_ecp5 -nowidelut -top cqe_slice \
  -json cqe_slice.json; stat"
yosys -p "read_slang -D CQE_FPGA -D SYNTHESIS --top cqe_event_unit rtl/pkg/cqe_secded_pkg.sv \
  rtl/pkg/cqe_pkg.sv rtl/wrap/*.sv rtl/core/cqe_event_unit.sv; synth_ecp5 -nowidelut \
  -top cqe_event_unit -json cqe_event_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json <unit>.json --out-of-context \
  --placer static --freq 50 --seed N --threads 1 --report report-N.json
```

The tools were Yosys 0.69 and nextpnr-0.11.1. The "before" rows were run the same way on the RTL of the tree before these changes, so they differ from the first closure records, which used other options (`--freq 67` for the slice, no `-nowidelut` for the event unit). Frequencies are the post-route figures that nextpnr prints last.

## Results

| Unit | Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Carry | LUT RAM | FF | EBR | Logic cells |
|---|---|---|---|---|---|---|---|---|---|---|---|
| slice | before | 74.92 MHz | 70.82 MHz | 70.20 MHz | not run | 6,493 | 262 | 206 | 2,964 | 20 | 8,439 |
| slice | 1: wrapper decoder behind the staging register, FIFO counts from the pointers | 67.56 MHz | 66.87 MHz | 68.11 MHz | 64.90 MHz | 7,812 | 271 | 248 | 3,610 | 20 | 10,036 |
| slice | 2: staging decoder written out, FIFO counts registered | 72.17 MHz | 71.17 MHz | 70.78 MHz | 72.36 MHz | 7,931 | 271 | 248 | 3,623 | 20 | 10,155 |
| event unit | before | 76.53 MHz | 71.68 MHz | 76.42 MHz | not run | 1,660 | 109 | 60 | 885 | 4 | 2,296 |
| event unit | 1: round-robin row choice in the table address | 68.43 MHz | 65.15 MHz | stopped | not run | 2,914 | 89 | 136 | 1,180 | 4 | 3,962 |
| event unit | 2: row choice registered | 77.11 MHz | 75.89 MHz | 81.65 MHz | 74.24 MHz | 2,890 | 82 | 136 | 1,184 | 4 | 3,920 |

LUT4, carry (CCU2C), LUT RAM (TRELLIS_DPR16X4) and flip-flop counts are from the Yosys `stat`. Logic cells are the TRELLIS_COMB figure of nextpnr. Version 2 of each unit is the RTL in the tree.

## Cause and fix

In slice version 1 the new staging register made the path from the staging EBR through the SECDED decoder a timed register-to-register path (out of context it had ended at an output port). The wrapper's decoder mapped to ten LUT levels behind the 4.85 to 5.05 ns EBR clock-to-output time:

```
Info:   clk-to-q  5.05  5.05 Source staging.g_lane[6].memory.memory.storage.0.1.DOB1
Info:      setup  0.00 14.95 Source staging.read_data_TRELLIS_FF_Q_144.DI
Info: 7.33 ns logic, 7.62 ns routing
Info: Max frequency for clock 'clk': 66.87 MHz (PASS at 50.00 MHz)
```

The staging lanes now store the code word through the memory wrapper without its decoder, and `cqe_slice_stage` decodes it itself. The syndrome is split into a 3-bit and a 4-bit one-hot group, and the syndrome, the parity error and both groups are kept, so each data bit is corrected by one lookup. Seed 4 of version 1 had a second cause: the FIFO entry count, now the bank count plus the output register, was worked out from the pointers with two adders in front of the admission compare (15.41 ns into the context EBR clock enable). The count is now a register that follows writes and takes.

In event unit version 1 the round-robin choice of the next live row (a mask from the row pointer, two priority encoders) fed the address of the 64 lanes of the pending-arm table and the write data behind it (15.35 ns on seed 2, 11.42 ns of it routing). The choice is now registered. A row taken in one cycle can then be chosen again in the next, where it is found dead and skipped.

Worst paths of the versions in the tree:

```
slice seed 1       staging.g_lane[7] EBR DOA15 -> staging.read_data           13.86 ns  72.17 MHz
slice seed 2       contexts EBR DOA4 -> context_double flag register           14.05 ns  71.17 MHz
slice seed 3       staging.g_lane[5] EBR DOB2 -> staging.read_data             14.13 ns  70.78 MHz
slice seed 4       staging.g_lane[5] EBR DOA2 -> staging.read_data             13.82 ns  72.36 MHz
event unit seed 1  work register -> first lane -> arm_queue_again              12.97 ns  77.11 MHz
event unit seed 3  work register -> first lane -> arm_queue_again              12.25 ns  81.65 MHz
event unit seed 4  work register -> first lane -> arm_queue_again              13.47 ns  74.24 MHz
```

Both units meet 67 MHz on every seed run. The slice's margin is set by the two EBR decoders, the context decoder in the wrapper and the staging decoder in the slice.

## Cost

The slice grew by 1,438 LUT4s (22%) and 659 flip-flops, of which 512 are the staging register. The SECDED encoders and decoders of the six LUT RAM memories (two per FIFO, one per table) and the output registers of the two FIFOs make up most of the LUT growth. The event unit grew by 1,230 LUT4s, mostly the pending-arm table (64 lanes of LUT RAM with their write enables and data), the work register and its priority encoder, and the EQ table decoders. The event unit now exceeds its estimate of 2,500 LUTs, and the slice exceeds 7,000 LUTs in LUT4s as well as in logic cells.

## Not met or not checked

Not checked: hold timing, both units inside the whole design, and the output ports (out of context they are not constrained). In particular the writer's staging select now starts at the slice's staging register, but no full-size run after this change is recorded. The LUT growth was not broken down by hierarchy, so its split above is an estimate.
