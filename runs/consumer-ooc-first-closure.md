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
