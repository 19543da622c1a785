# Host-side consumer out of context, second closure

The consumer alone had reached 77.74 to 83.19 MHz on commit 7d1abf7 (run record *SECDED decoder levels behind the block RAM*). It then gained the queue read wait, the configure generation, the per-EQ backoff cap, the EQ wake and the gated read beat register, and on main (commit 45e011a) it missed the 67 MHz out-of-context target on two of the three seeds. Two changes bring it back above 84 MHz on every seed, and neither adds a cycle at the ports or changes the unit's behaviour at them.

Each version was placed and routed with `make -j3 build/ooc/consumer/timing_seed{1,2,3}.txt` (the `make ooc` flow: Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-0.11.1 `--out-of-context --placer static`, 67 MHz on `clk`, checked by `fpga/timing_summary.py`). Cell counts are from the Yosys `stat`.

## Results

| Version | Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|---|
| main | 45e011a | 66.76 MHz, missed | 65.39 MHz, missed | 72.63 MHz | 5,038 | 2,580 |
| checker, queue collision and repeat mask | 11ac44f | 70.27 MHz | 69.49 MHz | not run | 5,048 | 2,636 |
| with the poller change | 2626e51 | 84.70 MHz | 84.22 MHz | 84.37 MHz | 4,976 | 2,656 |

Main and 2626e51 both have 309 CCU2C, 148 LUT RAM cells and 8 EBRs. No run reported a hold violation.

## Cause

