# Host-side consumer out-of-context timing, first closure

The host-side consumer (`cqe_consumer` with `cqe_consumer_poll` and `cqe_consumer_check`) was synthesized and placed and routed alone against 67 MHz, a third above the 50 MHz engine clock. Each version was synthesized once and routed with these commands:

```
yosys -p "read_slang -D CQE_FPGA -D SYNTHESIS --top cqe_consumer rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv rtl/wrap/cqe_secded_encode.sv rtl/wrap/cqe_secded_decode.sv rtl/wrap/cqe_mem_dual.sv rtl/wrap/cqe_mem.sv rtl/wrap/cqe_lutram.sv rtl/consumer/cqe_consumer_poll.sv rtl/consumer/cqe_consumer_check.sv rtl/consumer/cqe_consumer.sv; synth_ecp5 -nowidelut -top cqe_consumer -json consumer.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json consumer.json --out-of-context --placer static --freq 67 --seed N --threads 1 --report report-N.json --detailed-timing-report
```

The tools were Yosys 0.69 and nextpnr-0.11.1. The frequencies are the post-route figures that nextpnr prints last.

## Results

| Version | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 | Carry | LUT RAM | FF | EBR | Logic cells |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | first version | 41.95 MHz | not run | not run | 5,250 | 311 | 145 | 2,281 | 8 | 6,904 |
| 2 | CRC as flat XOR per bit, decoded per-queue words registered | 68.46 MHz | 72.83 MHz | 71.42 MHz | 4,513 | 311 | 145 | 2,376 | 8 | 6,167 |
| 3 | two poll slots instead of four | 72.25 MHz | 74.15 MHz | 71.84 MHz | 4,186 | 309 | 145 | 2,265 | 8 | 5,832 |
| 4 | restart repeat count registered before its adder | 73.80 MHz | 71.79 MHz | 76.93 MHz | 4,179 | 309 | 145 | 2,269 | 8 | 5,825 |
| 5 | as version 4, written without `inside` and packed-array parameters so that Icarus compiles it | 72.64 MHz | 73.48 MHz | 73.66 MHz | 4,165 | 309 | 145 | 2,269 | 8 | 5,811 |

LUT4, carry (CCU2C), LUT RAM (TRELLIS_DPR16X4) and flip-flop counts are from the Yosys `stat`, and logic cells are the TRELLIS_COMB figure of nextpnr. The unit estimate is 3,000 LUTs and 8 EBRs.

## Cause and fix

In version 1 the worst path was the CRC register loop, 23 LUT levels (5.04 ns logic, 18.80 ns routing). The update was written as the bit-serial shift register unrolled over 128 bits, and synthesis kept much of that chain instead of flattening it. The update is linear, so the function is now computed at elaboration as two constant matrices, and each bit is a flat XOR over a mask: at most 21 inputs for the loop term F(crc), and 55 to 69 inputs for the record term, which has its own pipeline stage. The same change removed about 700 LUT4s. In the same version the SECDED-decoded totals and position words went on through a load multiplexer into the checker registers. They are now registered straight after the decoder, which costs the checker one cycle per event and the queue register reads one cycle.

From version 2 on, the worst path on most seeds runs from an EBR output through the wrapper's SECDED decoder into the first register, as in the slice. Version 5, seed 1:

```
Info:   clk-to-q  5.05  5.05 Source totals_memory.memory.storage.0.0.DOB17
Info:      setup  0.00  13.77 Source totals_held_TRELLIS_FF_Q_29.DI
Info: 7.13 ns logic, 6.64 ns routing
Info: Max frequency for clock 'clk': 72.64 MHz (PASS at 67.00 MHz)
```

On seed 1 of version 4 the same kind of path starts at the position memory and ends in the issuer's position register (73.80 MHz). Version 3 on seed 2 had a different worst path, from the registered read-data tag through the restart repeat popcount into the 16-bit repeat counter (74.15 MHz). The popcount is now registered before the adder.

Version 3 halved the poll slots to save LUTs. Two polls in flight take 2 M polls/s at a read latency of 50 engine cycles, against 625 k events/s at 20 M completions/s.

