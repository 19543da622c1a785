# olenek-cqe

olenek-cqe is a pre-silicon prototype of a NIC completion queue engine on a Lattice LFE5U-85F (speed grade 7, CABGA554), with the engine clock at 50 MHz. Completion records arrive on 20 LVDS lanes from a stimulus board, are staged per queue in SECDED SRAM, merged into title and mini-entry runs, moderated, and written with their event-queue entries to two SDR SDRAMs that stand in for host memory. A host-side consumer in the same device reads the entries and events back, expands and checks them and returns doorbells, and a trace unit captures engine events. A 16-bit USB FIFO bridge carries register access and trace readout. The engine is ASIC RTL in SystemVerilog; memories, clock gates and the timer divider sit behind wrappers that map to EBR and clock enables on the ECP5.

The design is described in doc/specification.rst, its ports and registers in doc/interface.rst, the protocol models in doc/protocol_models.rst and the review findings with their tests in doc/design_review.rst. Run records are in runs/.

## Layout

| Folder | Content |
|---|---|
| rtl/pkg | formats (record, lines, context, requests, doorbells, trace taps) and SECDED functions |
| rtl/wrap | memory, LUT RAM, clock gate, timer divider, synchronizer and crossing wrappers |
| rtl/link | LVDS receive, per-side lane FIFOs, deskew, group check, record FIFO, return link |
| rtl/slice | queue slice: context pipeline, staging, free mask, reclaim, moderation |
| rtl/core | dispatch, event unit, register block, bridge port, engine core |
| rtl/mem | memory writer, order tracking, SDRAM controllers and I/O |
| rtl/consumer | host-side consumer: event polling, line reads, expansion, checks, doorbells |
| rtl/trace | trace capture and its bridge-side reader |
| rtl/top | ECP5 top level, PLLs, reset sequencing |
| fpga | constraint file, floorplan script, pin check, timing summary, I/O register check, placement picture, top level and pad-cell rules for timing units alone (fpga/ooc) |
| tb | top-level testbench and its scenario groups, stimulus board, SDRAM and bridge host models, reference model, primitive models, unit testbenches |
| model | Murphi models of the link protocol and the slice pipeline |
| tests | planted-fault table, model counterexample traces, timing summary and hold cases, SECDED decoder reference |
| tools | planted-fault draw and run script, parallel scenario runner |

## Build and test

The tools are those installed on the machine: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 with ecppack and the Trellis database, Verilator 5.046 and Icarus Verilog 13. `make model` installs rumur from Debian's packages.

The test command, which `.ci/run` calls, is:

```
make test
```

It lints every RTL file with Verilator `-Wall` (waivers in lint/waivers.vlt, each with its reason), builds the top-level testbench and runs its 39 short scenarios six at a time, synthesizes the whole design for the LFE5U-85F (failing if ABC crashes on any module), checks the pin plan, packs the netlist with nextpnr, checks the timing summary script against its own good and bad cases, proves the SECDED decoder equal to its reference for every width from 1 to 64 bits (and sees a broken copy fail), and runs the planted faults of tests/faults.tsv side by side, each of which must make its check fail. The parts run in parallel.

Other targets:

| Target | Work |
|---|---|
| `make sim-one SCENARIO=name` | one testbench scenario |
| `make pnr SEED=n` | place and route one seed with the floorplan script, with the timing summary (clocks, crossings, hold) |
| `make full` | the full-size runs: four seeds, bitstream, coverage, netlist smoke test, four-state run, rate runs, collision run, unit testbenches, protocol models, hold check, broken checks, units alone |
| `make ooc` | each of eleven units placed and routed alone on three seeds, every clock a third above its design figure |
| `make secded-equiv` | the SECDED decoder proved equal to its reference |
| `make sim-check-breaks` | each check of the consumer reset scenarios and the burst rate run once against a disturbance it must catch |
| `make sim-long` | the rate runs with read-back |
| `make sim-collision` | the CI scenarios with memory models that return a double error where a read meets a write to its address |
| `make hold-check` | nextpnr's hold check on two cases built to fail it |
| `make model` | both Murphi models; `make model-mutants` runs their broken copies |
| `make unit` | every unit testbench |

Build output goes to build/, which starts empty in CI.

## Status

The place-and-route figures below come from run D of runs/full-sixth-place-route.md, the RTL of commit 422efb9, placed and routed from a clean clone; run C of the same record is the RTL of commit 489341a on all four seeds. The RTL of main differs from run D's in two changes made after it (a host read of the consumer's queue tables waits while that queue is written, commit 8061192, and each link PHY registers its soft reset, commit 06b3e86), which were simulated but not placed and routed. Rows that name another commit or run take their figures from it.

