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
| fpga | constraint file, floorplan script, pin check, timing summary, I/O register check, placement picture |
| tb | top-level testbench and its scenario groups, stimulus board, SDRAM and bridge host models, reference model, primitive models, unit testbenches |
| model | Murphi models of the link protocol and the slice pipeline |
| tests | planted-fault table, model counterexample traces, timing summary and hold cases |
| tools | planted-fault draw and run script, parallel scenario runner |

## Build and test

The tools are those installed on the machine: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 with ecppack and the Trellis database, Verilator 5.046 and Icarus Verilog 13. `make model` installs rumur from Debian's packages.

The test command, which `.ci/run` calls, is:

```
make test
```

It lints every RTL file with Verilator `-Wall` (waivers in lint/waivers.vlt, each with its reason), builds the top-level testbench and runs its 39 short scenarios six at a time, synthesizes the whole design for the LFE5U-85F (failing if ABC crashes on any module), checks the pin plan, packs the netlist with nextpnr, checks the timing summary script against its own good and bad cases, and runs the planted faults of tests/faults.tsv side by side, each of which must make its check fail. The parts run in parallel.

Other targets:

| Target | Work |
|---|---|
| `make sim-one SCENARIO=name` | one testbench scenario |
| `make pnr SEED=n` | place and route one seed with the floorplan script, with the timing summary (clocks, crossings, hold) |
| `make full` | the full-size runs: four seeds, bitstream, coverage, netlist smoke test, four-state run, rate runs, collision run, unit testbenches, protocol models, hold check, broken checks |
| `make sim-check-breaks` | each check of the consumer reset scenarios and the burst rate run once against a disturbance it must catch |
| `make sim-long` | the rate runs with read-back |
| `make sim-collision` | the CI scenarios with memory models that return a double error where a read meets a write to its address |
| `make hold-check` | nextpnr's hold check on two cases built to fail it |
| `make model` | both Murphi models; `make model-mutants` runs their broken copies |
| `make unit` | every unit testbench |

Build output goes to build/, which starts empty in CI.

## Status

The figures below come from the RTL of commit 489341a, run B of runs/full-fifth-place-route.md, unless the row names another commit or run. Later commits change only documents and run records.

