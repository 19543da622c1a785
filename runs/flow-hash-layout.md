# Flow-hash layout in the top-level scenarios and the rate runs

The RTL has carried the flow-hash mini layout (layout 1) since release 1.0, but fifteen of the 53
CI scenarios, and dr08_aligned_rings and reclaim_after_burst of `make sim-long`, configured every
queue in layout 0. On commit b06ca31 each of them puts every other queue in layout 1, and
dr04_burst_one_queue sends the second half of its runs to a queue of layout 1. smoke and
runs_one_to_eight fail unless mini slots of both layouts are among the lines they check. On commit
e646e94 the rate runs with read-back report the split by layout and fail unless both layouts
carry completions. The RTL is that of release 1.0 (commit b1f336d), unchanged, and every figure
below is from the testbench of commit e646e94.

## Short scenarios

`make sim SIM_PARALLEL=2 SIM_JOBS=2` passed all 54 scenarios, the self-test included (7 min 40 s of
wall time). smoke checks one mini slot of each layout and runs_one_to_eight 18 of layout 0 and 7 of
layout 1:

```
INFO mini slots expected: 1 of layout 0, 1 of layout 1
PASS smoke (8 s) records 19 lines 10 events 0 mismatches 0 order 0 sdram 0/0 time 240055000 ps
INFO mini slots expected: 18 of layout 0, 7 of layout 1
```

The new checks were seen to fail with `+break=layouts_uniform`, which configures every queue in
layout 0 (two rows added to tools/check_breaks.sh, run with that script on the same build):

```
OK  smoke                  layouts_uniform               7 s  fails: mini slots of layout 0 and 1: 2 and 0, expected both
OK  rate_runs_of_eight     layouts_uniform              21 s  fails: layouts not mixed: 1024 and 0 completions of layout 0 and 1 in the middle half (and 1 more FAIL lines)
```

The rate_runs_of_eight row runs at CI length, where the read-back has not reached the middle half
of the run, so its second failure is the line-read check. The first failure is the one required.

## Netlist smoke test

`make synth` on the release RTL, then `make sim-gate SIM_JOBS=1` with the testbench of commit
e646e94: smoke passed on the netlist after the reset rewrite in 92 s, with both layouts.

```
INFO mini slots expected: 1 of layout 0, 1 of layout 1
PASS smoke (92 s) records 19 lines 10 events 0 mismatches 0 order 0 sdram 0/0 time 240055000 ps
```

## Rates with read-back

`make sim-long SIM_LONG_SCENARIOS=rate_runs_of_eight SIM_PARALLEL=1` and the same for
rate_full_entries, one after the other (`+scale=16 +timeout_us=200000`, seed 1). Both passed, in
72 s and 529 s. Queues of even number are of layout 0 and those of odd number of layout 1.

```
RATE rate_runs_of_eight: 32768 completions, middle half 818.7 us at 20.01 M/s (offered 20.00 M/s)
RATE rate_runs_of_eight: entry writes 320.3 MB/s, event writes 20.0 MB/s, line reads 320.2 MB/s, EQ reads 13.1 MB/s, total 673.6 of 700 MB/s
RATE rate_runs_of_eight: layout 0 8192 completions at 10.01 M/s, entry writes 160.1 MB/s, line reads 160.1 MB/s
RATE rate_runs_of_eight: layout 1 8192 completions at 10.01 M/s, entry writes 160.1 MB/s, line reads 160.1 MB/s
RATE rate_full_entries: 65536 completions, middle half 6552.0 us at 5.00 M/s (offered 5.00 M/s)
RATE rate_full_entries: entry writes 320.1 MB/s, event writes 10.0 MB/s, line reads 320.0 MB/s, EQ reads 6.5 MB/s, total 656.6 of 700 MB/s
RATE rate_full_entries: layout 0 16384 completions at 2.50 M/s, entry writes 160.0 MB/s, line reads 160.0 MB/s
RATE rate_full_entries: layout 1 16384 completions at 2.50 M/s, entry writes 160.0 MB/s, line reads 160.0 MB/s
```