| Target | Figure | Status | Source |
|---|---|---|---|
| engine clock 50 MHz | 53.88 MHz on the committed seed 1 of run D; seeds 2 and 4 58.46 and 49.19 MHz, seed 3 not finished; run C (RTL 489341a) 52.06 to 55.34 MHz on all four seeds | met on the committed seed, missed on seed 4 of run D | runs/full-sixth-place-route.md |
| memory clock 125 MHz | 122.85 MHz on the committed seed 1 of run D, the best routed figure so far; seeds 2 and 4 104.43 and 111.68 MHz, seed 3 not finished; run C 111.57 to 115.46 MHz on all four seeds | missed after four attempts | runs/full-sixth-place-route.md |
| link left and right SCLK 125 MHz | 169.43 MHz (left) and 163.48 MHz (right) on the committed seed; at least 147.93 MHz on every routed seed of both runs | met | runs/full-sixth-place-route.md |
| bridge clock 100 MHz | 131.58 MHz on the committed seed; at least 118.64 MHz on every routed seed of both runs | met | runs/full-sixth-place-route.md |
| hold and crossings | no hold violation on any routed seed of runs C and D, shortest same-clock arrival 0.47 ns; every crossing within the shorter period, the longest 6.11 ns from clk_mem to clk_engine against 8 ns (run C seed 3); clk_bridge to clk_engine 1.43 to 1.82 ns | met | runs/full-sixth-place-route.md |
| bitstream | not packed, because the committed seed misses the memory clock | open | |
| SDRAM I/O registers in the routed design | 114 output, 64 tristate and 64 input registers, none missing (routed seed 1 of run D) | met | fpga/check_io_registers.py, runs/full-sixth-place-route.md |
| logic | 55,858 LUT4, 3,035 CCU2C, 409 LUT RAM cells, 36,505 FF after synthesis; 66,672 of 83,640 logic cells (79%) after packing (run D) | within the device, above the requirements' unit estimates | `make synth`, runs/full-sixth-place-route.md |
| block RAM | 187 of 208 EBRs: consumer 8, event unit 4, trace 32, memory unit 15, link 4, slices and dispatch 124 | within the specification's budget of 188, which grew from 148 when the slice tables left LUT RAM | `make synth` |
| I/O | 200 of 259 pins (the requirements say about 204; the specification counts them per bank), every port with its site, I/O standard and bank voltage | met | runs/top_pin_plan.rst, fpga/check_pins.py |
| engine-clock units alone, 67 MHz | seeds 1 to 3: slice 74.47 to 75.69 MHz and consumer 77.74 to 83.19 on commit 7d1abf7 (decoder five LUT levels behind the block RAM, runs/secded-decoder-levels.md); on commit b014412 event unit 75.16 to 78.85, writer 71.24 to 77.91, trace 73.44 to 76.93, memory unit 69.37 to 74.23, register block 131.04 and up, dispatch 258.20 and up | met | `make ooc`, runs/units-ooc-final-rtl.md, runs/secded-decoder-levels.md |
| memory-clock blocks alone, 167 MHz | on commit b014412: SDRAM chip block 182.22 to 199.92 MHz; memory unit 163.69 to 178.95 (seed 2 misses); link memory-clock part 139.55 to 161.08 | met for the SDRAM chip block, missed for the memory unit on one seed of three and for the link | `make ooc`, runs/units-ooc-final-rtl.md |
| bridge clock units alone, 133 MHz | bridge 186.25 to 193.35 MHz, trace reader 163.48 to 166.83 | met | `make ooc`, runs/units-ooc-final-rtl.md |
| SECDED decoder equal to its reference | proved for every width from 1 to 64 bits, as written and as LUT cells; a copy that never corrects bit 40 is found different | met | `make secded-equiv` |
| top-level testbench | 39 CI scenarios pass on the RTL of main: the 22 earlier ones, 9 host-side (registers through the pins, reset accesses, arms, engine reset over the record handshake, timer moderation, 8,192-entry trace readout) and 7 consumer-side (read-back, ring fill, corruption, a reset of each domain), with the selftest | met | `make sim` |
| line coverage of rtl/, 90% required | 95.8% (3,845 of 4,015 lines) over the 38 CI scenarios, commit b014412 | met | `make coverage` |
| smoke test on the synthesized netlist | passes on the netlist of run D, 19 completions checked | met | `make sim-gate` |
| reads that meet a write to their address in block RAM | the 38 CI scenarios pass with memory models that return a double error on such a read (commit 8061192); without the context and arm-state flag masks three scenarios fail on it, and without the consumer's queue read wait consumer_corruption fails | met | `make sim-collision`, runs/memory-collision-simulation.md |
| unit testbenches | all twelve pass (bridge, bridge host, consumer, event, link, mem, prims, sdram, slice, stimulus, trace, wrap), commit b014412; consumer, link, mem and SDRAM again with their planted faults on the later changes | met | `make unit` |
| four-state run, no unknown control output after reset | 2,000 samples, none unknown (commit b014412) | met | `make sim-four-state` |
| protocol models under five minutes | link 6,242,384 states in 189 s, pipeline 1,736,342 states in 66 s on a loaded machine (93 s and 48 s before) | met | `make model`, runs/model-protocol-checks.md |
| planted faults | 3 of 3 caught | met | tests/faults.tsv, `make faults` |
| checks of the consumer reset scenarios and the burst rate seen to fail | 37 of 37 rows behave: 5 clean runs pass, 32 disturbed runs fail on their own check (commit b014412) | met | runs/consumer-reset-check-breaks.md, `make sim-check-breaks` |
| rates with read-back against 700 MB/s | runs of eight 20.00 M/s (671.0 MB/s), link-rate bursts taken at 49.8 to 50.0 M/s and drained, one hot queue 16 M/s (20 M/s on RTL 489341a); full entries over 1,024 aligned rings 4.91 M/s with read-back behind (280.1 against 314.5 MB/s), commit b014412 | met except full entries (DR-08) | runs/rates-read-back.md |
| CI wall time, 20-minute aim | 1,601 s (26.7 min) on a clean clone of commit 2ede454 while six place-and-route runs shared the machine; 1,082 to 1,130 s on a quieter machine for earlier commits | missed under load | runs/ci-clean-clone.md |

