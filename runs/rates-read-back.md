# Rates with read-back

The full-length rate runs of `make sim-long` were run in Verilator on the RTL of commit 46ace20
(`+scale=16 +timeout_us=200000`, nine scenarios side by side), with the host-side consumer
reading every line and event back. Bandwidths are counted by the SDRAM models over the middle
half of each run and set against the 700 MB/s of the memory budget.

| Scenario | Offered | Reached | Entry writes | Event writes | Line reads | EQ polls | Total | Result |
|---|---|---|---|---|---|---|---|---|
| rate_full_entries, full entries over 1,024 aligned rings (DR-08) | 5 M/s | 4.91 M/s | 314.0 MB/s | 9.0 MB/s | 281.5 MB/s | 4.4 MB/s | 608.9 MB/s | fail |
| rate_runs_of_eight, runs of eight, one event per 32 (DR-11) | 20 M/s | 20.00 M/s | 320.0 MB/s | 20.0 MB/s | 320.5 MB/s | 11.0 MB/s | 671.5 MB/s | pass |
| rate_staging_burst, eight bursts of 1,536 at link rate | 50 M/s per burst | 49.82 to 50.03 M/s taken by dispatch | 297.6 MB/s | 6.5 MB/s | 89.7 MB/s | 2.8 MB/s | 396.7 MB/s | pass |
| rate_hot_queue, one queue, 8 to 20 M/s in steps | 20 M/s | 16 M/s sustained with read-back | 256.0 MB/s | 3.2 MB/s | 253.3 MB/s | 12.5 MB/s | 525.0 MB/s | pass |

```
RATE rate_runs_of_eight: entry writes 320.0 MB/s, event writes 20.0 MB/s, line reads 320.5 MB/s, EQ reads 11.0 MB/s, total 671.5 of 700 MB/s
RATE rate_full_entries: entry writes 314.0 MB/s, event writes 9.0 MB/s, line reads 281.5 MB/s, EQ reads 4.4 MB/s, total 608.9 of 700 MB/s
FAIL rate_full_entries: line reads at 281.5 MB/s fall behind entry writes at 314.0 MB/s
RATE rate_hot_queue: 20 M/s offered, 10176 completions written in 509.2 us at 19.98 M/s, entry writes 319.5 MB/s, ... line reads 218.5 MB/s, ... not sustained
```

At 5 M/s of full entries the consumer's line reads fall behind the writes, 174 rings of slice 3
fill, and 59,216 of 65,536 completions are checked by the end. The memory is not the limit
(608.9 of 700 MB/s), nor the consumer's read tags: its eight line reads wait 27.4 engine cycles
on average from accept to last beat, and a copy with fourteen tags gave 281.7 MB/s, the same
figure (runs/consumer-ooc-first-closure.md, section Fourteen line tags). The limit is the memory
writer, which takes one job at a time on the engine clock: 8 cycles per one-line flush, 5 per
event and 2 per consumer read. At 4.9 M flushes and 4.4 M reads per second that is 49.7 M of the
50 M engine cycles each second. A writer that takes consumer reads beside its flush jobs, or a
shorter flush job, is the next step; the miss is listed in the README's known issues.

The 16 M/s figure of one hot queue is limited the same way: a run of eight is one flush of two
lines (12 writer cycles) and two line reads for every eight completions.

The runs of the earlier scenarios in the same target pass with read-back traffic absent:
dr04_burst_one_queue (8,192 completions at 24.21 M/s), dr07_staging_burst, dr08_aligned_rings
(6.41 M/s of full entries without read-back), reclaim_after_burst (mean run 8.00 at 19.96 M/s)
and stalls.

Not run: rates at other seeds, and rates on the netlist.

## Rerun with the slice tables in block RAM

`make sim-long` was run again on the RTL of commit 150ae10, in which the slice FIFOs gained a
fetch stage, the opening order a decode stage and the deadline scanner a probe register. The
figures moved by less than 1%, and the same scenario fails:

```
RATE rate_full_entries: 61984 completions, middle half 6311.0 us at 4.91 M/s (offered 5.00 M/s)
RATE rate_full_entries: entry writes 314.3 MB/s, event writes 9.0 MB/s, line reads 281.0 MB/s, EQ reads 4.4 MB/s, total 608.7 of 700 MB/s
FAIL rate_full_entries: consumer checked 59152 of 65536 completions after 20000 us
RATE rate_runs_of_eight: entry writes 319.9 MB/s, event writes 20.0 MB/s, line reads 320.8 MB/s, EQ reads 11.0 MB/s, total 671.6 of 700 MB/s
RATE rate_staging_burst: burst 6, 1,536 completions taken by dispatch at 49.82 M/s, credits ran out 0
RATE rate_hot_queue: highest rate sustained with read-back 16 M/s
RATE reclaim_after_burst: burst 2048 completions in 256 runs, mean 8.00; paced 61440 completions in 7680 runs, mean 8.00, 19.96 M/s offered 20.00 M/s
```