| Run | Target | Total | Layout 0 | Layout 1 | Result |
|---|---|---|---|---|---|
| rate_runs_of_eight, 64 queues | 20 M/s with read-back | 20.01 M/s, 673.6 of 700 MB/s | 10.01 M/s, writes 160.1, reads 160.1 MB/s | 10.01 M/s, writes 160.1, reads 160.1 MB/s | met |
| rate_full_entries, 1,024 queues | 5 M/s with read-back | 5.00 M/s, 656.6 of 700 MB/s | 2.50 M/s, writes 160.0, reads 160.0 MB/s | 2.50 M/s, writes 160.0, reads 160.0 MB/s | met |

The totals are those of the release, because these two scenarios already alternated the layouts
over their queues and their traffic is fixed by the seed. What is new is the split and the check
that both layouts carry traffic. Both layouts write lines of the same size, so they split the
bandwidth in the proportion of their completions.

The other scenarios of `make sim-long` that now mix the layouts were run the same way, two at a
time, and passed with the rates of the release run (run record *Rates with the pipelined memory
writer*):

```
RATE dr04_burst_one_queue: 8192 completions in 339.2 us, 24.15 M/s, entries 386.4 MB/s, events 0.4 MB/s
RATE dr08_aligned_rings: 6144 completions in 1062.0 us, 5.79 M/s, entries 308.5 MB/s, events 0.0 MB/s
RATE reclaim_after_burst: burst 2048 completions in 256 runs, mean 8.00; paced 61440 completions in 7680 runs, mean 8.00, 19.96 M/s offered 20.00 M/s, last line 3078.6 us after the paced start
RATE dr07_staging_burst: 16384 completions in 1882.6 us, 8.70 M/s, entries 557.0 MB/s, events 0.5 MB/s
RATE stalls: 38616 completions in 4372.8 us, 8.83 M/s, entries 561.9 MB/s, events 0.2 MB/s
```

## Planted faults

F04 was drawn by `python3 tools/faults.py draw --kind rtl --check "make sim" --match LAYOUT_` over
the slice, the writer and the consumer checker, and committed (0fdad37) before it was run. It
turns the consumer's test of the layout, which decides whether checksum or flow_hash is cleared in
the expanded record, from `==` into `!=`. The table was then run with the command of `make faults`
at two cores (`CQE_NETLIST=build/flow/cqe_top.json SIM_PARALLEL=2 SIM_JOBS=2 python3 tools/faults.py
run --build build/faults --parallel 1`):

```
faults: F01 rtl/slice/cqe_slice.sv:423 swap_logic caught by 'make sim'
faults: F02 rtl/link/cqe_link_group.sv:496 swap_arithmetic caught by 'make sim'
faults: F03 fpga/cqe_top.lpf:195 drop_line caught by 'python3 fpga/check_pins.py fpga/cqe_top.lpf "$CQE_NETLIST"'
faults: F04 rtl/consumer/cqe_consumer_check.sv:486 shift_boundary caught by 'make sim'
faults: 4 caught, 0 missed or not built
```

F04 failed consumer_ring_fill (a queue of layout 1) and consumer_readback (cq 2, layout 0) on the
queue CRC, and the scenarios that do not run the consumer passed, because the fault changes only
the consumer's expansion:

```
FAIL consumer_ring_fill (7 s) FAIL consumer_ring_fill: cq 60: consumer CRC 0dc81b69, stimulus f81d26b4
FAIL consumer_readback (18 s) FAIL consumer_readback: cq 2: consumer CRC 307328cd, stimulus 524baf24
```

## Not run

`make lint` is clean, with the RTL unchanged. Not run on this commit: rate_staging_burst and
rate_hot_queue of `make sim-long`, `make sim-collision`, `make coverage`, the rest of the table of
`make sim-check-breaks` (only its two new rows ran) and `make faults` at its own parallelism.
rate_hot_queue keeps its single queue in layout 1, so a hot queue of layout 0 is not measured. The
netlist smoke test checks one mini slot of each layout.
