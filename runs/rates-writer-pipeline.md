# Rates with the pipelined memory writer

The rate runs were made again on the RTL of commit dcb380f, whose memory writer merges flushes
and event writes into a replay log, fetches and composes the next line while the previous one
is pushed, and puts consumer reads into the chip FIFOs from a read register (specification,
section Memory writer). The earlier writer took one job at a time on the engine clock, 8 cycles
per one-line flush and 2 per consumer read, and held full entries over 1,024 aligned rings to
4.91 M/s with read-back (run record *Rates with read-back*). The new writer pushes a line in 4
engine cycles and spends none on a read.

Command: `make sim-long SIM_PARALLEL=2 SIM_JOBS=2` with the nine scenarios of the target put in
the order rate_full_entries, rate_runs_of_eight, rate_staging_burst, rate_hot_queue,
dr04_burst_one_queue, dr07_staging_burst, stalls, dr08_aligned_rings, reclaim_after_burst
(`+scale=16 +timeout_us=200000`, seed 1). All nine passed. Bandwidths are counted by the SDRAM
models over the middle half of each run.

```
RATE rate_full_entries: 65536 completions, middle half 6543.7 us at 5.01 M/s (offered 5.00 M/s)
RATE rate_full_entries: entry writes 320.5 MB/s, event writes 10.0 MB/s, line reads 319.3 MB/s, EQ reads 5.1 MB/s, total 655.0 of 700 MB/s
RATE rate_runs_of_eight: 32768 completions, middle half 818.9 us at 20.01 M/s (offered 20.00 M/s)
RATE rate_runs_of_eight: entry writes 320.0 MB/s, event writes 20.0 MB/s, line reads 319.9 MB/s, EQ reads 11.0 MB/s, total 670.9 of 700 MB/s
RATE rate_staging_burst: 12288 completions, middle half 303.4 us at 20.25 M/s (offered 50.00 M/s)
RATE rate_staging_burst: entry writes 324.0 MB/s, event writes 9.2 MB/s, line reads 123.6 MB/s, EQ reads 3.8 MB/s, total 460.6 of 700 MB/s
RATE rate_hot_queue: 20 M/s offered, 8480 completions written in 425.0 us at 19.95 M/s, entry writes 319.0 MB/s, event writes 0.7 MB/s, line reads 198.8 MB/s, EQ reads 3.7 MB/s, 6880 read back, ring-full 1, not sustained
RATE rate_hot_queue: highest rate sustained with read-back 16 M/s
RATE dr08_aligned_rings: 6144 completions in 1062.0 us, 5.79 M/s, entries 308.5 MB/s, events 0.0 MB/s
```

| Scenario | Target | Commit b014412 | Commit dcb380f | Result |
|---|---|---|---|---|
| rate_full_entries, full entries over 1,024 aligned rings, read back | 5 M/s | 4.91 M/s, reads 280.1 against writes 314.5 MB/s, 59,040 of 65,536 checked | 5.01 M/s, reads 319.3 against writes 320.5 MB/s, all 65,536 checked, 655.0 of 700 MB/s | met |
| rate_runs_of_eight, one event per 32 | 20 M/s | 20.00 M/s, 671.0 MB/s | 20.01 M/s, 670.9 MB/s | met |
| rate_staging_burst, eight bursts of 1,536 at link rate | 50 M/s taken, nothing lost | 49.82 to 50.02 M/s | 49.83 to 50.02 M/s, credits never ran out, 460.6 MB/s in the middle half | met |
| rate_hot_queue, one queue, 8 to 20 M/s in steps | none | 16 M/s sustained | 16 M/s sustained, 20 M/s not (line reads 198.8 MB/s) | as before |
| dr08_aligned_rings, no read-back | 5 M/s | 6.41 M/s (commit 46ace20), 5.80 M/s (commit 741a408) | 5.79 M/s | met |

The staging bursts took every completion at 49.83 to 50.02 M/s and drained with nothing lost
(credits ran out 0 in all eight bursts). The other scenarios of the target passed as well:
dr04_burst_one_queue at 24.15 M/s, dr07_staging_burst at 8.70 M/s drained, stalls at 8.83 M/s,
and reclaim_after_burst with a mean run of 8.00 at 19.96 M/s.