| Target | Figure | Status | Source |
|---|---|---|---|
| engine clock 50 MHz | 55.34 MHz on the committed seed 1, 52.06 to 55.34 MHz over the three routed seeds of run B; 46.96 to 55.57 MHz in run A (RTL 0bfa09b), whose seed 1 misses | met on every routed seed of run B | runs/full-fifth-place-route.md |
| memory clock 125 MHz | 115.46 MHz on the committed seed 1, 111.57 to 115.46 MHz over the three routed seeds of run B; 119.59 MHz on seed 1 of run A, the best routed figure so far | missed after three attempts | runs/full-fifth-place-route.md |
| link left and right SCLK 125 MHz | 170.47 MHz (left) and 147.93 MHz (right) on the committed seed; at least 144.80 MHz on every routed seed of both runs | met | runs/full-fifth-place-route.md |
| bridge clock 100 MHz | 132.42 MHz on the committed seed; at least 118.04 MHz on every routed seed | met | runs/full-fifth-place-route.md |
| hold and crossings | no hold violation on any routed seed, shortest same-clock arrival 0.47 ns; every crossing within the shorter period on every routed seed, the longest 7.28 ns from clk_mem to clk_engine against 8 ns (run A seed 2); clk_bridge to clk_engine 1.40 to 1.82 ns (15.10 ns in the fourth run) | met | runs/full-fifth-place-route.md |
| bitstream | not packed, because the committed seed misses the memory clock | open | |
| SDRAM I/O registers in the routed design | 114 output, 64 tristate and 64 input registers, none missing (routed seed 1 of run B) | met | fpga/check_io_registers.py, runs/full-fifth-place-route.md |
| logic | 55,679 LUT4, 3,028 CCU2C, 409 LUT RAM cells, 36,401 FF after synthesis; 66,469 of 83,640 logic cells (79%) after packing | within the device, above the requirements' unit estimates | `make synth`, runs/full-fifth-place-route.md |
| block RAM | 187 of 208 EBRs: consumer 8, event unit 4, trace 32, memory unit 15, link 4, slices and dispatch 124 | within the specification's budget of 188, which grew from 148 when the slice tables left LUT RAM | `make synth` |
| I/O | 200 of 259 pins (the requirements say about 204; the specification counts them per bank), every port with its site, I/O standard and bank voltage | met | runs/top_pin_plan.rst, fpga/check_pins.py |
| engine-clock units alone, 67 MHz | slice 67.76 to 69.93 MHz, event unit 74.24 to 81.65, consumer 72.64 to 73.66, writer 75.10 and 75.44, trace write side 76.94 to 79.25 (runs of earlier RTL, before the collision compares of the slice and event unit) | met | runs/slice-ooc-block-ram-tables.md, runs/engine-ooc-second-closure.md, runs/consumer-ooc-first-closure.md, runs/mem-writer-ooc-third-closure.md, runs/trace-ooc-first-closure.md |
| memory-clock blocks alone, 167 MHz | each SDRAM chip block 179.82 to 201.29 MHz; link memory-clock part 143.47 to 155.81 MHz | met for the SDRAM blocks, missed for the link | runs/mem-ooc-third-closure.md, runs/link-mem-ooc-third-closure.md |
| top-level testbench | 39 CI scenarios pass: the 22 earlier ones, 9 host-side (registers through the pins, reset accesses, arms, engine reset over the record handshake, timer moderation, 8,192-entry trace readout) and 7 consumer-side (read-back, ring fill, corruption, a reset of each domain), with the selftest | met | `make sim` |
| line coverage of rtl/, 90% required | 95.9% (3,818 of 3,980 lines) over the 38 CI scenarios | met | `make coverage` |
| smoke test on the synthesized netlist | passes on the netlist of run B, 19 completions checked | met | `make sim-gate` |
| reads that meet a write to their address in block RAM | the 38 CI scenarios pass with memory models that return a double error on such a read; without the context and arm-state flag masks three scenarios fail on it | met | `make sim-collision`, runs/memory-collision-simulation.md |
| unit testbenches | all twelve pass (bridge, bridge host, consumer, event, link, mem, prims, sdram, slice, stimulus, trace, wrap) | met | `make unit` |
| four-state run, no unknown control output after reset | 2,000 samples, none unknown | met | `make sim-four-state` |
| protocol models under five minutes | link 6,242,384 states in 93 s, pipeline 1,736,342 states in 48 s | met | `make model`, runs/model-protocol-checks.md |
| planted faults | 3 of 3 caught | met | tests/faults.tsv, `make faults` |
| checks of the consumer reset scenarios and the burst rate seen to fail | 37 of 37 rows behave: 5 clean runs pass, 32 disturbed runs fail on their own check (RTL 150ae10, and again on RTL 489341a) | met | runs/consumer-reset-check-breaks.md, `make sim-check-breaks` |
| rates with read-back against 700 MB/s | runs of eight 20.00 M/s (670.8 MB/s), link-rate bursts taken at 49.8 to 50.0 M/s and drained, one hot queue 20 M/s (16 M/s on RTL 150ae10); full entries over 1,024 aligned rings 4.91 M/s with read-back behind (280.5 against 314.4 MB/s), on RTL 489341a | met except full entries (DR-08) | runs/rates-read-back.md |
| CI wall time, 20-minute aim | 1,386 s (23.1 min) on a clean clone of commit 87f23ac and 2,485 s for commit e0b6308, both while eight place-and-route runs shared the machine; 1,082 to 1,130 s on a quieter machine for earlier commits | missed under load | runs/ci-clean-clone.md |

Design review rows with their tests are in doc/design_review.rst, for the architecture review (DR-01 to DR-12) and the later review of the built design. DR-08 is shown for the write side but not with read-back at 5 M/s.

## Known issues