The other scenarios of the target (dr04_burst_one_queue, dr07_staging_burst, dr08_aligned_rings,
stalls) passed as before.

## Rerun on the RTL of commit 489341a

`make sim-long` (nine scenarios side by side) on the RTL of commit 489341a, which adds the
collision masks, the register crossing's engine-side copy and the register block's registered
access:

```
RATE rate_full_entries: 61968 completions, middle half 6307.6 us at 4.91 M/s (offered 5.00 M/s)
RATE rate_full_entries: entry writes 314.4 MB/s, event writes 9.0 MB/s, line reads 280.5 MB/s, EQ reads 4.4 MB/s, total 608.3 of 700 MB/s
FAIL rate_full_entries: consumer checked 59120 of 65536 completions after 20000 us
RATE rate_runs_of_eight: entry writes 320.1 MB/s, event writes 20.0 MB/s, line reads 319.7 MB/s, EQ reads 11.0 MB/s, total 670.8 of 700 MB/s
RATE rate_staging_burst: burst 2, 1,536 completions taken by dispatch at 49.82 M/s, credits ran out 0
RATE rate_hot_queue: 20 M/s offered, 16384 completions written in 818.8 us at 20.01 M/s, entry writes 320.0 MB/s, event writes 1.6 MB/s, line reads 310.6 MB/s, EQ reads 7.8 MB/s, 16384 read back, ring-full 0,     sustained
RATE rate_hot_queue: 24 M/s offered, 5088 completions written in 215.6 us at 23.60 M/s, entry writes 377.1 MB/s, event writes 0.4 MB/s, line reads 95.6 MB/s, EQ reads 2.4 MB/s, 3744 read back, ring-full 1, not sustained
RATE rate_hot_queue: highest rate sustained with read-back 20 M/s
```

rate_full_entries fails as before (DR-08, 4.91 M/s). One hot queue now sustains 20 M/s with
read-back, against 16 M/s on commit 150ae10; the run at 20 M/s read back every completion with
line reads at 310.6 MB/s against 320.0 MB/s of entry writes, close to the limit. The cause of
the change was not analysed. The other scenarios of the target passed.

## Rerun on the RTL of commit b014412

`make sim-long` on a clean clone of commit b014412, whose memory unit registers the read room loop at both ends (margin 7 beats instead of 6) and whose wrappers use the shared-flag SECDED decoder:

```
RATE rate_full_entries: 61936 completions, middle half 6301.7 us at 4.91 M/s (offered 5.00 M/s)
RATE rate_full_entries: entry writes 314.5 MB/s, event writes 9.0 MB/s, line reads 280.1 MB/s, EQ reads 4.4 MB/s, total 608.1 of 700 MB/s
FAIL rate_full_entries: consumer checked 59040 of 65536 completions after 20000 us
RATE rate_runs_of_eight: entry writes 320.0 MB/s, event writes 20.0 MB/s, line reads 320.0 MB/s, EQ reads 11.0 MB/s, total 671.0 of 700 MB/s
RATE rate_hot_queue: 16 M/s offered, 16384 completions written in 1023.4 us at 16.01 M/s, entry writes 256.0 MB/s, event writes 3.2 MB/s, line reads 253.1 MB/s, EQ reads 12.4 MB/s, 16384 read back, ring-full 0,     sustained
RATE rate_hot_queue: 20 M/s offered, 8160 completions written in 408.6 us at 19.97 M/s, entry writes 319.2 MB/s, event writes 0.5 MB/s, line reads 193.2 MB/s, EQ reads 3.1 MB/s, 6272 read back, ring-full 1, not sustained
RATE rate_hot_queue: highest rate sustained with read-back 16 M/s
```

rate_full_entries fails as before (DR-08). One hot queue sustains 16 M/s with read-back, as on commit 150ae10; on commit 489341a it had sustained 20 M/s. At 20 M/s the line reads fell behind (193.2 MB/s) and the ring filled. The cause was not analysed; the read room loop now holds one beat more in reserve and sees a burst a cycle later, which is a candidate. The other scenarios of the target passed, the staging bursts at 49.82 to 50.02 M/s.

## Rerun with the pipelined memory writer

The rate runs on the RTL of commit dcb380f, whose writer pushes a line in four engine cycles and
spends none on a consumer read, are in the run record *Rates with the pipelined memory writer*.
rate_full_entries reaches 5.01 M/s there with line reads at 319.3 MB/s against 320.5 MB/s of
entry writes, and the miss above is closed.
