# Thirteenth full-size place and route: limiting paths of run U cut

Run U met every clock on every seed, but 11 of its 20 clock figures were below run Q's for the same seed. nextpnr reports one critical path per clock, which does not show whether a fix of that path would lift the clock or only expose the next path. `tools/endpoint_timing.py` lists every register input of a routed design with its same-clock arrival, from the SDF that nextpnr writes from the routed netlist (`nextpnr-ecp5 --json routed_seedN.json --no-pack --no-place --no-route --sdf ...`, as `make io-timing` does for seed 1). On seed 1 of run U it gives the figures of nextpnr's critical paths within 0.21 ns (engine 19.40 against 19.19 ns, memory clock 7.44 against 7.44 ns). It was run on all four seeds of run U with, per clock and seed, the period of run Q's figure as the limit. The groups above it:

| Clock | Groups above run Q's figure, run U, seeds 1 to 4 |
|---|---|
| clk_engine | slice 2 `read_valid` to the register block's response data (19.40 to 19.42 ns on seeds 1 to 3) and dispatch's record registers, through the slice's ops-in-flight and FIFO-count adders, `admit_register`, `op_ready` and `cpl_ready` |
| clk_mem | the link's status enables from the group checks (7.44, 7.84 ns), the right soft reset to the PHY's `ddr_reset` and SCLK reset (7.16 to 7.90 ns), `link_reset` to the lane FIFOs' read-side reset (7.50 ns), the sides' `all_deep` (6.93 ns) |
| side_clk[0], side_clk[1] | lane FIFO write pointer to `write_ready` through two carry chains (6.11 to 7.56 ns), the PHY's SCLK reset into the lane FIFOs' write-side reset (6.57 to 6.67 ns) |
| clk_bridge | trace bank block RAM output (5.05 ns clock to output) to the reader's `bank_word` (8.47 to 9.19 ns on seeds 3 and 4), the syndrome through `word_double` to the error counter enables (8.77 to 9.00 ns) |

The next groups of the engine clock, 17.15 to 18.00 ns, were the writer's beat select into the chip block's write-beat FIFO.

## Changes

