# Trace capture out-of-context timing, first closure

The trace unit (`cqe_trace`, with `cqe_trace_capture` on the engine clock and `cqe_trace_reader` on the bridge clock) was synthesized and placed and routed alone on the LFE5U-85F, speed grade 7, CABGA554, on seeds 1, 2 and 3. A pre-pack script sets `clk_engine` to 67 MHz and `clk_bridge` to 133 MHz, a third above the design clocks.

```
yosys -p "read_slang -D CQE_FPGA -D SYNTHESIS --top cqe_trace rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv \
  rtl/wrap/cqe_secded_encode.sv rtl/wrap/cqe_mem_dual.sv rtl/wrap/cqe_sync.sv rtl/wrap/cqe_count_send.sv \
  rtl/wrap/cqe_count_receive.sv rtl/wrap/cqe_bus_sync.sv rtl/trace/cqe_trace_capture.sv \
  rtl/trace/cqe_trace_reader.sv rtl/trace/cqe_trace.sv; synth_ecp5 -nowidelut -top cqe_trace; stat; write_json trace.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
  --freq 133 --pre-pack clocks.py --seed 1|2|3 --json trace.json --report report.json
```

`clocks.py` holds `ctx.addClock("clk_engine", 67)` and `ctx.addClock("clk_bridge", 133)`. The tools were Yosys 0.69 and nextpnr-0.11.1.

## Storage and read path

A single memory wrapper of 8,192 words could not be used. The Yosys front end stops at its unroll limit of 4,000 on the wrapper's initialisation loop, and the wrapper's SECDED decoder would sit behind the block RAM output in the same bridge cycle. A trial with SECDED inside four 2,048-word wrappers took 2,074 LUT4s for the four banks with their coders and the bank select. The trace therefore uses four 2,048 × 72-bit wrappers without internal SECDED (`ECC(0)`). The check bits are made on the engine side before the write, and the reader recomputes them in its own stages: bank outputs registered, bank select, syndrome, correction. Yosys maps each bank to eight DP16KD in 2,048 × 9 mode, 32 in all. The wrapper's pad bit is constant and is removed.

The bridge side's worst path is the block RAM clock-to-output time into the first register, which is why nothing else follows the RAM in that cycle:

```
clk-to-q  5.05  5.05 Source g_bank[1].memory.storage.0.5.DOB8
routing   0.95  5.99 Net read_data[125] (35,22) -> (35,23)
setup     0.00  5.99 Source reader.bank_word_TRELLIS_FF_Q_127.M
```

## Engine side

The tap is registered as it arrives, so the priority, filter and trigger logic starts from flops. The engine side's worst path runs from a registered source through the queue filter, the one-hot grant and the trigger match to the write decision, which enables the pointer and state registers. Routing dominates:

```
clk-to-q  0.46  0.46 Source capture.grant_..._TRELLIS_FF_CE_2.Q
logic     0.21 11.03 Source capture.write_now_LUT4_Z.F
setup     0.00 13.00 Source capture.control_write_..._TRELLIS_FF_Q_2.CE
3.60 ns logic, 9.40 ns routing
```

The crossings are short: 1.31 ns from the Gray pointer sender into the bridge synchronizer and 1.31 ns from the correction-count snapshot into the engine clock, on seed 1.

## Figures

| Seed | clk_engine | clk_bridge | LUT4 | CCU2C | FF | EBR | Logic cells |
|---|---|---|---|---|---|---|---|
| 1 | 76.94 MHz | 166.83 MHz | 1,661 | 136 | 1,698 | 32 | 1,995 |
| 2 | 79.25 MHz | 162.87 MHz | 1,661 | 136 | 1,698 | 32 | 1,995 |
| 3 | 77.91 MHz | 166.75 MHz | 1,661 | 136 | 1,698 | 32 | 1,995 |

LUT4, carry and flip-flop counts are from the Yosys `stat`, and logic cells are the TRELLIS_COMB figure of nextpnr. The unit's estimate is 2,000 LUTs and 32 EBRs. With the two sides kept as separate modules, Yosys gives 1,054 LUT4 and 869 FF for the capture side, 468 LUT4 and 701 FF for the reader, and 135 LUT4 and 128 FF for the encoder and the crossings.

`make synth` of the whole design with the trace in place (the tree as of this run, with other units in progress) keeps the unit's hierarchy and gives it 1,640 LUT4, 136 CCU2C, 1,698 FF and 32 DP16KD, and 143 DP16KD for the whole design.

Both targets were met on every seed at the first attempt, so no change followed. The unit has not yet been placed inside the whole design, and hold timing was not analysed, as nextpnr-ecp5 reports none.