Design review rows with their tests are in doc/design_review.rst, for the architecture review (DR-01 to DR-12) and the later review of the built design. DR-08 is shown for the write side but not with read-back at 5 M/s.

## Known issues

1. The engine clock misses 50 MHz on seed 4 of run D (49.19 MHz), and did on seed 1 of the fifth run's run A (46.96 MHz), on the same path: the event-request handshake from the event unit in the middle of the device into a slice's event FIFO in its floorplan quarter, eight LUT levels with 17.91 of 20.33 ns in routing (runs/full-sixth-place-route.md). The committed seed meets it in every run since the slice regions (53.88 MHz in run D). Registering the event unit's ready towards the slices, with a skid entry in each slice, would take the handshake out of one cycle; it is not done. Routing takes 85 to 202 minutes per seed at 79% logic use with eight routers on the machine, and seed 3 is the slowest in every run (202 minutes in run C; in run D it still had 11,840 arcs left after 202 minutes and has no routed figures).
2. The memory clock misses 125 MHz. Four attempts have been made: pipelining inside the controller (runs/mem-ooc-second-closure.md), the return link and FIFO ready changes (runs/full-second-place-route.md, best 89.29 MHz routed), a restructure with SDRAM chip blocks of 179.82 to 201.29 MHz alone in floorplan regions beside their pins and the link split into sides and a middle with registered hops (runs/full-fifth-place-route.md, best 119.59 MHz), and registering the read room loop between the two controllers and the read-data FIFO at both ends (runs/full-sixth-place-route.md). The best routed figure is 122.85 MHz on the committed seed of run D, 0.14 ns short; its worst path lies inside chip 0's block, from the controller's request take through the request FIFO's fetch into its head register, four LUT levels spread over 45 columns of the SDRAM A region with 6.43 of 8.14 ns in routing. On seeds 2 and 4 of run D (104.43 and 111.68 MHz) the worst path is the soft reset's wire from the middle of the device to the left link PHY; the PHY now registers it (commit 06b3e86), which was not placed and routed.
3. The link's memory-clock part reaches 139.55 to 161.08 MHz alone against the 167 MHz aimed at (`make ooc` on commit b014412; 143.47 to 155.81 MHz in its third closure), with placement-bound worst paths of three to six LUT levels and over 5 ns of routing (runs/units-ooc-final-rtl.md), and 161 of its register inputs still sit behind more than four LUT levels, about 100 of them in the lane FIFO read side, the record memory's SECDED encoder and the read-count Gray conversion of shared wrappers (runs/link-mem-ooc-third-closure.md). Floorplan regions for the link sides did not legalise in the static placer, so the link has none; the two SDRAM blocks and the four slices have regions.
4. Hold is checked by nextpnr, which fails a run on a violation (runs/hold-analysis-check.md), but nextpnr applies the delay between clocks related through logic with the sign reversed and does not model skew on the global clock network. The design has no such related clocks, and the timing summary refuses a routed design that has one.
5. 5 M completions/s of full entries over 1,024 aligned rings is not sustained with read-back (DR-08): 4.91 M/s written and 280.1 MB/s read back against 314.5 MB/s written (commit b014412; 280.5 against 314.4 MB/s on RTL 489341a). The memory writer's one-job sequencer (8 engine cycles per one-line flush, 2 per consumer read) uses the whole engine clock at this rate, and raising the consumer's outstanding reads from 8 to 14 gained nothing (runs/rates-read-back.md). One hot queue sustains 16 M/s with read-back on commit b014412, as on RTL 150ae10, and sustained 20 M/s on RTL 489341a, close to the same limit; the read room loop of b014412 holds one beat more in reserve and sees a burst a cycle later, which is a candidate cause of the change, not analysed.
6. The link (6,815 LUT4), the memory unit (8,553 LUT4, 15 EBRs), the slices (about 7,600 LUT4 each), the event unit (2,933) and the consumer (4,224) exceed the requirements' unit estimates (run D).
7. The consumer's LUT RAM tables (line buffer, EQ tables, event buffer, read tag tables, queue enable bits), the event unit's pending-arm table and the memory unit's request and read-data FIFOs have no SECDED; the specification's memory list gives for each the reason (a few entries, flip-flops in the chip) or lists it as a weakness.
8. abc9 aborts on the slice modules when each slice is kept as a unit, so the slices are flattened into the engine core for synthesis and are not reported one by one.
9. A CQ configure keeps the queue's arm bit and pending event, and an event taken by the consumer before its CQ is reconfigured is checked against the new configuration and can count errors.
10. The merge does not group reads and writes to limit bus turnarounds; the specification gives the reason.
11. The first engine cycle after an engine reset cannot be reached from the USB pins (the earliest access lands 8 engine cycles later); the register crossing's unit testbench sweeps that window directly.
12. The trace writes one entry per engine cycle by fixed priority and counts the others in TRACE_LOST, so entries are lost under heavy traffic unless the kind select limits the sources, and a trace read while capture wraps can return entries overwritten after the pointer sample. At the top level only the completion kind, a trigger and wrap are exercised.
13. The bridge asserts a strobe at most every third cycle in each direction, 33.3 M words/s, to keep every strobe inside the FIFO protocol.
14. Six checks of the host-side scenarios look at signals inside the design and are left out of the netlist simulation, and host_timer_moderation measures the timer bound where the event unit takes the request, with an allowance of 400 ns per request ahead of it that the specification does not state.
15. The first event on an idle EQ can wait up to 82 us at the consumer's top poll backoff level; behind a link-rate burst this is long enough to fill an 8-line ring, and a full ring stops that queue until it is reconfigured.
16. All external part and board timing figures in the specification's budgets are assumed; the top-level SDRAM models delay read data by 3.5 ns.
17. The block RAM output register path of the memory wrapper maps the two 36-bit halves to port pins in opposite order in Yosys and nextpnr; the FIFO writes and reads through the same mapping, but this was not checked on hardware.
18. Where a block RAM read meets a write to its address, the device returns an undefined word. The simulation models return a double error there under `make sim-collision`, and the 38 CI scenarios pass that way (runs/memory-collision-simulation.md), but only collisions that these scenarios produce are shown, collisions between two clocks are modelled only at the read edge, and the compares that mask the SECDED flags of the slice context and arm-state reads lie on the event unit's select of the CQ: on seed 3 of the fifth run's run A the arm-state compare ends the worst engine path (18.00 ns, met). Comparing registered addresses one stage later would take it off that path; it is not done.
19. The RTL of main has two changes after the last full-size run (run D): the consumer's host queue read waits while the queue is written (commit 8061192) and each link PHY registers its soft reset (commit 06b3e86). Both passed `make sim`, the collision run (the first) and their unit testbenches; the consumer alone still reaches 69.12 to 73.39 MHz, but neither change was placed and routed in the whole design.
20. CI passed on a clean clone of commit 2ede454 in 1,601 s with six place-and-route runs on the machine, above the 20-minute aim; it met the aim only on a quieter machine (1,082 to 1,130 s for earlier commits).
21. The memory unit alone misses 167 MHz on seed 2 of three (163.69 MHz), inside chip 0's block from the controller's read mark through the capture word count into the read beat register's enable, with 4.42 of 6.11 ns in routing; the chip block alone meets it on every seed (182.22 to 199.92 MHz), and in the whole design each chip block has a floorplan region that this run lacks (runs/units-ooc-final-rtl.md).
22. The SECDED decoder places its pieces as LUT cells and the slice's staging RAM uses it (commits e23edb3 and 7d1abf7). The slice and the consumer were placed and routed alone with it (runs/secded-decoder-levels.md), and `make sim`, `make synth` and `make pack` passed, but the other units that use the decoder were not run alone again and the whole design was not placed and routed with it.
