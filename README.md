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

The figures below come from the RTL of commit 150ae10 unless the row names another run. Later commits change only the testbench, scripts and documents.

| Target | Figure | Status | Source |
|---|---|---|---|
| engine clock 50 MHz | 57.99 MHz on seed 4, the only seed of four that finished routing; the committed seed 1 and seeds 2 and 3 did not finish | met on seed 4, open on the committed seed | runs/full-fourth-place-route.md |
| memory clock 125 MHz | 99.34 MHz on seed 4; 101.47 MHz on seed 2 of a trial with the heap placer, the best routed figure so far (89.29 MHz in the second run) | missed after three attempts | runs/full-fourth-place-route.md |
| link left and right SCLK 125 MHz | 145.05 MHz (left) and 114.06 MHz (right) on seed 4 | left met, right missed | runs/full-fourth-place-route.md |
| bridge clock 100 MHz | 148.81 MHz on seed 4 | met on seed 4 | runs/full-fourth-place-route.md |
| hold and crossings | seed 4: no hold violation, shortest same-clock arrival 0.47 ns; every crossing within the shorter period except clk_bridge to clk_engine, 15.10 ns against 10 ns (17.51 ns on the heap trial), from the held address of the register crossing | hold met, one crossing above its bound | runs/full-fourth-place-route.md |
| bitstream | not packed, because the committed seed did not finish routing and the memory clock misses | open | |
| SDRAM I/O registers in the routed design | 114 output, 64 tristate and 64 input registers, none missing (routed seed 4) | met | fpga/check_io_registers.py, runs/full-fourth-place-route.md |
| logic | 55,808 LUT4, 2,933 CCU2C, 409 LUT RAM cells, 36,113 FF after synthesis; 66,364 of 83,640 logic cells (79%) after packing | within the device, above the requirements' unit estimates | `make synth`, runs/full-fourth-place-route.md |
| block RAM | 187 of 208 EBRs: consumer 8, event unit 4, trace 32, memory unit 15, link 4, slices and dispatch 124 | within the specification's budget of 188, which grew from 148 when the slice tables left LUT RAM | `make synth` |
| I/O | 200 of 259 pins (the requirements say about 204; the specification counts them per bank), every port with its site, I/O standard and bank voltage | met | runs/top_pin_plan.rst, fpga/check_pins.py |
| engine-clock units alone, 67 MHz | slice 67.76 to 69.93 MHz, event unit 74.24 to 81.65, consumer 72.64 to 73.66, writer 75.10 and 75.44, trace write side 76.94 to 79.25 | met | runs/slice-ooc-block-ram-tables.md, runs/engine-ooc-second-closure.md, runs/consumer-ooc-first-closure.md, runs/mem-writer-ooc-third-closure.md, runs/trace-ooc-first-closure.md |
| memory-clock blocks alone, 167 MHz | each SDRAM chip block 179.82 to 201.29 MHz; link memory-clock part 143.47 to 155.81 MHz | met for the SDRAM blocks, missed for the link | runs/mem-ooc-third-closure.md, runs/link-mem-ooc-third-closure.md |
| top-level testbench | 39 CI scenarios pass: the 22 earlier ones, 9 host-side (registers through the pins, reset accesses, arms, engine reset over the record handshake, timer moderation, 8,192-entry trace readout) and 7 consumer-side (read-back, ring fill, corruption, a reset of each domain), with the selftest | met | `make sim` |
| line coverage of rtl/, 90% required | 95.9% (3,781 of 3,943 lines) over the 38 CI scenarios | met | `make coverage` |
| smoke test on the synthesized netlist | passes, 19 completions checked | met | `make sim-gate` |
| unit testbenches | all twelve pass (bridge, bridge host, consumer, event, link, mem, prims, sdram, slice, stimulus, trace, wrap) | met | `make unit` |
| four-state run, no unknown control output after reset | 2,000 samples, none unknown | met | `make sim-four-state` |
| protocol models under five minutes | link 6,242,384 states in 93 s, pipeline 1,736,342 states in 48 s | met | `make model`, runs/model-protocol-checks.md |
| planted faults | 3 of 3 caught | met | tests/faults.tsv, `make faults` |
| checks of the consumer reset scenarios and the burst rate seen to fail | 37 of 37 rows behave: 5 clean runs pass, 32 disturbed runs fail on their own check | met | runs/consumer-reset-check-breaks.md, `make sim-check-breaks` |
| rates with read-back against 700 MB/s | runs of eight 19.99 M/s (671.6 MB/s), link-rate bursts taken at 49.8 to 50.0 M/s and drained, one hot queue 16 M/s; full entries over 1,024 aligned rings 4.91 M/s with read-back behind (281.0 against 314.3 MB/s) | met except full entries (DR-08) | runs/rates-read-back.md |
| CI wall time, 20-minute aim | 1,705 s (28.4 min) on a clean clone of commit b9c3a9b while eight place-and-route runs shared the machine; 1,082 to 1,130 s on a quieter machine for earlier commits | missed under load | runs/ci-clean-clone.md |