1. Routing is slow at 79% logic use, even with a floorplan region for each slice: in the fifth run the seeds of the final RTL took 72 to 96 minutes of routing on three seeds (the fourth was stopped with about 11,600 arcs left) and those of run A 118 to 190 minutes, with eight routers sharing the machine (runs/full-fifth-place-route.md). Before the slice regions only one seed of four finished in about four hours. The slice regions put the event-request handshake from the event unit into a slice's event FIFO at the head of the engine clock's worst path, 18.07 ns with 15.65 ns of routing on the committed seed and 21.30 ns on seed 1 of run A, which misses 50 MHz at 46.96 MHz. Registering the event unit's ready towards the slices would take it out of one cycle; it is not done.
2. The memory clock misses 125 MHz. Three attempts have been made: pipelining inside the controller (runs/mem-ooc-second-closure.md), then the return link and FIFO ready changes (runs/full-second-place-route.md, best 89.29 MHz routed), and then a restructure in which each SDRAM chip block reaches 179.82 to 201.29 MHz alone with registered timer flags, the block RAM output register on its beat FIFO and a floorplan region beside its pins, and the link's memory-clock logic is split into sides and a middle with registered hops. With the slice regions the whole design reaches 115.46 MHz on the committed seed (111.57 to 115.46 MHz over the three routed seeds of the final RTL) and 119.59 MHz on seed 1 of run A, the best routed figure so far. The miss stays listed with that figure and its cause: the worst path runs from the write pointer of the memory unit's read-data FIFO through the Gray count sender's compare, a carry chain, a LUT, a second carry chain and a LUT into the read burst count of the chip 0 controller (8.66 ns on the committed seed, 5.36 ns of it routing).
3. The link's memory-clock part reaches 143.47 to 155.81 MHz alone against the 167 MHz aimed at, and 161 of its register inputs still sit behind more than four LUT levels, about 100 of them in the lane FIFO read side, the record memory's SECDED encoder and the read-count Gray conversion of shared wrappers (runs/link-mem-ooc-third-closure.md). Floorplan regions for the link sides did not legalise in the static placer, so the link has none; the two SDRAM blocks and the four slices have regions.
4. Hold is checked by nextpnr, which fails a run on a violation (runs/hold-analysis-check.md), but nextpnr applies the delay between clocks related through logic with the sign reversed and does not model skew on the global clock network. The design has no such related clocks, and the timing summary refuses a routed design that has one.
5. 5 M completions/s of full entries over 1,024 aligned rings is not sustained with read-back (DR-08): 4.91 M/s written and 280.5 MB/s read back against 314.4 MB/s written (RTL 489341a). The memory writer's one-job sequencer (8 engine cycles per one-line flush, 2 per consumer read) uses the whole engine clock at this rate, and raising the consumer's outstanding reads from 8 to 14 gained nothing (runs/rates-read-back.md). One hot queue sustained 16 M/s with read-back on RTL 150ae10 and 20 M/s on RTL 489341a, close to the same limit; the cause of the change was not analysed.
6. The link (6,826 LUT4), the memory unit (8,559 LUT4, 15 EBRs), the slices (about 7,550 LUT4 each), the event unit (2,862) and the consumer (4,173) exceed the requirements' unit estimates.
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
18. Where a block RAM read meets a write to its address, the device returns an undefined word. The simulation models return a double error there under `make sim-collision`, and the 38 CI scenarios pass that way (runs/memory-collision-simulation.md), but only collisions that these scenarios produce are shown, collisions between two clocks are modelled only at the read edge, and the compares that mask the SECDED flags of the slice context and arm-state reads lie on the event unit's select of the CQ: on seed 3 of run A the arm-state compare ends the worst engine path (18.00 ns, met). Comparing registered addresses one stage later would take it off that path; it is not done.
19. The engine-clock units were last timed alone before the collision compares of the slice and event unit and the register block's registered access (commits 9b69a3e to 489341a), so their figures are of earlier RTL; the whole design of the final RTL is timed in the fifth run.
20. CI passed on clean clones in 1,386 s (commit 87f23ac) and 2,485 s (commit e0b6308) with eight place-and-route runs on the machine, above the 20-minute aim; it met the aim only on a quieter machine (1,082 to 1,130 s for earlier commits).
