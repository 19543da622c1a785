# CI on a clean clone

`bash .ci/run` was run on a fresh clone of main with an empty HOME and CI=true, as CI runs it.

The first run, of commit 5b366a4, passed lint, the 23 scenarios, synthesis, the pin check and packing, then spent about 30 minutes on each RTL fault copy: every scenario of a faulty copy ran to its own time-out (70 to 90 s each under load) before `make sim` failed. It was stopped during the second copy. A fault copy's scenario run now stops at its first failing scenario (SIM_FAIL_FAST, set by tools/faults.py), since one failure is all the fault table needs.

The second run, of commit 1ca6fe7, passed:

```
23 passed, 0 failed
check_pins: 175 ports on 200 pins, no errors
faults: F01 rtl/slice/cqe_slice.sv:415 swap_logic caught by 'make sim'
faults: F02 rtl/link/cqe_link_group.sv:496 swap_arithmetic caught by 'make sim'
faults: F03 fpga/cqe_top.lpf:195 drop_line caught by 'python3 fpga/check_pins.py fpga/cqe_top.lpf "$CQE_NETLIST"'
faults: 3 caught, 0 missed or not built
ci: wall time 1420 s
```

| Stage | First run | Second run |
|---|---|---|
| lint, scenarios, synthesis, pack | passed | passed |
| planted faults | about 30 min per RTL copy, stopped | 3 of 3 caught |
| wall time | not finished | 1,420 s (23.7 min) |

The second run shared the machine with a unit testbench run, so its wall time is an upper figure. It is above the 20-minute aim, mostly because each RTL fault copy builds the testbench again.

## After the parallel run and the new scenarios

`make test` now runs lint, the scenarios, synthesis and pack, the timing summary check and the
planted faults side by side (`make -j4`), the scenarios six at a time (tools/run_scenarios.sh),
and the three fault copies at once. The scenario list grew from 23 to 39 with the selftest.

The third run, of commit 3e01651, on a fresh clone with an empty HOME and CI=true, passed while
four place-and-route seeds and a netlist simulation shared the machine:

```
39 passed, 0 failed
timing-summary-check: good case passes, 4 bad cases fail
faults: F01 rtl/slice/cqe_slice.sv:415 swap_logic caught by 'make sim'
faults: F02 rtl/link/cqe_link_group.sv:496 swap_arithmetic caught by 'make sim'
faults: F03 fpga/cqe_top.lpf:195 drop_line caught by 'python3 fpga/check_pins.py fpga/cqe_top.lpf "$CQE_NETLIST"'
faults: 3 caught, 0 missed or not built
ci: wall time 1082 s
```

| Run | Commit | Scenarios | Wall time |
|---|---|---|---|
| second | 1ca6fe7 | 23, one at a time | 1,420 s (23.7 min) |
| third | 3e01651 | 39, six at a time, parts in parallel | 1,082 s (18.0 min) |

The fault copy F02 reports the line number of the table (496); the line has moved to 538 in the
current source, and the runner found it by its unique text.

A fourth run, of commit bf09b84 (documents, run records and full-size make targets changed
since 3e01651), passed the same way on an otherwise idle machine in 1,130 s (18.8 min).

## With the slice tables in block RAM

Two runs on fresh clones with an empty HOME and CI=true, both while eight place-and-route runs
(and in the first also the rate runs) shared the machine:

| Run | Commit | Scenarios | Wall time |
|---|---|---|---|
| fifth | 94c9a85 | 39, six at a time, parts in parallel | 1,362 s (22.7 min) |
| sixth | b9c3a9b | 39, six at a time, parts in parallel | 1,705 s (28.4 min) |

Both passed with the same lines as the third run (39 scenarios, the timing summary check, three
faults caught). The 20-minute aim was met only on a quieter machine; under this load the
scenario runs and the fault copies take about half as long again. The commits after b9c3a9b
change only documents.

## With the collision masks and the register crossing's engine-side copy

A seventh run, of commit e0b6308, on a fresh clone with an empty HOME and CI=true, passed while
four place-and-route seeds were placing and a coverage run shared the machine: 39 scenarios,
the timing summary check, and the three planted faults caught (F01 reported at the table's line
415 and found by its unique text, since the context collision mask had moved it to line 423; the
table now gives 423). Wall time 2,485 s (41.4 min), the longest so far,
all of it under that load; the 20-minute aim is missed under load and was last met on an idle
machine (1,130 s, commit bf09b84).

## With the SECDED equivalence proof in the test command

An eighth run, of commit 2ede454, on a fresh clone with an empty HOME and CI=true, passed while
six place-and-route seeds routed on the machine: lint, 39 scenarios, synthesis and packing,
the timing summary check, `make secded-equiv` (decoder equal to its reference at widths 1 to 64,
broken copy found different), and the three planted faults caught (F01 at line 423, F02 at
line 496, F03 at line 195). Wall time 1,601 s (26.7 min); the 20-minute aim is missed under
that load. The commits after 2ede454 change only documents and run records.

## With the pin plan and I/O timing checks

A ninth run, of commit cbd3a55, on a fresh clone with an empty HOME and CI=true, passed while
three place-and-route seeds routed on the machine: lint, 46 scenarios, synthesis and packing,
the timing summary check (4 bad cases fail), the pin plan compared with a fresh one and its
five bad cases failing, the I/O timing script on the I/O case placed and routed afresh with its
twelve bad cases failing, `make secded-equiv` (as written and as LUT cells, broken copy found
different), and the three planted faults caught. Wall time 796 s (13.3 min), within the
20-minute aim.