Design review rows with their tests are in doc/design_review.rst, for the architecture review (DR-01 to DR-12) and the later review of the built design. DR-08 is shown for the write side but not with read-back at 5 M/s.

## Known issues

1. Only one seed of the whole design has routed figures. With the slice tables in block RAM the design packs to 79% of the logic cells (88% before), but router1 remains slow: seed 4 finished after 196 minutes of routing, and the committed seed 1 and seeds 2 and 3 still had 61,198 to 97,910 of about 274,000 arcs left after 230 to 232 minutes (runs/full-fourth-place-route.md). The four-seed verdict and the bitstream are therefore open. The slices lie in patches over the whole device, and a trial with a floorplan region for each slice routed faster than any seed without (85,932 arcs left after an hour against 124,370 to 173,706), so slice regions are the next step. Seed 2 of a trial with the heap placer also finished routing (engine 53.68 MHz, bridge 90.27 MHz, memory clock 101.47 MHz), and router2 did not converge.
2. The memory clock misses 125 MHz. Three attempts have been made: pipelining inside the controller (runs/mem-ooc-second-closure.md), then the return link and FIFO ready changes (runs/full-second-place-route.md, best 89.29 MHz routed), and now a restructure in which each SDRAM chip block reaches 179.82 to 201.29 MHz alone with registered timer flags, the block RAM output register on its beat FIFO and a floorplan region beside its pins, and the link's memory-clock logic is split into sides and a middle with registered hops. The whole design of this RTL reaches 99.34 MHz on seed 4 and 101.47 MHz on seed 2 of a trial with the heap placer, the best routed figures so far. The miss stays listed with that figure and its cause: memory-clock paths crossing a crowded device, with 7.27 of the 10.07 ns of the worst path in routing (the memory unit's read-data FIFO pointer to the chip 0 controller). The right link SCLK misses 125 MHz on the same seed, 114.06 MHz, on a path of one LUT level and 7.47 ns of routing.
3. The link's memory-clock part reaches 143.47 to 155.81 MHz alone against the 167 MHz aimed at, and 161 of its register inputs still sit behind more than four LUT levels, about 100 of them in the lane FIFO read side, the record memory's SECDED encoder and the read-count Gray conversion of shared wrappers (runs/link-mem-ooc-third-closure.md). Floorplan regions for the link sides did not legalise in the static placer, so only the two SDRAM blocks have regions.
4. Hold is checked by nextpnr, which fails a run on a violation (runs/hold-analysis-check.md), but nextpnr applies the delay between clocks related through logic with the sign reversed and does not model skew on the global clock network. The design has no such related clocks, and the timing summary refuses a routed design that has one.
5. 5 M completions/s of full entries over 1,024 aligned rings is not sustained with read-back (DR-08): 4.91 M/s written and 281.5 MB/s read back against 314.0 MB/s written. The memory writer's one-job sequencer (8 engine cycles per one-line flush, 2 per consumer read) uses the whole engine clock at this rate, and raising the consumer's outstanding reads from 8 to 14 gained nothing (runs/rates-read-back.md). One hot queue sustains 16 M/s with read-back for the same reason.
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
18. The memory wrapper's simulation model returns the old word when a read meets a write to the same address on the other port, while the EBR returns an undefined word. The slice's deadline scanner and opening order avoid such reads (design review, second review, case 18), but the context RAM of the slice is read in S0 while S3 writes it, and although the held S3 result replaces the data, the SECDED flags of that read would count on the device. No simulation shows either case.
19. The crossing from clk_bridge to clk_engine is 15.10 ns on seed 4 against the bound of 10 ns. It runs from the held address of the register crossing through the register block's address decode into the consumer's totals memory. The address is held for the whole handshake, but the specification bounds every crossing path by the shorter period; taking the held address into engine-domain flops when the synchronized request arrives is the fix, not yet made.