At 5 M/s of full entries the line reads now keep up with the writes, and the memory carries
655.0 MB/s of the 700 MB/s budget, close to the 650 MB/s of the specification's memory
bandwidth section. The hot queue still stops at 16 M/s. At 20 M/s its line reads reach
198.8 MB/s against 319.0 MB/s of writes, the same shape as on commit b014412, so the limit of
that case does not lie in the writer's cycles. It was not analysed further.

dr08_aligned_rings, the burst of 6,144 full entries over aligned rings without read-back, gives
5.79 M/s, against 6.41 M/s in the first record on commit 46ace20. The one-job writer of commit
741a408, the parent of this change, built from an archive of that commit outside the tree and
run the same way (`Vtb_top +scenario=dr08_aligned_rings +seed=1 +scale=16 +timeout_us=200000`),
gives 5.80 M/s (`RATE dr08_aligned_rings: 6144 completions in 1059.0 us, 5.80 M/s`), so the drop
came with earlier changes, not with the writer. Which change it was has not been analysed.

Other runs on the same RTL: `make lint` clean; `make sim` (SIM_PARALLEL=2) 39 passed, 0 failed;
`make sim-collision` (SIM_PARALLEL=2) 38 passed, 0 failed; `bash tb/unit/mem/run.sh` passed all
seven configurations and caught all 17 planted faults (the memory configuration repeated 26
writes over three memory resets); `make synth pack` passed, with 57,897 LUT4 (69% of the
device), 37,477 flip-flops and 187 of 208 EBRs, against 55,858 LUT4 and 36,505 flip-flops in
run D of the run record *Sixth full-size place and route*. Run D packed to 79% of the logic
cells, where routing already took 85 to 202 minutes per seed, so the 2,039 LUT4 more are a risk
for the next whole-design run, which has not been made.

Not run: rates at other seeds, rates on the netlist, and the unit cases of the writer review
(read_after_grant, line_after_event, replay_title_skipped, reset_unpushed,
reads_pass_pushed_writes), which are not in the testbench of this tree. The present testbench
does not cover the second finding of that review: a copy of the writer that keeps only a flag
for the last title decision and does not clear it at the halt passes the memory configuration of
tb_cqe_memory (`-GMEMORY_RESET=1 -GFLUSHES=3000`).

## Out of context timing

`make -j2 build/ooc/writer/timing_seed{1,2,3}.txt build/ooc/memory/timing_seed{1,2,3}.txt` on the
same RTL (67 MHz engine clock, 167 MHz memory clock, nextpnr on one thread per seed). Every run
met its clocks, with no hold violation and both crossings of the memory unit within their
bounds:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|---|---|
| writer, commit b014412 | clk | 67 | 77.91 | 75.91 | 71.24 | 4,564 | 243 | 1,772 | 7 |
| writer, commit dcb380f | clk | 67 | 74.16 | 72.96 | 74.52 | 6,584 | 271 | 2,742 | 7 |
| memory unit, commit b014412 | clk_engine | 67 | 69.37 | 74.23 | 73.57 | 8,621 | 669 | 8,615 | 15 |
| memory unit, commit dcb380f | clk_engine | 67 | 74.81 | 71.23 | 72.35 | 10,617 | 697 | 9,585 | 15 |
| memory unit, commit b014412 | clk_mem | 167 | 178.95 | 163.69 | 171.61 | | | | |
| memory unit, commit dcb380f | clk_mem | 167 | 168.63 | 170.30 | 172.98 | | | | |

The worst writer path of seed 2 (13.7 ns, 7.33 ns of logic) starts at the replay log's block RAM
(5.05 ns clock to output, no output register) and runs through the SECDED decoder into the
next-line register:

```
Info:   clk-to-q  5.05  5.05 Source replay_log.memory.storage.0.1.DOB0
Info:      logic  0.21  13.59 Source log_entry_LUT4_Z_29.F
Info:                          Sink next_entry_TRELLIS_FF_Q_65.DI
Info: 7.33 ns logic, 6.37 ns routing
```

The writer grew by 2,020 LUT4 and 970 flip-flops, two to four times the estimate of the
specification's design text. The memory unit, with the writer inside it, is 1,996 LUT4 larger.
The memory clock of the memory unit is met on all three seeds with 0.06 to 0.21 ns of slack;
that side was not changed, and its figures move with the placement of the larger writer. Not
run: the other units of `make ooc` and a whole-design place and route.