A tenth run, of commit 737cc29, which adds host_trace_consumer to the CI scenarios and
changes only documents otherwise, passed the same way with 47 scenarios in 811 s (13.5 min),
again with three place-and-route seeds routing on the machine.

## With the SECDED injection and the remaining trace scenarios

An eleventh run, of commit c2b5536, on a fresh clone with an empty HOME and CI=true, passed while
the four place-and-route seeds of run J routed on the machine and a netlist smoke build compiled:
lint, 54 scenarios (the four SECDED injections and three trace scenarios added), synthesis and
packing, the timing summary, pin plan and I/O timing checks with their bad cases, `make
secded-equiv`, and the three planted faults caught. Wall time 906 s (15.1 min), within the
20-minute aim.

## Release 1.0

A twelfth run, of commit bd024b5 (the RTL and flow of the release candidate 304c648 with
documents), on a fresh clone with an empty HOME and CI=true, failed in `make lint`: Verilator
`-Wall` reported PROCASSINIT for the declaration initializers of the two simulation-only guard
flags of the reset assertions (rtl/mem/cqe_memory.sv, rtl/link/cqe_link_receiver.sv), which had
been added after the last lint of that work. The other parts were stopped. Commit b1f336d sets
the flags in initial blocks, `make lint` passes on it, and it became the release commit.

A thirteenth run, of commit 7928238 (release 1.0, commit b1f336d, with documents), on a fresh
clone with an empty HOME and CI=true and nothing else running on the machine, passed: lint, 54
scenarios, synthesis with the reset rewrite and packing, the timing summary, pin plan, I/O timing
and reset rewrite checks with their bad cases, `make secded-equiv`, and the three planted faults
caught. Wall time 837 s (14.0 min), within the 20-minute aim.

## Second release

A fourteenth run, of commit 897705e (the RTL and flow of the second release with documents), on
a fresh clone with an empty HOME and CI=true and nothing else running on the machine, passed:
lint, 72 scenarios and the selftest, synthesis with the reset rewrite and packing, the timing
summary (with its six related-clock cases), pin plan, I/O timing (19 disturbed copies) and reset
rewrite checks, `make secded-equiv`, and the four planted faults caught. Wall time 1,412 s
(23.5 min), above the 20-minute aim.

```
73 passed, 0 failed
faults: 4 caught, 0 missed or not built
ci: wall time 1412 s
```

The first scenario started about 15 minutes after the run began. The main testbench build is the
critical path: on an idle machine it took 894 s, of which 829 s were the C++ build, and the
build's user time was only 18 minutes, because one generated file of the testbench
(Vtb_top_tb_top__8.cpp, 13.7 MB) is compiled alone for most of that time. The file has grown with
the configure and SECDED scenarios. The scenarios then took about 7 minutes six at a time, and
the planted fault copies, each built again in full beside the main build, ended about two
minutes after them.

A compiler cache was tried outside CI: with ccache in front of the C++ compiler and the cache
shared between the main build and a copy with the change of F01, the copy built in 67 s with 64
of its 68 compiles taken from the cache. It does not shorten the main build, so it was not
merged, and the wall time stays above the aim until the large testbench file is split or built
at a lower optimization level, which was not tried.

## The large testbench file at -O0

The 13.7 MB file was compiled alone with the flags of the build, at three levels, on a machine
shared with other builds:

| Level | Compile time | Peak memory |
|---|---|---|
| -Os (Verilator's default) | 877.6 s | 2.34 GB |
| -O1 | 998.0 s | 2.19 GB |
| -O0 | 38.6 s | 1.94 GB |

The file holds the initial blocks of the testbench, which wait on events and call the reference
model. mk/verilated_large.mk, which every testbench build reads after Verilator's own makefile,
compiles each generated file over 4 MB at -O0, without the precompiled header made for -Os. The
whole testbench build then took 2.5 minutes. A scenario runs within about 12% of its time
with the file at -Os (host_protocol 11.06 against 11.13 s, configure_each_state 14.38 against
12.79 s, measured back to back).

A fifteenth run, of commit 79958ca, on a fresh clone with an empty HOME and CI=true, passed
while the full-size run of the same commit (run Q) used seven jobs on the machine: lint with
the rule that every module is instantiated, 81 scenarios and the self-test, synthesis with the
reset rewrite and packing, the timing summary, pin plan, I/O timing, SECDED and reset rewrite
checks, and the four planted faults caught. Wall time 703 s (11.7 min), within the 20-minute
aim.

```
82 passed, 0 failed
faults: 4 caught, 0 missed or not built
ci: wall time 703 s
```

A sixteenth run, of commit f5133e3 (the release commit 14306dc with documents), passed the same way
in 754 s while run R used eight jobs on the machine.

A seventeenth run, of commit 6e8678f (the line drain and sdram_both_resets_lines), passed in
1,013 s while run T used eight jobs on the machine. An eighteenth, of commit 1a648f6 (the
staging rows merged by an OR), passed in 702 s while run U used eight jobs, with 82 scenarios
and the self-test:

```
83 passed, 0 failed
faults: 4 caught, 0 missed or not built
ci: wall time 702 s
```

A nineteenth run, of commit 6eadb7f (the path cuts of run V, the trace scenario fix and
tools/endpoint_timing.py), passed in 750 s while run V used eight jobs on the machine:

```
83 passed, 0 failed
faults: 4 caught, 0 missed or not built
ci: wall time 750 s
```