## Not met or not checked

The unit takes 4,165 LUT4s and 5,811 logic cells against the estimate of 3,000 LUTs, and 8 EBRs as budgeted. In a synthesis that kept the hierarchy (version 2), the checker took 1,442 LUT4s, the poller 838 (four slots), the top level with the issuer, tags, counters and register file 1,288, the SECDED encoders and decoders of the three per-queue memories 472, and the read multiplexers of the LUT RAM tables about 320.

Not checked: hold timing, the unit inside the whole design, and the timing of the output ports, which out of context are not constrained.

## Fourteen line tags

The full-entry rate run (5 M completions/s over 1,024 rings, run with `+scale=16 +timeout_us=200000`) reads lines back at 281.5 MB/s against 314.0 MB/s of entry writes, and 59,216 of 65,536 completions are checked. A simulation-only monitor in the consumer measured the line reads of that run with eight line tags: 59,216 reads, 27.4 engine cycles mean from read accept to the last beat (21 minimum, 52 maximum), and all eight tags held in 504,006 of the 563,563 cycles in which any tag was held.

Version 6 raised the line tags to 14 (tags 0 to 13, in ring order, wrapping at 14), with the two polls on tags 14 and 15, told apart by tag bits 3:1. The line buffer grew to 56 beats. It was synthesized and routed with the commands above.

| Version | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 | Carry | LUT RAM | FF | EBR | Logic cells |
|---|---|---|---|---|---|---|---|---|---|---|
| 5 | as above | 72.64 MHz | 73.48 MHz | 73.66 MHz | 4,165 | 309 | 145 | 2,269 | 8 | 5,811 |
| 6 | fourteen line tags, polls on tags 14 and 15 | 68.66 MHz | 68.23 MHz | 68.99 MHz | 4,653 | 309 | 209 | 2,314 | 8 | 6,683 |

The worst path on all three seeds is still the totals memory output through the SECDED decoder into `totals_held` (seed 1: 7.33 ns logic, 7.23 ns routing), so the margin lost is placement, not a new path through the tag logic.

| Full-entry rate run | Eight tags | Fourteen tags |
|---|---|---|
| entry writes | 314.0 MB/s | 315.8 MB/s |
| line reads | 281.5 MB/s | 281.7 MB/s |
| completions checked | 59,216 of 65,536 | 59,456 of 65,536 |
| cycles with every line tag held | 504,006 of 563,563 | 502,810 of 562,480 |

More tags did not raise the line read rate, so the read latency is not the limit. Eight tags at 27.4 cycles carry about 14 M lines/s, and the run needs 5 M/s. The limit is the job sequencer of the memory writer, which takes one job at a time in the engine clock: 8 cycles per one-line flush, 5 per event write and 2 per consumer read. At the rates of the fourteen-tag run (4.93 M line flushes/s, 0.27 M event writes/s and 4.40 M line reads/s) that is 39.5 + 1.4 + 8.8 = 49.7 M cycles/s, the whole of the 50 MHz engine clock. The run needs 5 × 8 + 1.6 + 5 × 2 = 51.6 M cycles/s. The consumer's read requests wait for read_ready while the tags fill up behind them, which is why every tag stays held.

Version 6 is not taken into the tree. It passes the unit testbench (both seeds, every planted fault caught), lint, and the consumer_readback and consumer_reset_memory scenarios, but it costs 488 LUT4s, 64 LUT RAM cells and about 4 MHz of margin for no gain in this run.

A shorter run of version 6 at `+scale=8` (two events per ring, all 32,768 completions checked, line reads behind in the middle half) split the time a line tag is held: 32.3 cycles from allocation to read accept, 39.0 from accept to the last beat (79 at most) and 40.1 from the last beat to the end of its check. A line request waited for read_ready in 162,410 of its 639,310 engine cycles.

Not checked: that split in the steady state of the full-length run, the occupancy of the writer's sequencer measured directly rather than derived from the rates, hold timing, and the unit inside the whole design.
