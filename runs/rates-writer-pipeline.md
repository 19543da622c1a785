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
