# Resets, crossings and meeting points: eight defects

Eight defects in the register crossing, the event unit, the consumer, the SDRAM controllers, the status crossing, the command lamp and an unused synchronizer were found by reading the RTL against the documents. Each got a test first, written from the documents, and each test was run on commit ee8622b (the RTL of run P) and failed there, and then on the mended RTL. Seven are top-level scenarios and one is a lint rule. The scenarios run in `make sim`, and so also in `make sim-collision` and `make coverage`.

| Defect | Test | On ee8622b | After the mend |
|---|---|---|---|
| a bridge reset hands the answer of an access taken before it to the next access, which is never made | crossing_bridge_reset_waiting | fails on seeds 1 to 3, every attempt: `CQ_CONFIG_MODERATION reads 00000001 with status 0 after its write of 000089b4 behind the configure` | passes on seeds 1 to 3 |
| EQ configures during the arm-state sweep overwrite each other | eq_configure_during_sweep | fails on seeds 1 to 3 at the event unit's assertion; with assertions counted only, `EVENT_STATUS written 1 dropped 2` | passes on seeds 1 to 4 |
| a poll allocated in the cycle of an EQ configure keeps the old index | eq_configure_at_poll | fails on seeds 1 to 9, between try 1 and try 10 of 24 | passes on seeds 1 to 4 |
| an engine reset stops refresh and cuts write bursts; CONTROL = 3 drops CKE inside a burst | sdram_engine_reset_idle, sdram_engine_reset_traffic, sdram_both_resets_traffic, and new refresh, DQM and CKE checks in the SDRAM model | fail on seeds 1 to 3: a refresh 4,234 cycles after the one before, DQM `0 0 0 0 0 0 f f` inside a burst, 8 to 12 lines written by halves, CKE falling 1 to 5 words into a burst; reset_engine, consumer_reset_engine, host_engine_reset_records and configure_after_engine_reset also fail on the model checks | pass on seeds 1 to 4, and the other four pass |
| STATUS bits 4:3 and the trace's correction count keep their last word through a reset of their source side | crossing_status_memory_reset | fails on seeds 1 to 3: 19 of 117, 22 of 117 and 29 of 120 trace resets keep the count; 1 of 5 memory resets keeps `STATUS 0000001b` on seed 1 | passes on seeds 1 to 3; on seed 4 with `+crossing_memory_resets=40`, 0 of 40 memory resets and 0 of 943 trace resets keep a word |
| the consumer's checker reads a queue's totals at a configure's write of them | consumer_reads_meet_writes, with a monitor of the consumer's block RAMs in every scenario | fails on seeds 1 to 3: `the checker's read of word 61 met a configure of that word in the same cycle` (3 or 4 of 16 tries meet) | passes on seeds 1 to 4, no meeting seen |
| LED 7 is lit after every odd header | led_command_activity (the testbench sets LED_STRETCH_LOG2 to 10) | fails on seeds 1 to 3: `LED 7 lit 62 us after the last header of bring-up` | passes on seeds 1 to 3 |
| the pulse synchronizer delivers a pulse again after a reset of its destination | `make lint` (tools/check_modules_used.py) | `module instantiated in no design or testbench file: cqe_pulse_sync` | module removed, 54 modules, none unused |

## Mends

The register crossing's engine side keeps an access-open level from taking a request until it drops the acknowledge, and the bridge side, eight cycles after its reset, takes a new access only while that level is low. The old access thus completes and its answer is discarded before the next one starts.

The event unit's sweep after an engine reset pauses while an EQ configuration is pending, so the configuration is applied within four cycles in every state of the unit. The consumer starts no poll in the cycle of an EQ configure, and its checker reads a queue's totals only in a cycle without a configure write.

The SDRAM controllers keep their slot stages, bank state, refresh and a write burst in progress on their own reset, which follows the memory domain. An engine reset drops the requests that have not started and keeps a line whose first burst has issued. A line write starts only once its four beats have left the write-beat FIFO, and the prefetch grew from five to six beats to keep the unit testbench's stream figures. A soft reset of both domains runs the 12-cycle drain. The first version cleared the drain from its own last stage when both domains were in reset, and Yosys reported it as a logic loop during synthesis. The drain is now cleared only by the full reset.

Every cqe_bus_sync is reset on both sides by a reset of either side. The command lamp stretches on each change of the synchronized header toggle. cqe_pulse_sync is removed.

## Checks after the mends

On commit 79958ca: `make lint` clean, `make sim` 82 of 82 (81 scenarios and the self-test), `make sim-four-state` passed, `make synth` without a logic loop (60,479 LUT4 and 42,801 flip-flops against 60,165 and 42,515 in run P), and the memory unit testbench passed its 13 configurations. The event unit, consumer, bridge, wrapper, trace, link and SDRAM controller testbenches passed on the branches that carried their mends, with all their planted faults caught. The memory unit testbench caught 18 of its 18 planted faults once the drain fault was pointed at the current line (its old line had gone, and `make unit` runs without the faults, so this was not seen). The full-size run of this RTL is in runs/full-eleventh-place-route.md.

Not covered: with CONTROL = 3 a line whose first burst issued as the memory reset came stays half written, because the drain covers one burst and the writer's replay log goes with the engine reset. The netlist build of the new scenarios was not run on its own; `make sim-gate` runs only smoke.
