# Configure wait for requests held in the event unit

A CQ configure waited in its slice only until the slice's event FIFO was empty. Since the event request handshake was registered, a request that has left that FIFO can still wait in the event unit's holding or skid entry, and the configure's map write then came first. tb_configure_hold shows it with the writer stopped on the RTL of commit 93f8633:

```
event unit holding entries 0001, output FIFO 5
ERROR 29370000: event of the old ring written after the configure: cq 5 producer 1 generation 6 line 2000
FAIL: 1 errors
```

## Fix

The event unit drives event_held per slice from its holding entry's valid flip-flop, which is set whenever either entry of the slice is occupied. The slice admits a configure only while a register (events_outstanding) loaded from its next event FIFO count, event_held and a handover in the same cycle is low, so the configure is taken two cycles after the event unit takes the slice's last earlier request, and the map write one cycle later (specification, section Arm state and event writes). Carrying the configure generation in each request and dropping a request of another generation was not chosen: it needs the generation in the slice's context word and in every event request, the slice op and the FIFO words, where the wait needs one flip-flop output and one register.

The first form kept the FIFO count compare in the configure wait and added a register of event_held and the handover beside it. It is the same function, but Yosys 0.69 aborted on the slice alone in abc9 (`&mfs`):

```
ABC: yosys-abc: /.in/yosys/abc/src/misc/util/abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
ooc: ABC failed on slice, its netlist is not trusted
```

Every other form that added a leaf to the configure wait aborted the same way (a register without the handover, two registers, a synchronous reset, an inverted register, a kept wire, the term on op_ready, event_held used directly, the valid bits written out). The slice of commit 93f8633 alone, and a copy of it without the ops-in-flight term, synthesize. Folding the FIFO count into the register, so that the wait has the same number of leaves as before, synthesizes (commit a5e370b).

## Runs

Slice alone, `make -j3 build/ooc/slice/timing_seed{1,2,3}.txt` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-0.11.1 `--out-of-context --placer static`, 67 MHz on `clk`), on commit a5e370b. The before row is commit 7d1abf7 from run record *SECDED decoder levels behind the block RAM*; the slice of the base commit 93f8633 was synthesized alone (7,234 LUT4, 4,186 FF) but not placed and routed. Frequencies in MHz:

| Slice | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| before (commit 7d1abf7) | 74.87 | 74.47 | 75.69 | 7,240 | 4,187 |
| after (commit a5e370b) | 74.35 | 74.03 | 75.32 | 7,239 | 4,187 |

Every seed ends on the flush FIFO's double-error flag behind a block RAM, not on the new register (6.71 ns logic and 6.74 ns routing of 13.45 ns on seed 1). The event unit's logic did not change apart from the new output, which is its holding entries' valid flip-flops, so it was not run alone.

| Check | Commit | Result |
|---|---|---|
| `make lint` | a5e370b | no warning |
| `bash tb/unit/configure/run.sh` | a5e370b | writer_running and writer_stopped pass |
| the same on the RTL of commit 93f8633 | 93f8633 RTL, new testbench | writer_stopped fails: the configure taken while the request waited, and the old event written after it |
| `bash tb/unit/slice/run.sh` | a5e370b | 4 seeds pass, 6 of 6 planted faults caught, configure_wait_lag among them |
| `bash tb/unit/event/run.sh` | 2938bf8 | clean run passes, 14 of 14 planted faults caught |
| `make sim SIM_PARALLEL=3` | 2938bf8 | 41 passed, 0 failed (the selftest and the 40 CI scenarios) |
| `make sim-collision SIM_PARALLEL=2` | a5e370b | 40 passed, 0 failed |
| `make synth` | a5e370b | no abc9 abort, 57,338 LUT4, 3,071 CCU2C, 40,834 FF, 187 DP16KD after flattening |

In the directed case of tb_slice the event unit model takes the request in cycle 33677 and the slice takes the configure in cycle 33679. The writer-stopped case of tb_configure_hold waited for the configure's register response with the writer stopped, and with the fix that response never came, because the configure now waits for the event unit and the event unit for the writer. The case now lets the writer resume 50 cycles after the command write and checks that the slice does not take the configure before that.

tb_event_unit's planted fault skid_kept_in_reset is now caught by the event unit's new simulation check (a skid entry without its holding entry) before the testbench's own reset check, so its report line shows no testbench message.

## Not run

Commit 2938bf8 holds the first form of the slice register. `make sim` ran on it, and `bash tb/unit/event/run.sh` too, whose files did not change afterwards. `make sim` was not run again on commit a5e370b, whose register has the same function; `make sim-collision` runs the same scenarios and checks on it with the collision models. The event unit was not placed and routed alone, and the whole design was not placed and routed. `make unit` as a whole, the rate runs and the protocol models were not run. The pipeline model has no holding or skid entries and no configure.
