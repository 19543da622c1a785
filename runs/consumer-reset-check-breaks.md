# Consumer reset checks seen to fail

Every check of consumer_reset_engine, consumer_reset_memory, consumer_reset_links and
consumer_reset_bridge, and the burst dispatch-rate check of rate_staging_burst, was run once
against a disturbance that it must catch. The plusarg +break=<name> selects the disturbance.
The scenarios call break_at at fixed points, and one process of the testbench applies the
named break there, in most cases as a force on a design signal that is released once the
check's register access has returned. Without the plusarg break_at returns at once. The four
consumer reset scenarios then end at the same picosecond and with the same counts as in the
shared simulation build, and rate_staging_burst passes at +scale=16.

`make sim-check-breaks` (mk/breaks.mk) builds the testbench once into build/breaks with the
Verilator command line of `make sim` and runs tools/check_breaks.sh two runs at a time. A
row passes only when the run ends with its RESULT FAIL line, reports the break as applied, and
its first `FAIL <scenario>:` line is the expected message. Rows without a break must pass. A
pass, a time-out, a crash or another first message fails the row, and any failed row fails the
target. A row with the unknown break engine_nothing was run once on its own: the scenario
passed, the row was reported as `BAD ... passes` and the script exited with status 1.

The build took 6 minutes 40 seconds at -j 3, and the 37 rows 8 minutes (949 seconds of run
time). rate_staging_burst ran with its long-run arguments, +scale=16 +timeout_us=200000, in
43 seconds clean and 42 seconds broken. 36 of the 37 rows behaved in the first run and all 37 in the second, after the fix below.

## Results

Five rows ran without a break and passed. In the table, "value" marks the three breaks that
clear the harness's record of a reset right before its check instead of disturbing the
design. A real suppression of each reset was run as well, in the rows marked "suppressed":
it trips an earlier check first, so the later check is required as a second failure.

| Break | Disturbance | First failure seen |
|---|---|---|
| engine_enable_lost | consumer enable flop forced to 0 over the first access | consumer enable taken with status 0, CONSUMER_CONTROL reads 0000000c |
| engine_refusal_taken | crossing response status forced to 1, the write taken | consumer enable refused with status 1, CONSUMER_CONTROL reads 0000000d |
| engine_status_garbled | bridge command status forced to 2 | consumer enable after the reset answered status 2 |
| engine_idle_at_reset | consumer stall forced until no beat is owed | no consumer read in flight when the engine reset was asserted |
| engine_completions_kept | CONSUMER_COMPLETIONS held over the reset | CONSUMER_COMPLETIONS 13 after the engine reset |
| engine_errors_kept | error counter held at 1 over the reset | CONSUMER_ERRORS 00000001 after the engine reset |
| engine_reset_unseen | value | engine reset never asserted |
| engine_reset_suppressed | engine soft reset forced off | no consumer read in flight when the engine reset was asserted, then engine reset never asserted |
| memory_status_refused | crossing response status forced to 1 | STATUS read after the memory reset answered status 1 |
| memory_ready_early | SDRAM init_done forced to 11 in the status crossing | STATUS 0000001b reports an SDRAM ready straight after the memory reset |
| memory_lock_lost | main PLL lock forced low in the engine domain | STATUS 00000002 lost a PLL lock over the memory reset |
| memory_committed_cleared | committed count forced to 0 in the status crossing | committed count went back from 169 to 0 |
| memory_idle_at_reset | consumer stall forced until no beat is owed | no consumer read in flight when the memory reset was asserted |
| memory_reset_unseen | value | memory domain reset never asserted |
| memory_reset_suppressed | memory soft reset forced off | STATUS 0000001f reports an SDRAM ready straight after the memory reset, then memory domain reset never asserted |
| memory_restart_lost | memory_restart forced low from the memory reset on | consumer checked 15 of 3080 completions after 2000 us, then the consumer never saw memory_restart (first run: the second message never came, see below) |
| links_status_refused | crossing response status forced to 1 | LANE_LOCK read after the link reset answered status 1 |
| links_left_spills | left soft reset also resets the right side | right lanes lost lock in a left reset, 00000 |
| links_right_spills | right soft reset also resets the left side | left lanes lost lock in a right reset, 00000 |
| links_left_unreset | left soft reset forced off | link 0 reset did not retrain the link |
| links_right_unreset | right soft reset forced off | link 1 reset did not retrain the link |
| bridge_trace_dropped | trace taps forced to 0 during the capture | only 0 trace entries captured in 5 us of traffic |
| bridge_control_misread | CONTROL forced to 0 over its read | CONTROL 00000000 with the trace held in reset |
| bridge_trace_unreset | trace bridge-side reset forced off | trace read in the trace reset returned 8 entries |
| bridge_words_lost | usb_wr_n forced high after the trace reply header | trace read after the trace reset malformed |
| bridge_trace_held | trace bridge-side reset held on | trace read 2 us after the trace reset returned 0 of 8 entries |
| bridge_status_refused | crossing response status forced to 1 | TRACE_STATUS read in the trace reset answered status 1 |
| bridge_data_lost | crossing response data forced to 0 | CONSUMER_COMPLETIONS 0 after the bridge reset |
| bridge_control_kept | CONTROL held at 0x10 over the bridge reset | CONTROL 00000010 after the bridge reset |
| bridge_reset_unseen | value | bridge reset never asserted |
| bridge_reset_suppressed | bridge reset synchronizer forced off | CONTROL 00000010 after the bridge reset, then bridge reset never asserted |
| dispatch_slowed | every slice admits in every other engine cycle | burst 0 taken at 25.02 M/s, below the 50 M/s engine rate |

Most breaks trip their check alone. bridge_trace_dropped also fails the later trace read of
eight entries, since the trace holds none, bridge_words_lost also fails the host model's
time-out and protocol error count, and dispatch_slowed fails every one of the eight bursts.
Note that the breaks on the crossing response (status or data) and on the status crossings
disturb the register read path of the design rather than the state behind it.

## The memory_restart check

memory_restart_lost failed its row in the first run of the target. The check counted every memory_restart pulse seen by the consumer since the start, and the memory unit also sends one when it first comes up, so the count was at least 1 and the check could not fail. With the restart after the memory reset lost, the consumer kept waiting for the beats of the reads lost at the reset and checked 15 of 3,080 completions, which the read-back check caught, while the summary still showed one memory restart. The scenario now records memory_restarts before the memory reset and compares with that value. In the second run of `make sim-check-breaks`, with this change, all 37 rows behaved and memory_restart_lost failed first on the read-back and then on "the consumer never saw memory_restart".

## Not covered

The check of wait_reads_in_flight and the shared read-back checks that every consumer scenario
ends with (consumer_wait, consumer_check_queues and consumer_summary) have no row of their own,
although the read-back checks are seen to fail in the memory_restart_lost row. The netlist
simulation, which compiles the breaks out, was not built; its branches were only linted with
GATE_NETLIST defined.

## On the RTL of commit 489341a

`make sim-check-breaks` was run again on the RTL of commit 489341a (collision masks, the register
crossing's engine-side copy and the register block's registered access): 37 of 37 rows behaved.
