# SECDED outcome scenarios

Eight top-level scenarios check what the specification gives for SECDED errors (section SECDED
errors of the *olenek-cqe specification*) in the cases that the first four SECDED scenarios
left out: double errors in data bits of the staging lanes and of the slice flush and event
FIFOs, a word read more than once while it holds its error, and single and double errors in
the context, deadline and opening-order memories. Each checks ECC_SINGLE and ECC_DOUBLE
exactly, and the queue's outcome through the consumer's per-queue count, CRC and next WQE
counter, CONSUMER_ERRORS, SLICE_STATUS and the lines in host memory.

The flips are made by the watches of tb/top/scenarios_secded.svh, which write the stored words
of the memory wrappers through the RTL hierarchy. A watch flips the word that the next matching
write stores, or at once the words at a list of addresses, and counts every read of a flipped
word at the wrapper's read port until the word is written again. It can keep a flip past its
first read, which the first four scenarios never do. The count of raw reads is what the
scenario compares with the rules for reads that are used, replaced or met by a write.

## Scenarios

| Scenario | Flips | Outcome checked |
|---|---|---|
| secded_staging_data_double | data bits of lane 0 of a full row (run of eight, slice 0), lane 3 of a mini row (run of eight, slice 1), lane 1 of a lone full entry (slice 2); lane 3 of the mini row of all 64 buffers of slice 3, kept, under runs of at most three | poisoned title and mini slot, mini slot alone, full entry, each with the flipped bits in place; three errors of kind 11; the 17 completions passed over without a gap; no count for the unused lane; ECC_DOUBLE 3 |
| secded_fifos_data_double | line 0 address bits 3 and 4 of the first flush request of cq 300, producer index bits 2 and 3 of the first event request of cq 301 | lines 0 and 1 of cq 300 never written, two owner errors and a gap; cq 301 read back in full from its next event; one free buffer fewer in slice 1; ECC_DOUBLE 2 |
| secded_context_single | one data bit in each code word of the context of cq 290, then five completions back to back | normal read-back; ECC_SINGLE 1, although the burst reads the flipped word 4 times |
| secded_context_double | a single error in word 0 and a double error in word 1 of the context of cq 291 with a run of three open | the run lost, both later completions dropped, no flush, event or ring-full error; the queue works again once configured; one buffer never freed; ECC_SINGLE 1 and ECC_DOUBLE 1 |
| secded_deadline_single | time bit 3 of the deadline of cq 456 (never configured), kept for 30 us | every scan counted: ECC_SINGLE equal to the 6 reads |
| secded_deadline_double | time bits 0 and 1 of the deadline of cq 260 (time moderation 200 us, run of three open) and of cq 457 | the event of cq 260 read back within 40 us; each entry written again and counted once, ECC_DOUBLE 2 |
| secded_order_single | queue bit 0 of the first opening of 60 runs in slice 1 | runs of openings 0 to 3 reclaimed, 56 open; ECC_SINGLE 1 |
| secded_order_double | queue bits 0 and 1 of the same opening | runs of openings 1 to 4 reclaimed, 56 open; ECC_DOUBLE 1 |

## Runs

Against the release 1.0 RTL (commit 746543e, whose rtl/ equals that of b1f336d), six of the
eight scenarios fail, each on the difference that it was written to find. The first four
SECDED scenarios pass there with the reworked watches.

| Scenario | Release 1.0, first failure | Time |
|---|---|---|
| secded_staging_data_double | consumer checked 64 of 47 completions after 1500 us (no poison bit; ECC_DOUBLE 9, the unused lane counted 6 times) | 50 s |
| secded_fifos_data_double | cq 301: consumer index 14, producer index 8 (lines of cq 300 written at ring index 24) | 29 s |
| secded_context_single | 4 single-bit corrections, 1 flipped words read | 7 s |
| secded_context_double | slice 1 dropped 0 completions after the double error, expected 2 | 31 s |
| secded_deadline_single | passes, release 1.0 counts every scan as well | 7 s |
| secded_deadline_double | consumer checked 0 of 3 completions after 40 us (21 double-bit detections) | 9 s |
| secded_order_single | passes | 15 s |
| secded_order_double | 60 runs open in slice 1 after the reclaims, expected 56 (reclaim sent again and again to cq 359) | 10 s |

On the merged RTL (commit 1f1cd6e) the twelve SECDED scenarios and the selftest pass in 38 s of
wall time, two at a time, each scenario in 5 to 9 s. `make sim` with SIM_PARALLEL=2 passed all
62 runs, the selftest and 61 scenarios, in 8 min 10 s on the same commit. On the first merge secded_context_double
failed on its own expectation that the flipped context is read once: the completion behind the
first read it again before the write-back, and the bypass replaced that read, which is not
counted. The scenario now requires at least one read and the counts of the specification.

Each scenario was run once with +plant_secded, which turns one expectation to a rule that the
specification does not give (unused lanes counted, the discarded flush written, replaced reads
counted, the queue left active, one count per flipped deadline, the event at its deadline, the
other four openings reclaimed). All eight fail.

`make sim-check-breaks` has sixteen more rows: each scenario clean, and each with a +break that
forces one slice signal from the start of the scenario. All sixteen behave (1 min 30 s, two at
a time, on the build of `make sim`). A row with an unknown break was reported as `BAD ...
passes`. The whole target on commit 3a3805a, the same testbench and RTL, took 17 min 55 s with
its own build at -j 2, and 53 of 53 rows behaved.

| Break | Disturbance | First failure seen |
|---|---|---|
| secded_poison_dropped | stage_uncorrectable of slice 0 forced to 0 | consumer checked 55 of 47 completions after 1500 us |
| secded_flush_taken | flush_uncorrectable of slice 1 forced to 0 | slice 1 has 64 free buffers with every run closed, expected 63 |
| secded_bypassed_counted | context_used of slice 1 forced to 1 | 5 single-bit corrections, 1 flipped words read |
| secded_context_taken | context double flag of slice 1 forced to 0 | slice 1 dropped 0 completions after the double error, expected 2 |
| secded_deadline_uncounted | deadline single flag of slice 1 forced to 0 | ECC_SINGLE 0 after the flip was put back, expected 6 |
| secded_deadline_waited | the scanner's probe_uncorrectable forced to 0 | consumer checked 0 of 3 completions after 40 us |
| secded_opening_uncounted | opening single flag of slice 1 forced to 0 | 0 single-bit corrections, 1 flipped words read |
| secded_opening_taken | head_uncorrectable of the opening order forced to 0 | cq 360, opening 4: run open, expected reclaimed |

## Not covered

The injections use the RTL hierarchy, so none of the SECDED scenarios runs on the netlist. A
staging row read again by the writer, for a lone line 1 or in a replay walk after a memory
reset, has no scenario, because neither can be aligned with a flip from the top level; the
deadline and the stale staging lanes are the second reads that are checked. Double errors in
the record FIFO, the writer's replay log, order table and release queues, the event unit and
the consumer have no top-level scenario. The specification does not say whether SLICE_STATUS
counts the run that a context double error loses as open. The slice does until a reclaim
reaches its opening, so secded_context_double takes the open count that the slice reports and
checks only the free buffers.