## One hot queue and the poll backoff

rate_hot_queue had fallen from 20 M/s on the RTL of commit 489341a to 16 M/s on commits b014412
and dcb380f, and stayed there on commit a55448d. The run was repeated with a testbench-side
monitor, which was not committed, on a55448d and on worktrees of 489341a and b014412
(`Vtb_top +scenario=rate_hot_queue +seed=1 +scale=16 +timeout_us=200000`). For every line it
timed the tag allocation, the accepted read, the chip controller taking the read from its
request FIFO, the first READ, the first beat, the last beat and the release of the tag by the
checker. For every event it timed the armed doorbell, the event write taken by the memory unit,
the poll that took the entry and the first line read, and it recorded the EQ's backoff level
at every poll.

The memory side is not the limit. A read at the head of a chip's FIFO waits for read room in
2.2% to 2.8% of the memory cycles at 16 M/s and in 0.5% at 20 M/s. Most of the time from
accept to the controller is spent behind the chip's own reads, because a new event allocates
all eight tags at once. Registering the read room loop at both ends (commit 422efb9) made a
line read 54 ns (2.7 engine cycles) longer. On 489341a and b014412 the one-job writer took a
read in a grant of its merge, which is part of the first row there:

| At 16 M/s, mean per line | 489341a | b014412 | a55448d |
|---|---|---|---|
| accept to controller take | 257.8 ns | 302.0 ns | 352.5 ns |
| controller take to first READ | 70.6 ns | 77.4 ns | 78.8 ns |
| first READ to first beat | 200.7 ns | 199.0 ns | 200.2 ns |
| accept to last beat | 637.9 ns | 692.0 ns | 748.7 ns |
| last beat to tag release by the checker | 365.2 ns | 338.5 ns | 340.3 ns |
| read waiting for read room, share of memory cycles | 2.2% | 2.3% | 2.8% |

The limit lies in the consumer's event loop. With rearm set the queue has one event in the
consumer at a time. While its lines are read and checked, every poll of the EQ finds no entry
and raises the EQ's backoff level, and the next event, written after the armed doorbell, waits
for a poll at that level. A longer event gives a higher level, a longer wait and a still longer
next event. At 20 M/s a tag is held about 62 engine cycles from allocation to release, so eight
tags read 0.13 lines per cycle against 0.1 offered, and the loop grows on average
(specification, section Consumer polling and checking). On 489341a the 20 M/s step settled at level 4 with 99 lines per event.
On b014412 and a55448d the EQ reached level 6 (a poll every 82 us), events grew to 552 and 640
lines, and the ring of 1,024 lines filled:

| At 20 M/s, mean per event | 489341a | b014412 | a55448d | cdaf233 |
|---|---|---|---|---|
| lines per event, largest | 99.1, 120 | 255.0, 552 | 212.8, 640 | 64.6, 104 |
| armed doorbell to event write | 1.19 us | 5.10 us | 3.89 us | 0.53 us |
| event write to the poll that took it | 3.94 us | 28.60 us | 25.30 us | 1.87 us |
| first line read to doorbell | 15.62 us | 37.09 us | 28.46 us | 10.80 us |
| highest level at a poll | 4 | 6 | 6 | 4 (one poll; 14 at 3) |
| line reads against entry writes | 310.6 of 320.0 MB/s | 193.2 of 319.2 MB/s | 198.2 of 319.2 MB/s | 314.7 of 319.9 MB/s |
| result | sustained | ring full | ring full | sustained |

Commit cdaf233 closes the loop in the consumer. Each event carries the number of its EQ from
the poll through the issuer and the checker's event queue, and a CQ doorbell with the arm bit
wakes that EQ, which is then scanned at level 0 and whose next poll starts from level 0
(specification, section Polling). The wait after a doorbell no longer depends on the length of
the event before it. The change is 64 wake flags, a 6-bit field in the event buffer and in each
of the four entries of the event queue, and a 6-bit doorbell register.

