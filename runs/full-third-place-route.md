# Third full-size place and route, four seeds

The whole design with the host-side consumer and trace capture (RTL of commit 3e01651) was
synthesized with `make synth` and placed and routed on seeds 1 to 4 side by side with
`make -j4 pnr-seeds`: static placer, router1, the floorplan script with regions for the two
SDRAM chip blocks, `--detailed-timing-report`, no allow-fail or allow-unconstrained option.

## Synthesis

The first three whole-design syntheses of the new RTL stopped in ABC, which aborted on an
assertion (`abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion 'Lit >= 0' failed`) while
abc9 mapped a slice module. Yosys went on after the abort and wrote a netlist, so the flow now
fails when the synthesis log shows an ABC abort. Tries, each on the whole design:

| Try | Slices | Result |
|---|---|---|
| 1 | four modules, slice number as a parameter | ABC abort on the slice 2 copy |
| 2 | slice number on a port, still four kept modules | ABC abort on the slice 2 and 3 modules |
| 3 | older abc pass for the slices, abc9 for the rest, run as separate commands | abc9 refused the CCU2C cells outside synth_ecp5 (`Not expecting parameters on cell ... CCU2C marked (* abc9_box *)`) |
| 4 | slices flattened into the engine core, abc9 as synth_ecp5 runs it | no abort, netlist written |
| 5 | abc9 delay target set (`scratchpad -set abc9.D 20000`), slices kept | no abort, not used, because a delay target of 20 ns would let the mapper lengthen memory-clock paths |

The flow uses try 4. Utilization after packing, seed 1:

```
Info:           TRELLIS_IO:     175/    365    47%
Info:               DP16KD:     143/    208    68%
Info:           TRELLIS_FF:   33630/  83640    40%
Info:         TRELLIS_COMB:   73887/  83640    88%
Info:         TRELLIS_RAMW:    1407/  10455    13%
```

Per unit after synthesis (LUT4, EBR): engine core with the four slices 31,544 and 80,
dispatch 141, memory unit 8,559 and 15, link 6,826 and 4, consumer 4,173 and 8, event unit 2,862 and 4,
trace 1,655 and 32, register block 1,110, bridge 436, register crossing 52, top level 111.
Against the second run (57,722 logic cells, 69%) the consumer, trace, SECDED LUT RAM tables
and pending-arm table bring the logic to 88% of the device.

## Placement

The floorplan script placed 6,510 cells in the SDRAM A region and 5,219 in the SDRAM B region,
and strict legalisation passed on every seed. nextpnr's estimates after placement, before
routing:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_engine | 50 MHz | 52.42 | 44.19 | 45.33 | 46.03 |
| clk_mem | 125 MHz | 68.56 | 62.20 | 86.80 | 82.16 |
| link.side_clk[0] | 125 MHz | 120.98 | 112.30 | 131.11 | 117.94 |
| link.side_clk[1] | 125 MHz | 80.75 | 94.89 | 91.80 | 93.63 |
| clk_bridge | 100 MHz | 87.39 | 95.06 | 88.49 | 80.41 |

In the second run the routed figures were 5 to 45% above these estimates (clk_engine 49.21
estimated, 55.72 routed on seed 1).

## Routing

Routing at 88% logic use is much slower than before. After about 40 minutes of routing each
seed still had 160,000 to 200,000 of its arcs to route, against about 30 minutes for the whole
of routing in the second run. An intermediate netlist of the same work, routed on two seeds
earlier, still had 87,000 and 158,000 arcs left after 80 minutes. A copy of seed 1 with
router2 on six threads was started beside them.

When this record was written the four seeds had been routing for about 95 minutes and still
had 68,000 to 146,000 arcs to route each, at about 1,000 arcs a minute on the fastest seed and
slowing. The router2 copy of seed 1 on six threads kept about 21,000 overused wires from its
seventh to its twelfth iteration. No seed has routed figures, hold or crossing results, and no
bitstream was packed. A placement picture from a placement-only run of seed 1 with the same netlist and floorplan was
kept until the fourth run replaced it.

Not done: routed timing, hold, the crossing table and `make io-check` on a routed design.
Packing alone places every SDRAM pin, the 64 data inputs included, in its I/O registers
(`fpga/check_io_registers.py` on the packed netlist: 114 output, 64 tristate and 64 input
registers, none missing). The next step is the logic use: at 88% the router spends most of
its time on congestion.
