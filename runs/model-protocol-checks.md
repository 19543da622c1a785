# Protocol models, first checks

The link and pipeline models were checked with rumur v2025.02.02 from the Debian package. Each verifier was compiled with `cc -O2 -mcx16` (GCC 12.4) and run on two threads with `make model`, and the broken copies were run on one thread with `make model-mutants`. Run times are the ones rumur prints.

## Results

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| link | 6,242,384 | 50,572,582 | 120 s | no error, liveness proved |
| pipeline | 1,736,342 | 5,667,693 | 56 s | no error, liveness proved |

```
link: 6242384 states, 50572582 rules fired in 120s.
pipeline: 1736342 states, 5667693 rules fired in 56s.
```

## Counterexamples while the models were written

The first link run stopped after 29,812 states on "committed records are in order". A header was lost, and the receiver took the next group's first record as the second record of the current group. The model had let a lost message shift the positions behind it, which the slot-counted framing of the link cannot do. A lost position now spoils the CRC of its group instead, and the specification must say that group boundaries never follow the content of the link.

The next run stopped after 205,534 states with "record FIFO overrun". A header whose sequence number was corrupted to the expected count committed the previous group correctly and then numbered the replayed positions behind it past the credit limit, because its own CRC is only checked at the following header. The receiver now treats a record position that finds the record FIFO full as a protocol error and returns to training without writing it. A run in between stopped on a receiver count that left its range for the same reason, and the receiver counts were widened to the record count plus one group.

The first pipeline run (three buffers, counts modulo 4) stopped after 11,310,290 states on a deadlock. A line of queue 0 waited on chip 1 for its predecessor on chip 0 with snapshot 0, while later lines of chip 0 were issued and its issued count reached 1. The window "index in (issued, snapshot]" then wrapped round the whole count and held the line for good. The controller test is now anchored at the snapshot: a line is held only while the issued count is 1 to half the count range behind its snapshot and the predecessor lies after the issued count. The broken copy pipeline_plain_window keeps this case.

With rumur's own deadlock check the pipeline model also stopped on its drained end state, where only idle cycles remain. The check is off for this model, and the liveness property "slice drains" takes its place.

## Size cuts

| Model | Size | States | Time | Outcome |
|---|---|---|---|---|
| link | 4 records, any header value per fault | 21.7 M explored at 210 s | over 300 s | liveness proof unfinished at the limit |
| link | 3 records, header value one step per fault | 6,242,384 | 107 s | kept |
| pipeline | 3 buffers, counts modulo 8, 3 lines of other queues | 22.1 M explored at 297 s | over 300 s | cut |
| pipeline | 2 buffers, counts modulo 8, 2 lines of other queues | 6,978,830 | 255 s | too close to the limit |
| pipeline | 2 buffers, counts modulo 8, 1 line of other queues | 1,736,342 | 58 s | kept |

A header fault of one step can be repeated, so every sequence value is still reachable. The liveness proof is single threaded and took two thirds of the pipeline's time.

## Broken copies

| Copy | States | Time | Property that failed |
|---|---|---|---|
| link_commit_unchecked | 3,921 | 1 s | committed records are in order |
| link_full_fifo_written | 252,954 | 3 s | committed records are in order |
| pipeline_third_bypass | 2,398 | 0 s | stale context reached S2 |
| pipeline_release_at_merge | 2,586 | 0 s | every buffer has one owner |
| pipeline_plain_window | 1,736,310 | 74 s | slice drains (liveness) |
| pipeline_arm_drops_pending | 2,591 | 0 s | no lost wake-up |

The first `make model-mutants` run failed on link_commit_unchecked. On two threads rumur reported "record position ahead of the write count" where the stored trace had "committed records are in order", since the first error found depends on thread timing. The broken copies now run on one thread, and the stored traces were taken again from single-threaded runs.

## Not checked

An aged predecessor index and an aged flush mark need eight lines or flushes past them, which the kept sizes do not reach. The round robin between slices, ring-full errors, configuration operations and the event queue ring are outside both models.

## Pipeline model with the replay log and a host read

The pipeline model gained the replay log of the pipelined memory writer (merge into a log of two
writes, push of the log head in a rule of its own) and one line read of the host that bypasses
the log. `make model` on the model of this change (rumur 2025.02.02, two threads):

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| link | 6,242,384 | 50,572,582 | 85 s | no error, liveness proved |
| pipeline | 7,115,041 | 26,521,974 | 185 s | no error, liveness proved |

The pipeline model took 255 s on one thread, so it keeps under the limit of 300 s on two
threads with some margin only. `make model-mutants` caught all seven broken copies, each on its
stored property; the new one, pipeline_read_at_merge, fails "line read before its write" after
5,217 states.
