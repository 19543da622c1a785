# Twelfth full-size place and route: lines through a memory reset, staging rows merged by an OR

## The half-written line

With CONTROL = 3 written under line traffic, a line whose memory reset reached the SDRAM controller between its two bursts stayed half written. The controller's halt came from !rst_mem_n, so `running` dropped in the cycle of the memory reset and only the burst already on the pins finished in the 12-cycle drain. After a memory reset alone the writer's replay log pushed the line again, but the engine reset of CONTROL = 3 empties that log.

The controller now lets the second burst of a line write whose first burst has issued go out while it is halted (`line_open`, a flop one cycle behind the request, which the four-cycle slot allows). No request is taken and no other command issues. The latest first burst issues one cycle after the memory reset reaches the controller, the second eight cycles later, and its last word is on the pins in cycle 17, so the drain grew from 12 to 20 cycles. A simulation assertion fails a drained controller reset that finds a line half written; with the drain left at 12 it failed on seeds 1 and 2 of the new scenario. After a memory reset alone such a line is now finished and counted in the drain and is not pushed again.

The top-level scenario sdram_both_resets_lines makes 13 tries: nine write CONTROL = 3 at once 3 to 8 us into full-entry traffic to eight CQs and clear it at once, memory first or engine first; one sets the engine reset first and one the memory reset first; one follows the reported input (two EQs, rings of 256 to 1,024 lines, moderation counts 1, 4 and 8, the consumer re-arming, 1,000 completions about 40 ns apart, CONTROL = 3 then 1 then 0); the last resets the memory alone. At the end every line must be its two halves in a row with no CKE fall between them.

| | RTL before the drain change (5d5e034) | After (9a326fa and later) |
|---|---|---|
| sdram_both_resets_lines, seeds 1 to 4 | fails: 7, 7, 8 and 9 of 13 tries leave a line half written, the memory-alone try among them | passes on seeds 1 to 8 |
| message on seed 1 | `chip 0 line 4740: byte mask 00000000ffffffff written at 957328783 ps, then CKE fell at 957416783 ps with the line half written, expected its other half first` | - |

Two faults of the testbench were found on the way. The stimulus board model kept a half-received return-link symbol over the stopped return clock of a memory reset and joined it to new bits; on seed 4 this decoded as a data character and failed a message's CRC-8. A gap of 20 ns or more between return clock edges now sends both lanes back to comma search. In `make sim-collision` of run T, host_trace_wrap_read counted one double-bit detection against none expected: the 20-cycle drain ends the SDRAM power-up 8 memory cycles later, which moved one wrap read onto the engine's write of the same trace index, an undefined word that may carry either flag (interface, Trace reads). The flags of entries more than 8,192 behind the pointer now add to the expected totals.

## Run T

Run T is `make -k -j8 full` on a clean clone of 6e8678f, the repair above, started at 06:43 UTC beside a clean-clone CI of the same commit. Seeds 1 and 4 met every clock with hold. Seeds 2 and 3 slowed in router1 as seed 3 of run P did: after 1,812 and 1,872 s of routing they had 92,331 and 101,276 arcs left, the last thousand iterations took 145 and 185 s, and both were stopped.

```
Info:     395000 |    90881     303271 |  411   589 |     92331|     145.22    1810.05|
Info:     372000 |    90060     281211 |  509   491 |    101276|     185.12    1871.92|
```

| Seed | clk_engine | clk_mem | clk_bridge |
|---|---|---|---|
| 1 | 54.34 met | 141.00 met | 115.77 met |
| 2 | stopped in routing | | |
| 3 | stopped in routing | | |
| 4 | 54.91 met | 132.80 met | 121.89 met |

To find the cause, seeds 1 to 3 were placed again and routed with router2 and its congestion maps (12 to 19 iterations, not part of the flow; router2 did not converge and swung between 9,500 and 15,200 overused wires, as in runs/route-congestion.md). On all three seeds the most overused nets belonged to the writer: the two flops of the landing select, which picks one of the four slices' 512-bit staging rows, drove 470 and 467 LUTs, and the beat and slot selects after them drove 568, 221 and 146. The hottest area was the middle of the device (x 48 to 79, y 48 to 79), where the slices' rows meet the writer. Slice 3's quarter and the memory writer had also led the overuse of the earlier congestion record.

## The staging rows merged by an OR

Each slice now clears its staging output register in every cycle but the one after its own read (a synchronous clear, so no LUT is added), and the writer takes the OR of the four rows and flags. The writer reads at most one slice per cycle, which a new simulation assertion checks. Synthesis gives 59,931 LUT4 against 60,465 in run T. A copy without the clear failed the smoke scenario with mismatched lines, the slice unit testbench caught its repointed register fault, and the memory unit testbench caught a new fault that reads all four slices at once. The memory unit testbench now drives zero for a slice that is not landing, repeats its read-in-flight memory reset until one leaves a read partly returned (three resets on its seed), and leaves the drain out of its read-room check, as the RTL check already did; the 20-cycle drain reached that check in two configurations.

## Run U

