# Second full-size place and route, four seeds

The whole design of commit 5b366a4 was synthesized by `make synth` and placed and routed by `make -j4 pnr-seeds`: the committed seed 1 and seeds 2, 3 and 4 side by side, each with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/flow/cqe_top.json \
  --lpf fpga/cqe_top.lpf --placer static --seed N --report ... --write ... --textcfg ...
```

and no allow-unconstrained or allow-fail option. Since the first run, the lane decoder is split over two SCLK cycles, the return link encoder and the SDRAM controllers are pipelined, the writer keeps a replay log and registers its staging read requests, and the wrappers count ECC flags a cycle late and register the FIFO ready compare. Synthesis took 7 minutes and each seed about 55 minutes, 30 of them in the router.

## Clocks

`fpga/timing_summary.py` judges each clock against the specification's target.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 50 MHz | 55.72 | 54.67 | 54.73 | 51.57 |
| clk_mem | 125 MHz | 85.68 | 81.87 | 89.29 | 88.80 |
| link.side_clk[0] | 125 MHz | 162.60 | 170.59 | 164.99 | 161.73 |
| link.side_clk[1] | 125 MHz | 176.83 | 187.76 | 150.97 | 172.95 |
| clk_bridge | 100 MHz | 168.15 | 146.41 | 164.55 | 179.57 |

Every clock but the memory clock meets its target on all four seeds. The memory clock misses on all four. Against the first run, the engine went from 52.03 to 55.72 MHz on seed 1, the memory clock from 64.03 to 85.68 MHz and the SCLKs from about 118 MHz to above 160 MHz. nextpnr-ecp5 reports no hold figures, so hold was not checked.

## Engine clock

On every seed the worst engine path runs from a slice's staging EBR through the SECDED decoder into the writer's four-way staging select (17.95 ns on seed 1, 19.39 ns on seed 4). The replay log path of the working-tree run at 45.75 MHz is gone since the writer registers its read requests.

## Memory clock

The worst memory-clock paths are now routing, not logic depth. On seed 1 the path runs from the burst register of the chip 0 controller through its bank timers into the look-ahead precharge choice: 11.67 ns, 7 LUT levels and 9.75 ns of routing. On seed 3 it runs inside the link receiver's deskew: 11.2 ns, 6 LUT levels and 9.49 ns of routing.

```
clk-to-q  0.46  memory.chip[0].memory_chip.controller.current_burst_TRELLIS_FF_Q
routing   0.99  memory.chip[0].memory_chip.controller.bank[3].rp_timer.cycles_TRELLIS_FF_DI_Q_LUT4_B
...
setup    11.67  memory.chip[0].memory_chip.controller.choose_ahead_precharge_TRELLIS_FF_DI
```

The memory-domain logic sits in three places far apart: the link receiver at the top, the SDRAM A controller near the top edge and the SDRAM B controller at the lower right, and without floorplan regions the placer spreads each of them among the slices. Two changes have been made for this clock so far (the counter and controller pipelining of the memory unit's second closure, then the return link encoder and FIFO ready changes of this run). The miss stays listed with its best figure of 89.29 MHz. Registering the controller's bank timer flags and the deskew's alignment condition, and regions that keep each memory-domain block together, are the next steps.

## Utilization

| Unit | LUT4 | CCU2C | LUT RAM | FF | EBR |
|---|---|---|---|---|---|
| link receiver | 6,788 | 614 | 60 | 5,229 | 4 |
| dispatch | 141 | 0 | 0 | 258 | 0 |
| queue slice, each of four | 6,517 to 6,576 | 265 | 206 to 210 | 2,964 | 20 |
| event unit | 1,670 | 109 | 60 | 885 | 4 |
| memory writer, order tracking, two controllers | 8,887 | 740 | 114 | 6,983 | 14 |
| register block, bridge, crossing | 1,160 | 32 | 0 | 665 | 0 |
| whole design (flattened) | 44,268 | 2,567 | 1,028 | 25,715 | 102 |

nextpnr counts 57,722 of 83,640 logic cells (69%), 25,502 flip-flops, 102 of 208 EBRs, 88 IOLOGIC and 70 SIOLOGIC cells, and 175 of 365 I/O cells on 200 of 259 package pins.

## Cross-clock paths

| From | To | Worst path, seed 1 |
|---|---|---|
| clk_bridge | clk_engine | 8.44 ns |
| clk_bridge | clk_mem | 1.06 ns |
| clk_engine | clk_bridge | 1.94 ns |
| clk_engine | clk_mem | 8.95 ns |
| clk_mem | clk_engine | 6.03 ns |
| clk_mem | link.side_clk[0] | 3.39 ns |
| clk_mem | link.side_clk[1] | 3.97 ns |
| link.side_clk[0] | clk_mem | 1.94 ns |
| link.side_clk[1] | clk_mem | 2.62 ns |

Each ends at a synchronizer, a Gray-coded count register, a handshake's held-data register or a reset synchronizer of the specification's crossing list. The delays were read, not bounded against a limit by a script.

## Placement

The placement picture of seed 1 that this record showed has been replaced by that of the third full-size run.

## Not checked

The bitstream was not packed, because `make bit` requires the committed seed to meet every clock. Hold, the SDRAM read capture (removed by synthesis while the consumer is not built, see the second review cases) and the I/O timing against the assumed board figures were not checked on this run.
