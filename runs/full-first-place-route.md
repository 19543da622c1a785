# First full-size place and route

The whole design of commit eacfa48 was synthesized by `make synth` (Yosys 0.69, `read_slang -D CQE_FPGA`, `synth_ecp5 -nowidelut` with the unit hierarchy kept for `stat`, then flattened) and placed and routed once by nextpnr-ecp5 0.11.1 with the committed constraint file:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/flow/cqe_top.json \
  --lpf fpga/cqe_top.lpf --placer static --seed 1 --report report.json --write routed.json
```

No allow-unconstrained or allow-fail option was given. Synthesis took 6.5 minutes. Placement took about 15 minutes and routing 43 minutes, with 1,028 LUT RAM cells and wide staging buses making the router work through about 240,000 overused wires at its start. nextpnr exited with an error because three clocks missed.

Two attempts before this one did not pack. The SDRAM command, mask and clock-enable flops carried equal values, Yosys merged them, and nextpnr could not place one flop in several I/O cells (`Failed to pack flipflop ... dqm_q ... into IOLOGIC`, then the same for `cke_q`). Every SDRAM output register became a kept `OFS1P3DX` instance, and the third attempt packed.

## Utilization

| Unit | LUT4 | CCU2C | LUT RAM | FF | EBR | Estimate (LUTs, EBRs) |
|---|---|---|---|---|---|---|
| link receiver | 6,672 | 576 | 60 | 4,462 | 4 | 4,500, 4 |
| dispatch | 141 | 0 | 0 | 258 | 0 | 2,500, 4 with order tracking |
| queue slice, each of four | 6,514 to 6,561 | 265 | 206 to 210 | 2,964 | 20 | 7,000, 18 (20 in the plan) |
| event unit | 1,664 | 109 | 60 | 881 | 4 | 2,500, 6 |
| memory writer, order tracking, two controllers | 6,753 | 635 | 114 | 4,307 | 10 | 4,200, 12 |
| register block, bridge, crossing | 1,165 | 32 | 0 | 665 | 0 | 2,500, 2 |
| consumer, trace | not built | | | | | 3,000, 8 and 2,000, 32 |
| whole design | 42,661 | 2,448 | 1,062 | 23,004 | 98 | 49,200, 140 |

nextpnr counts 54,988 of 83,640 logic cells (65%), 22,055 flip-flops, 98 of 208 EBRs, 1,028 LUT RAM write cells and 175 of 365 I/O cells on 200 of 259 package pins. The link and the memory unit exceed their estimates, and the slices are within their LUT estimate only if their carry and LUT RAM cells are not counted.

## Clocks

| Clock | Target | Achieved | Result |
|---|---|---|---|
| engine (clk_engine) | 50 MHz | 52.03 MHz | met |
| memory (clk_mem) | 125 MHz | 64.03 MHz | missed |
| link left SCLK (link.side_clk[0]) | 125 MHz | 117.54 MHz | missed |
| link right SCLK (link.side_clk[1]) | 125 MHz | 118.37 MHz | missed |
| bridge (clk_bridge) | 100 MHz | 159.87 MHz | met |

nextpnr gives no Fmax for clk_sdram, which drives only the ODDRX1F clock outputs, or for the 250 MHz edge clocks, which drive only IDDRX2F cells. nextpnr-ecp5 reports no hold analysis, so hold was not checked.

## Worst paths

The engine path runs from a staging EBR of slice 0 through the SECDED decoder into the writer's four-way staging select, 19.22 ns:

```
clk-to-q  4.85   core.g_slice[0].queue_slice.staging.g_lane[4].memory.memory.storage.0.0
routing   2.73   ...storage.0.0_DOA9_LUT4_B_Z_LUT4_Z
logic ... read_double ... stage_data_LUT4_Z_238
routing   1.58   memory.writer.stage_selected_LUT4_Z_243
setup    19.22   memory.writer.mini_row_TRELLIS_FF_Q_224
```

The memory path runs from the EBR output of the chip 0 beat FIFO through the SECDED decoder into the FIFO's error counter, 15.62 ns. Both SCLK paths run from a lane's raw word register through the 8b/10b decoder into word_code_error, nine LUT levels and 8.5 ns.

## Cross-clock paths

nextpnr lists the worst path of every clock pair. Each one ends at a synchronizer, a Gray-coded count register, a held-data register of a handshake, or a reset synchronizer, as the crossing list of the specification gives.

| From | To | Worst path |
|---|---|---|
| clk_bridge | clk_engine | 8.76 ns |
| clk_engine | clk_bridge | 1.89 ns |
| clk_bridge | clk_mem | 1.12 ns |
| clk_engine | clk_mem | 5.54 ns |
| clk_mem | clk_engine | 4.55 ns |
| clk_mem | link.side_clk[0] | 3.65 ns |
| clk_mem | link.side_clk[1] | 4.48 ns |
| link.side_clk[0] | clk_mem | 2.02 ns |
| link.side_clk[1] | clk_mem | 1.93 ns |

## Placer choice

The same netlist was also placed with `--placer heap` on seed 1 beside the static run. After 29 minutes of routing it still had 126,334 overused wires, where the static placement had come down to 81,774 after the same time (1,706 s), so the heap run was stopped and the flow keeps the static placer.

## Fixes that followed

The error counters of every memory wrapper now count the flags one cycle late, which takes the decoder off the counter path.

The repository keeps one placement picture, that of the latest full-size run (img/placement-seed1.png).