On main the worst paths of seeds 1 and 2 ran from the checker's job queue into the clock enable of the totals block RAM, 14 and 13 cells of logic with 11.3 and 11.8 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source check.job_pop_TRELLIS_FF_CE_1.Q
Info:      setup  0.30 14.98 Source totals_memory.memory.storage.0.2.CEB
Info: 3.67 ns logic, 11.31 ns routing
```

The head job's fields were read through a four-way multiplexer on `job_head`, then formed the write-back and its queue number, which chose the write address of the position and totals memories, which was compared with QUEUE_SELECT to hold a host read of the queue tables (the queue read wait), which enables the read. Seed 3 ran from `scan_eq` through the 64-way multiplexers of the per-EQ cap and enable flags, the level mask and the phase adder into `scan_due` (17 cells, 13.77 ns). Most other deep paths of the checker started at `job_head` as well and went through the line decision (owner bit, kind, layout, count and queue compares) into `head_pop` and the line tags.

With the checker change alone the worst path on seeds 1 and 2 was the poller's level update: the choice of the finished slot, its EQ's cap through a 64-way multiplexer, the compare with the slot's level and the increment into the progress table's write data (16 cells, 14.23 and 14.39 ns).

## Fix

In the checker the job at the head of the job queue is held in registers (`head_cq`, `head_eq`, `head_layout`, `head_log2_size`, `head_end`, `head_expected`, `head_error`, `head_cancel`, and `head_empty` for a job of no lines). They are loaded in every cycle from the entry that will be the head in the next cycle, or from the pushed job when it is written there, and `head_cancel` from the next value of the cancel flags, so they always equal the entry at `job_head` that the checker read before. The line check (owner bit, kind, layout, count, queue number and split) is computed in CHECK_HEAD on word 0 as it leaves the line buffer and registered for CHECK_DECIDE. Between the two states neither the trailer, the head job, the tag at the head, `remaining`, `expect_mini` nor `title_count` can change, and `head_cancel`, `skip_next` and `record_valid` are still read in CHECK_DECIDE, so the decision is that of the same cycle as before. In the consumer the queue collision is written as one compare per writer (configure, write-back, sweep), and the per-tag mask of reads repeated after a restart is registered and counted in the next cycle, where the count was registered before, so RESTARTS changes in the same cycle as before.

In the poller the cap, the enable flag and the wake flag of the EQ at the scan are kept in registers (`scan_ring_cap`, `scan_enabled`, `scan_wake`) that are loaded from the EQ one ahead (`scan_eq_ahead`) when the scan advances and otherwise follow their own EQ, with a CQ or EQ configure, a doorbell wake or a wake clear of the same cycle applied on the way in. The visit and each poll slot keep the cap of their EQ in the same way, and `round + scan_eq` is a register of its own (`scan_phase`). Each slot forms its next level in parallel, and the finished slot only chooses among them. The 64-entry flag vectors stay the reference, and the cap still applies to the scan in the cycle after a configure, as the specification requires.

After both changes the worst path on every seed is the position block RAM through the SECDED decoder into `position_held` or `issue_position`, six cells of logic as on commit 7d1abf7:

```
Info:   clk-to-q  5.05  5.05 Source position_memory.memory.storage.0.0.DOB3
Info:      setup  0.00 11.81 Source position_held_TRELLIS_FF_Q_9.M
Info: 6.29 ns logic, 5.51 ns routing
Info: Max frequency for clock 'clk': 84.70 MHz (PASS at 67.00 MHz)
```

## Checks

The changes were made so that the consumer's ports behave exactly as before, cycle by cycle. To test that, the consumer testbench was built once from main (45e011a) and once from commit 2626e51, with a line added to a copy of it that prints every output port of the unit at each falling clock edge. On seeds 1, 2 and 3 the two dumps (107,955, 108,284 and 111,077 lines) were the same. A disturbed copy of 2626e51, whose scan phase ignored the round, gave a different dump from line 1,788 on seed 1. The dump is not part of the testbench.

`bash tb/unit/consumer/run.sh` first failed on its clock gate case: the ASIC form passed with exactly the traffic of main, but the FPGA form saw different traffic (3,148 lines against 3,180) and a different beat register, which the case compares. The testbench read_ready differed from the fifth cycle on, while the consumer was still in reset. Every process of the testbench drew from the one generator behind `$urandom`, so the values that a process got depended on the order in which Verilator runs the processes of a time step, and that order had changed between the two builds. Each of the four processes that draw (memory model, doorbell ready, traffic, memory resets) now has a stream of its own, seeded from `+seed`. With it the case passes (beat register equal in 18,730 changes), both seeds pass, and the nine planted faults and the gate fault are caught. The planted fault queue_read_starved now searches for the new first line of the queue collision. The same testbench on main's RTL gives the same traffic and beat register dump as on 2626e51.

On commit 2626e51 `make lint` reported no warning, `make sim SIM_PARALLEL=3` passed 46 of 46, the consumer scenarios included, and `make sim-collision SIM_PARALLEL=3`, whose memory models return a double error where a read meets a write, passed 45 of 45. rate_hot_queue was run with the options of `make sim-long` (`tools/run_scenarios.sh ... 3600 "+scale=16 +timeout_us=200000" rate_hot_queue`, 177 s) and gave the same RATE lines as commit cdaf233:

```
RATE rate_hot_queue: 20 M/s offered, 16384 completions written in 819.0 us at 20.00 M/s, entry writes 319.9 MB/s, event writes 2.5 MB/s, line reads 314.7 MB/s, EQ reads 10.9 MB/s, 16384 read back, ring-full 0,     sustained
RATE rate_hot_queue: highest rate sustained with read-back 20 M/s
```

## Not checked

Seeds beyond 3, the consumer inside the whole design (synthesis, packing, place and route), the other scenarios of `make sim-long`, and `make test` as a whole were not run. `make sim-four-state` does not build, on main as on 2626e51: Icarus 13 rejects the named assignment pattern of `visit_progress` in the poller and two hierarchical array indices in the memory writer. With the first rewritten in a copy, the consumer's new code was accepted and only the writer's errors remained. The port comparison covers the traffic of the consumer testbench on three seeds and is no proof of equality. Paths from the input ports are not timed out of context, and the CQ configure's update of the per-EQ cap still compares the configured EQ's cap through a 64-way multiplexer behind the `cq_config` port.
