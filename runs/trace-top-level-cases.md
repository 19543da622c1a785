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
intended cycle never happens were not seen to fail, and the disturbed copy is not in the
repository, so these rows cannot be rerun from it.

## What the specification leaves open

It says that a handshake that loses the priority does not trigger and is counted in TRACE_LOST.
It does not say whether the losers of the trigger or stop cycle are counted (the RTL counts them,
and the exact TRACE_LOST figure of host_trace_trigger_lost relies on that), when the trace's bridge
side can answer with entries after a bridge reset (a trace read then may answer n = 0, so the
scenario's first command is a register read), or what the host receives of a cut response (a
word of a partial entry arrived before the reset, because the PLL runs a few cycles after usb_clk
stops).