Each change keeps the function at the ports except for the latencies given below. Each but the depth flag has a simulation assertion that compares it with the form it replaced, and each of these failed on a broken copy (the PHY's two-flop soft reset check in reset_link_right with one flop: `soft_reset_near differs from soft_reset two cycles before`). The depth flag moves the same function ahead of its register without changing its cycle and has no assertion of its own.

- Slice: the room check of the event and flush FIFOs is a register that counts one admission more than the exact check. A cycle admits at most one operation and an operation leaving the pipeline adds at most one event and two flushes, so the register implies the exact check of the next cycle, which the assertion checks. The slice unit testbench's planted fault event_room_one_over drops the spare admission and is caught by it.
- Async FIFO: `write_ready` compares the write pointer and a registered write pointer plus one against the read pointer with its wrap bit inverted, in place of the two subtractions.
- Link: the replay-discard count takes a registered enable and is one cycle later; each side leaves the link reset from a flop of its own, one memory cycle after the middle; the soft reset passes two flops in the PHY; each lane's depth flag is registered before the side's AND, so `all_deep` keeps its cycle. The clock and reset plan gives the new release order.
- SDRAM controller: the word of the staged beat that goes to the DQ register is a one-hot register for the next cycle, in place of a decode of the word count shared by the 32 data selects and the beat release. The pins are unchanged cycle by cycle, which the SDRAM unit testbench checks.
- Trace: the four banks are read through the block RAM output register (REGMODE_B OUTREG, 0.81 ns clock to output), which `cqe_mem_dual` now places for 9-bit and 18-bit blocks of up to 2,048 words, and the reader's `bank_word` register is gone, so the read latency is unchanged. The nonzero-syndrome test is registered with the syndrome, and the correction counters count one cycle after the entry.

Synthesis gives 59,994 LUT4 and 42,861 flip-flops (run U 59,931 and 42,809) and 187 EBRs. `make sim` passed 83 of 83 on the merged RTL before the trace change and 82 of 83 after it: crossing_status_memory_reset plants a trace error in the plain memory array, which the top-level build no longer reads now that the trace banks are DP16KD models. Its error now goes into the bank's first block RAM model (commit b82cc61), and the scenario passes.

Out of context, seeds 1 to 3 (`make ooc` of run V):

| Unit | Run U | Run V |
|---|---|---|
| slice, 67 MHz | not run (ABC aborted) | 65.45, 70.36, 70.86 MHz |
| memory unit, clk_mem 167 MHz | 176.43, 162.15, 129.58 MHz | 190.26, 169.72, 180.44 MHz |
| memory chip block, clk_mem | 195.01, 201.98, 182.72 MHz | 224.67, 204.83, 198.89 MHz |
| link memory part, clk_mem | 172.62, 167.70, 178.32 MHz | 183.99, 169.64, 172.92 MHz |
| trace, clk_bridge 133 MHz | 165.10, 156.96, 162.84 MHz | 192.86, 172.65, 174.76 MHz |

The slice alone passes ABC again and misses 67 MHz on seed 1 on a block RAM read of its flush FIFO through the SECDED double-error flag (15.28 ns); run R had 66.61 MHz on seed 2.

## Run V

Run V is `make -k -j8 full` on a clean clone of commit 46e0b64 (the changes above without the scenario fix), started at 14:41 UTC beside the top-level testbench builds of the same RTL, and ended after 4,969 s with errors in `ooc` (the slice on seed 1), `sim-collision` and `coverage` (crossing_status_memory_reset, above). All four seeds routed, in 2,045 to 3,280 s of router1, and met every clock with hold.

| Seed | clk_engine 50 MHz | clk_mem 125 MHz | side_clk[0] | side_clk[1] | clk_bridge 100 MHz |
|---|---|---|---|---|---|
| 1 (committed) | 55.32 | 156.67 | 193.91 | 169.84 | 111.56 |
| 2 | 57.55 | 154.20 | 193.65 | 171.47 | 124.61 |
| 3 | 60.46 | 161.94 | 196.43 | 172.09 | 118.29 |
| 4 | 62.39 | 164.50 | 183.96 | 166.06 | 129.47 |

Against run Q, seed by seed:

| Clock | Run Q, seeds 1 to 4 | Run U | Run V |
|---|---|---|---|
| clk_engine | 55.24, 51.92, 53.14, 53.35 | 52.11, 51.92, 52.15, 56.27 | 55.32, 57.55, 60.46, 62.39 |
| clk_mem | 151.61, 129.68, 133.83, 130.16 | 134.48, 135.63, 126.57, 131.23 | 156.67, 154.20, 161.94, 164.50 |
| side_clk[0] | 134.55, 167.67, 166.44, 163.24 | 164.50, 162.79, 156.99, 156.47 | 193.91, 193.65, 196.43, 183.96 |
| side_clk[1] | 159.24, 136.87, 153.96, 142.41 | 133.58, 158.83, 132.89, 150.94 | 169.84, 171.47, 172.09, 166.06 |
| clk_bridge | 116.44, 108.07, 118.04, 110.38 | 118.12, 114.00, 109.89, 108.80 | 111.56, 124.61, 118.29, 129.47 |

19 of the 20 figures are at or above run Q's. The bridge clock on seed 1 is 111.56 MHz against 116.44 MHz. Its worst path is not the trace reader's but the bridge's own: the USB `usb_txe_n` input register in its I/O cell, four LUTs of the write handshake (`write_taken`) and the `usb_data[15]` output register in its I/O cell, 8.96 ns with 7.53 ns of routing between the pin registers and the fabric. The engine clock now ends at the writer's beat select into a chip block's write-beat FIFO block RAM (18.07 ns on seed 1), the memory clock at the memory reset synchronizer's fan-out (seed 1) and the PHY's `ddr_reset` (seed 2), and both SCLKs in the lane decoders.

```
timing_summary: 5 clocks met, 9 crossings and 1 related transfers within bounds, no hold violation
pnr-seeds: 3 of 3 other seeds meet timing
```

No seed reports a hold violation, and the shortest same-clock arrival is 0.47 ns on every seed, as in run Q. Every crossing is within its bound. The longest is 6.57 ns from link.side_clk[1] to clk_mem on seed 2 (run Q 7.17 ns, run U 7.26 ns), but 11 of the 36 crossing delays are longer than run Q's for the same seed:

| Launch | Capture | Bound | Seeds 1 to 4 | Longer than run Q on seeds |
|---|---|---|---|---|
| clk_bridge | clk_engine | 10.00 | 2.11, 2.41, 2.49, 2.23 | 3 |
| clk_bridge | clk_mem | 8.00 | 1.09, 1.43, 1.81, 1.31 | 2, 3 |
| clk_engine | clk_bridge | 10.00 | 2.83, 2.51, 2.20, 2.51 | 1, 4 |
| clk_engine | clk_mem | 8.00 | 4.95, 5.94, 5.64, 5.21 | 2 |
| clk_mem | clk_engine | 8.00 | 5.27, 5.55, 5.51, 5.48 | 2 |
| clk_mem | link.side_clk[0] | 8.00 | 2.76, 3.06, 2.61, 3.24 | none |
| clk_mem | link.side_clk[1] | 8.00 | 3.92, 3.01, 2.31, 2.78 | none |
| link.side_clk[0] | clk_mem | 8.00 | 4.42, 3.64, 4.01, 5.06 | 1, 2, 4 |
| link.side_clk[1] | clk_mem | 8.00 | 6.22, 6.57, 4.31, 5.40 | 1 |

The 64 clk_capture to clk_mem paths take 0.89 to 1.34 ns against −1.48 to 4.25 ns on every seed, the figures of run Q.

`make io-timing` on seed 1: SDRAM A read setup 0.718 ns and hold 0.804 ns, SDRAM B 0.184 ns (sdram_b_dq[29]) and 0.402 ns, command and write 1.272 and 0.964 ns; pad to capture flip-flop 1.406 to 2.819 ns, the transfer 0.968 to 1.337 ns. Run Q gave 0.444 and 0.305 ns of read setup margin for A and B. The USB pin registers, pins and PLL 2 routes give the figures of run Q, so the USB checks keep their smallest margin of 0.647 ns; the bridge's tristate enable takes 3.636 to 5.969 ns in the fabric with its spare cycle. `make io-check` found 114 output and 64 tristate registers in their I/O cells and 64 capture pairs beside their pads, and `make bit` packed seed 1. Packing gives 68,888 of 83,640 LUT4 sites (82%).

| Part | Result |
|---|---|
| netlist smoke test, four-state run | passed; 2,000 samples, no unknown control output |
| rate runs | 9 passed: full entries 5.00 M/s with read-back, 656.4 of 700 MB/s (2.50 M/s per layout); runs of eight 20.02 M/s, 674.2 MB/s (10.01 M/s per layout); eight link-rate bursts taken at 49.76 to 50.03 M/s (run Q 49.82 to 50.03) and drained; one hot queue 20 M/s sustained |
| collision run, coverage | 81 of 82 and 81 of 82, crossing_status_memory_reset failing in both (above); coverage 96.1% (4,439 of 4,621 lines) |
| unit testbenches | 13 of 13 |
| protocol models | link 68 s, pipeline 145 s |
| check breaks | 67 of 67 |
| reset rewrite proof | equal at 315,629 points, 23 copies; both wrong rewrites caught |
| units alone | 32 of 33 runs meet their clocks; the slice misses on seed 1 (above) |

One of the eight staging bursts, at 49.76 M/s, is below the lowest of run Q's. The room check now keeps one event FIFO entry more in reserve, which can hold an admission back by a cycle while the FIFO is nearly full; this was not traced further.

## After the run

In the same clone, checked out at commit 6eadb7f (the scenario fix of b82cc61 and the analysis script, with the RTL of 46e0b64), `make -k -j8 coverage sim-collision` rebuilt both testbenches and passed in 1,476 s:

```
82 passed, 0 failed
rtl/ line coverage 96.1% (4441 of 4621 lines)
82 passed, 0 failed
```

The other parts of `make full` were not run again at 6eadb7f; their inputs differ from those of 46e0b64 only in that scenario, which they do not run.

## Not done or not checked

The bridge clock on seed 1, 11 of the 36 crossing delays and one staging burst rate are below run Q's figures for the same seed; all are within their targets and bounds. Under `make sim-collision` the trace banks, now DP16KD models in 9-bit mode, no longer return a disturbed word where a bridge read meets an engine write, because the DP16KD model marks such reads in 36-bit mode only. The 18-bit block mode of `cqe_mem_dual` is used by no memory of the design and has no project test. The link's new reset flops merge into one in the out-of-context netlist, so their per-side form is seen only in the whole design. The memory unit testbench still misses its planted fault replay_issued. No netlist run of the scenarios of the earlier repairs was made.