```
RATE rate_hot_queue: 20 M/s offered, 16384 completions written in 819.0 us at 20.00 M/s, entry writes 319.9 MB/s, event writes 2.5 MB/s, line reads 314.7 MB/s, EQ reads 10.9 MB/s, 16384 read back, ring-full 0,     sustained
RATE rate_hot_queue: 24 M/s offered, 5280 completions written in 223.4 us at 23.63 M/s, entry writes 377.5 MB/s, event writes 0.7 MB/s, line reads 122.6 MB/s, EQ reads 3.9 MB/s, 3360 read back, ring-full 1, not sustained
RATE rate_hot_queue: highest rate sustained with read-back 20 M/s
```

The 24 M/s step fails. It asks for 377.5 MB/s of entry writes and as much again for the reads,
above the 700 MB/s of the memory, whose limit for runs of eight with read-back is 21.9 M/s.

The rate scenarios with read-back were run before the change on commit a55448d (rate_hot_queue
with the monitor, which only reads signals: on cdaf233 the monitored and the plain build printed
the same RATE lines; the others with
`Vtb_top +scenario=... +seed=1 +scale=16 +timeout_us=200000`) and after it on commit cdaf233
(`tools/run_scenarios.sh` with the options of `make sim-long`, SIM_PARALLEL=3):

| Scenario | a55448d | cdaf233 |
|---|---|---|
| rate_full_entries | 5.00 M/s, reads 320.0 of writes 320.1 MB/s, EQ reads 6.4 MB/s, total 656.5 MB/s | 5.00 M/s, reads 320.0 of writes 320.1 MB/s, EQ reads 6.5 MB/s, total 656.6 MB/s |
| rate_runs_of_eight | 20.01 M/s, EQ reads 10.9 MB/s, total 671.1 MB/s | 20.01 M/s, EQ reads 13.1 MB/s, total 673.6 MB/s |
| rate_staging_burst | 49.82 to 50.02 M/s taken, credits never ran out, 456.3 MB/s | 49.82 to 50.02 M/s taken, credits never ran out, 456.3 MB/s |
| rate_hot_queue | 16 M/s (at 20 M/s reads 198.2 of writes 319.2 MB/s, ring full) | 20 M/s (reads 314.7 of writes 319.9 MB/s), 24 M/s not sustained |

The wake adds polls. With runs of eight over 64 queues on one EQ the EQ reads rose from 10.9 to
13.1 MB/s, and with full entries over 1,024 queues from 6.4 to 6.5 MB/s, inside the 25 MB/s that
the specification allows for polls. The staging bursts gave the same figures.

The consumer testbench (`bash tb/unit/consumer/run.sh`) gained a case in which the lines of
each event are read 300 cycles apart, so that EQ 6 climbs to level 6 meanwhile, and the poll
after each armed doorbell must come within 160 cycles. It came after 70, 80, 68 and 52 cycles on
seed 1 and 83, 48, 35 and 64 on seed 2. A planted copy without the wake (no_wake) fails it
with polls 3,782, 3,737 and 3,802 cycles after the doorbells, and the seven earlier planted
faults are still caught. On cdaf233 `make lint` is clean and `make sim` (SIM_PARALLEL=3)
passed 41 of 41, selftest and consumer_reset_memory included.

The consumer was placed and routed alone with `make -j3 build/ooc/consumer/timing_seed{1,2,3}.txt`
(67 MHz on `clk`), on cdaf233 and on a worktree of a55448d:

| Consumer | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| a55448d | 69.11 MHz | 71.56 MHz | 64.90 MHz, missed | 4,784 | 2,479 |
| cdaf233 | 63.89 MHz, missed | 68.83 MHz | 66.70 MHz, missed | 5,012 | 2,580 |

The wake costs 228 LUT4 and 101 flip-flops. Neither version meets 67 MHz on every seed, and
a55448d already missed seed 3, against 77.74 to 83.19 MHz on commit 7d1abf7 (run record
*SECDED decoder levels behind the block RAM*). None of the worst paths of cdaf233 passes through the wake: on seed 1
it runs from the poll slot states through the choice of the finished slot and its level cap
into the progress table's write data, and on seeds 2 and 3 from the checker's line decision
into its counters and the totals memory (14 and 15 LUT levels). No hold violation was
reported. Both versions are above the 50 MHz of the engine clock, but `make ooc` fails on
them, and the growth since 7d1abf7 has not been analysed.

Not run: the rate runs at other seeds, `make sim-collision`, the other scenarios of
`make sim-long`, and a whole-design synthesis or place and route with the wake.
