# Top-level trace cases: a trigger that loses the priority, TRACE_LOST saturation, a bridge reset during a read

Three CI scenarios (tb/top/scenarios_trace.svh), run with `make sim` on commit 26f8375 and on every
later CI run.

| Scenario | Wall time | What it checks |
|---|---|---|
| host_trace_trigger_lost | 14 s | trigger on completions of cq 562 with completions and flushes selected and stop on trigger, 16 attempts from an idle engine, each with a closing run on cq 50, 0 to 7 records on cq 306, then cq 562 mixed with cq 818; the last entry is the first cq 562 completion that won the priority, none earlier, TRACE_STATUS shows triggered and stopped, TRACE_TRIGGER_POINTER names that entry, and TRACE_LOST equals the completions taken up to the trigger less those written. 3 of 16 attempts lost the first cq 562 completion (two with 7 records ahead, one with none), and the trigger fired on the 3rd or 2nd; the scenario fails if no attempt loses it |
| host_trace_lost_saturation | 34 s | TRACE_LOST is 32 bits wide, and 2^32 losses take at least 86 s of engine time, so 0xFFFFFFD7 is written into the counter through the simulation hierarchy; 202 real losses follow and it reads 0xFFFFFFFF, a second run without a clear holds it there, a clear returns it to 0 and the next run counts 82. It fails if fewer than 49 losses follow the preload or a run loses none, and it cannot run on the netlist |
| host_trace_bridge_reset | 11 s | a 255-entry trace read is cut after 30 entries by stopping usb_clk, so PLL 2 loses lock and the bridge resets, with 64 completions sent and two commands waiting in the FIFO device during the reset; no strobe and no driven bus in the 52 bridge cycles in reset with the clock running, the first word at the 4th bridge edge after the release, a TRACE_STATUS read first, the 8 entries captured during the reset read back, no word of the cut response after the reset (151 words arrived, a correct prefix), and the whole trace afterwards matches every completion with TRACE_LOST 0 |

## Seen to fail

A copy of the RTL with one change at a time, each switched on by a plusarg, was built outside the
repository (Verilator, `-j 3`):

| Change | Scenario | First failure |
|---|---|---|
| trigger taken from the unfiltered candidates | host_trace_trigger_lost | attempt 1: the last entry is a flush, not a completion of cq 562 |
| TRACE_LOST wraps instead of saturating | host_trace_lost_saturation | reads 0xA1 (202 − 41), 0xFFFFFFFF expected |
| trace bank writes blocked while the bridge side is in reset | host_trace_bridge_reset | the entries read after the reset are 0 |

`+host_plant` makes each of the three fail on a planted expectation. The checks that fail when the
intended cycle never happens were not seen to fail.

## The disturbances rebuilt in the repository

The three disturbances above were first built as a copy of the RTL outside the repository. They
are now testbench disturbances selected by `+break=`, and `make sim-check-breaks` runs each with
its scenario (tools/check_breaks.sh). The trigger disturbance forces the capture's trigger_hit to
the match of any candidate, the counter disturbance writes the wrapped sum into TRACE_LOST half a
cycle after the counter has saturated, and the bank disturbance forces the four banks' write
enables low while the bridge domain is in reset. The six rows were run on the testbench of commit
cc555b4 with these changes (`bash tools/check_breaks.sh build/breaks` with the six rows, three at
a time):

| Row | Time | Result |
|---|---|---|
| host_trace_trigger_lost, clean | 15 s | passes |
| host_trace_lost_saturation, clean | 35 s | passes |
| host_trace_bridge_reset, clean | 12 s | passes |
| host_trace_trigger_lost, trace_trigger_unfiltered | 16 s | attempt 1: the last of 9 entries is 22c230c835400806, no completion of cq 562 |
| host_trace_lost_saturation, trace_lost_wraps | 42 s | TRACE_LOST past the top: 0076 reads 000000a1, expected ffffffff |
| host_trace_bridge_reset, trace_bridge_writes_blocked | 13 s | entries read in the first trace read after the bridge reset: entry 0 is 0000000000000000, expected 100000ca223c008b |

The first failures are those of the copy outside the repository.

## What the specification now says

The losers of the trigger cycle and of the stop cycle are counted in TRACE_LOST, as in every cycle
in which an entry is written, and the RTL counts them so (*olenek-cqe specification*, section
Trace capture, Capture). The reader of the bridge side answers a request that it takes in its
first ready cycle after a reset with no entries and every later one with entries, and every trace
read after a bridge reset is answered with entries (section Trace capture, Crossings and resets).
host_trace_bridge_reset still sends a register read first. What the host receives of a response
cut by a bridge reset (a word of a partial entry arrived before the reset, because the PLL runs a
few cycles after usb_clk stops) is given in *olenek-cqe interface*, section Trace reads, only as
a discarded response.
