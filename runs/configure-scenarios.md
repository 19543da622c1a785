# Configures in mid-traffic

Three top-level scenarios cover configures of queues that carry traffic (design review case DR-13): configure_all_twice, configure_each_state and configure_after_engine_reset, in tb/top/scenarios_configure.svh and in the CI list of `make sim`. Each checks the completion accounting of *olenek-cqe specification*, section Completion accounting, against the stimulus and the reference model: CONSUMER_COMPLETIONS, CONSUMER_DISCARDED and EVENT_DISCARDED each against its own prediction, their sum against the completions sent, the events passed over in CONSUMER_EVENT_OTHER, CONSUMER_ERRORS at 0, and the count, generation and epoch of every EQ entry in the write logs.

## Against release 1.0

The scenarios of commit d60d274 were built with the RTL of release 1.0 (commit b1f336d) and run once each. All three fail.

| Scenario | First failure on release 1.0 | Cause |
|---|---|---|
| configure_all_twice | `time-out after 20000 us in consumer read-back of each queue: 14048 records sent` | every CQ gets its first-pass generation back after 1,024 configures, the consumer takes the unread first-pass events as current and never reaches the stimulus counts |
| configure_each_state | `cq 40: the arm made before its configure wrote 2 events, 8 completions read back` | the arm that waited in the pending-arm table across the configure armed the new configuration |
| configure_after_engine_reset | `time-out after 5000 us in consumer read-back of each queue: 672 records sent` | generations restart at 0 with the reset and entries carry no epoch, so the 53 entries written before the reset read as current |

configure_each_state went on to the accounting, which release 1.0 cannot meet, since it has neither discard counter:

```
INFO accounting: 1125 sent, CONSUMER_COMPLETIONS 1080, CONSUMER_DISCARDED 0 (expected 39), EVENT_DISCARDED 0 (expected 6), 3 events passed over (expected 5)
FAIL configure_each_state: 1125 completions sent, 1080 checked and 0 discarded
```

The time-outs of the other two came from the wait on every queue's count, which also read each queue's state every round. The scenarios now wait on CONSUMER_COMPLETIONS and check the queues once, so on release 1.0 they would stop at that wait with a count message instead. That version was not run against release 1.0.

## With per-CQ generations, EQ epochs and discard counts

Commit 6a455ed (the RTL of branch configure at 0a41f2f) passes all three, and each fails on a disturbance of its own, selected by `+break=<name>` and kept as rows of tools/check_breaks.sh. The six rows were run with the script, two at a time, in 173 s:

```
OK  configure_each_state   -                            17 s  passes
OK  configure_after_engine_reset -                            14 s  passes
OK  configure_all_twice    -                           106 s  passes
OK  configure_all_twice    configure_entry_current      99 s  fails: CONSUMER_DISCARDED 945, expected 948 (and 2 more FAIL lines)
OK  configure_each_state   configure_layout_flip        43 s  fails: consumer checked 1079 of 1080 completions after 1000 us (and 5 more FAIL lines)
OK  configure_after_engine_reset configure_stale_epoch        43 s  fails: consumer checked 362 of 480 completions after 1000 us (and 20 more FAIL lines)
6 of 6 rows behaved
```

| Break | Disturbance | Failures seen |
|---|---|---|
| configure_entry_current | the first entry of EQ 0, of a ring two configures old, rewritten in the SDRAM model with its queue's current generation | CONSUMER_DISCARDED 3 short, 119 of 120 events passed over, the sum 3 short of the completions sent |
| configure_layout_flip | the layout bit of the first line that the consumer reads from the staged queue's new ring inverted on its way out of the SDRAM model | one completion not checked, consumer errors of kind 6 (layout) on CQ 557 |
| configure_stale_epoch | the first entry of EQ 0 from before the engine reset rewritten with the new epoch and its queue's current generation | 362 of 480 completions checked, CQ 48 stopped at 2 of 30 |

The clean runs report:

```
INFO configure pass 0 ended at 1686.2 us, 8535 completions sent
INFO configure pass 1 ended at 3049.7 us, 17024 completions sent
INFO accounting: 17356 sent, CONSUMER_COMPLETIONS 4664, CONSUMER_DISCARDED 948 (expected 948), EVENT_DISCARDED 11744 (expected 11744), 120 events passed over (expected 120)
INFO configure of cq 40 behind its arm in the arm state sweep answered after 15.64 us
INFO cq 814 configured with 0 of 26 lines of its ring written
INFO accounting: 1127 sent, CONSUMER_COMPLETIONS 1080, CONSUMER_DISCARDED 23 (expected 23), EVENT_DISCARDED 24 (expected 24), 5 events passed over (expected 5)
INFO engine reset after 192 of 192 completions, 53 EQ entries written before it
INFO accounting: 480 sent, CONSUMER_COMPLETIONS 480, CONSUMER_DISCARDED 0 (expected 0), EVENT_DISCARDED 0 (expected 0), 0 events passed over (expected 0)
```

configure_all_twice simulates 3.57 ms and took 86 to 106 s of wall time with one other simulation beside it, the longest of the three. The two others take 13 to 17 s.

## Not covered

The consumer is stalled across every configure of configure_all_twice and configure_each_state, so the cancel of an event held inside the consumer (section Queue state of *olenek-cqe interface*) is covered only by consumer_reconfigure and the unit testbench. The configure in configure_each_state that meets requests of its queue in the slice's event FIFO is set up by a burst of other queues, but whether a request was still in the FIFO at that moment was not probed. None of the three runs on the netlist, because they count admissions per queue inside the slices.