Run U is `make -k -j8 full` on a clean clone of 1a648f6, started at 08:44 UTC beside a clean-clone CI of the same commit (passed in 702 s), and ended after 3,466 s with one error, in `ooc` (below). All four seeds routed, in 1,270 to 2,077 s of router1, and met every clock with hold.

| Seed | clk_engine 50 MHz | clk_mem 125 MHz | side_clk[0] | side_clk[1] | clk_bridge 100 MHz |
|---|---|---|---|---|---|
| 1 (committed) | 52.11 | 134.48 | 164.50 | 133.58 | 118.12 |
| 2 | 51.92 | 135.63 | 162.79 | 158.83 | 114.00 |
| 3 | 52.15 | 126.57 | 156.99 | 132.89 | 109.89 |
| 4 | 56.27 | 131.23 | 156.47 | 150.94 | 108.80 |

Against run Q, seed by seed:

| Clock | Run Q, seeds 1 to 4 | Run U, seeds 1 to 4 |
|---|---|---|
| clk_engine | 55.24, 51.92, 53.14, 53.35 | 52.11, 51.92, 52.15, 56.27 |
| clk_mem | 151.61, 129.68, 133.83, 130.16 | 134.48, 135.63, 126.57, 131.23 |
| clk_bridge | 116.44, 108.07, 118.04, 110.38 | 118.12, 114.00, 109.89, 108.80 |

Every clock meets its target on every seed, but 11 of the 20 figures are below run Q's for the same seed: the engine clock on seeds 1 and 3, the memory clock on seeds 1 and 3 (126.57 MHz on seed 3, 0.10 ns of slack), the bridge clock on seeds 3 and 4, side_clk[0] on seeds 2 to 4 and side_clk[1] on seeds 1 and 3. The worst engine path on seed 1 still starts at slice 2's event FIFO `read_valid` (1.08 ns of logic, 7.38 ns of routing to the trace reader's error count). The worst memory-clock path is the link's, as before.

```
timing_summary: 5 clocks met, 9 crossings and 1 related transfers within bounds, no hold violation
pnr-seeds: 3 of 3 other seeds meet timing
```

No seed reports a hold violation; the shortest same-clock arrival is 0.47 ns. Every crossing is within its bound, the longest 7.26 ns from clk_mem to link.side_clk[0] on seed 3 against 8 ns. The 64 clk_capture to clk_mem paths take 0.89 to 1.34 ns against −1.48 to 4.25 ns on every seed.

`make io-timing` on seed 1: SDRAM A read setup 0.866 ns and hold 0.804 ns, SDRAM B 0.333 and 0.402 ns, command and write 1.272 and 0.964 ns; pad to capture flip-flop 1.406 to 2.769 ns, the transfer 0.968 to 1.337 ns. The USB pin registers, pins and PLL 2 routes give the figures of run Q, so the USB checks keep their smallest margin of 0.647 ns; the bridge's tristate enable takes 4.012 to 6.093 ns in the fabric with its spare cycle. `make io-check` found 114 output and 64 tristate registers in their I/O cells and 64 capture pairs beside their pads, and `make bit` packed seed 1.

| Part | Result |
|---|---|
| netlist smoke test, four-state run | passed; 2,000 samples, no unknown control output |
| rate runs | 9 passed: full entries 5.00 M/s with read-back, 656.4 of 700 MB/s; runs of eight 20.02 M/s, 674.2 MB/s; 2.50 and 10.01 M/s per layout |
| collision run, coverage | 82 passed; 96.1% (4,353 of 4,530 lines) |
| unit testbenches | 13 of 13 |
| protocol models | link 81 s, pipeline 163 s |
| check breaks | 67 of 67 |
| reset rewrite proof | equal at 314,837 points, 24 copies; both wrong rewrites caught |

## Units alone

| Unit | Seeds 1 to 3 |
|---|---|
| slice | not run: Yosys's ABC aborted (`Assertion 'Lit >= 0' failed`) on the slice alone, so `ooc` refuses its netlist |
| writer (67 MHz) | 74.58, 75.18, 70.70 MHz |
| memory unit, clk_mem (167 MHz) | 176.43, 162.15, 129.58 MHz |
| memory chip block (167 MHz) | 195.01, 201.98, 182.72 MHz |
| event unit, consumer, register block, trace, bridge, dispatch, link memory part | the figures of run Q (their RTL did not change) |

The memory unit's worst path on seed 3 runs from the controller's `column_beats` flop through a LUT placed 47 columns away and back into the write-beat prefetch, 6.84 of 7.72 ns routing; in run T its seeds gave 140.43, 160.54 and 136.69 MHz on the same kind of path. Written as `corrected & {512{!read_idle}}`, the same function, the slice passed ABC alone; that form was not adopted, because it changes the whole-design netlist that run U routed.

## Not done or not checked

The figures of run Q are not kept on every seed (table above). The memory unit testbench no longer catches its planted fault replay_issued (the replay walk pushing writes already issued); it is seen only when a later reset meets the writes retired early, which the new reset timing no longer gives. The nine scenarios of the earlier repair and sdram_both_resets_lines were not run on the netlist.
