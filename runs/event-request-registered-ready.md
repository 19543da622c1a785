# Registered event request handshake and later collision compares

The event request handshake between the slices and the event unit was the worst engine path of seed 4 of run D in the sixth full-size run (49.19 MHz, a miss) and of seed 1 of the fifth run's run A. The event unit formed each slice's event_ready from its selection in the same cycle, so the path ran from a slice's event FIFO output register to the middle of the device, through the same-CQ compare against the head of the arm FIFO, the round robin, the admission and the room check, and back into the FIFO's fetch and count logic, eight LUT levels with 17.91 of 20.33 ns in routing. On seed 3 of the fifth run's run A the worst engine path (18.00 ns, met) ended instead in the arm-state collision compare, which compared the unregistered select of the CQ with the write address.

## Changes

The event unit keeps a holding and a skid entry per slice in flip-flops and drives event_ready from a flip-flop that is high while the skid entry is empty. The selection takes only from the holding entries, and the skid entry moves into the holding entry when that is taken. Both wires between a slice and the event unit now start and end at flip-flops. A request waits one cycle more before it can be selected, and a slice still hands over one request per cycle while the unit takes them. Nothing in the engine relied on the slice event FIFOs being empty: there is no idle or quiesce status of them, an engine reset clears the slices and the event unit together, an EQ configuration waits only for the stages after the selection, and the slice's admission counts only the room of its own FIFO.

The SECDED flag masks of the slice context read and the arm-state read compare one stage later. The slice compares S1 (read_valid, read_op.cq) with its first hold register (hold_valid[0], hold_queue[0]), which holds the S4 write one cycle later. The event unit compares stage 1 (stage1_valid, stage1_cq) with its registered write (write_valid, write_cq). Before, the mask was a flop of the same compare made one cycle earlier on admit, the S4 or decision write enable and the two addresses. The two agree in every cycle out of reset because the valid registers take the read enable, the address registers take the address whenever the valid is set, and the write registers take the write enable and address. The only writes they leave out are those of the reset sweep and the arm state clear, during which nothing is admitted. A simulation check (error on admission during the sweep) guards the slice's case; in the event unit admit contains !clearing.

## Runs

RTL of commit d7d5cf1, Yosys 0.69 and nextpnr-0.11.1, one `make -j3` of the targets build/ooc/event_unit/timing_seed1.txt to timing_seed3.txt and build/ooc/slice/timing_seed1.txt to timing_seed3.txt (mk/ooc.mk, 67 MHz). A comment of the event unit was reworded after this run. Frequencies in MHz:

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| event unit, before (commit b014412) | 76.70 | 78.85 | 75.16 | 2,898 | 1,185 |
| event unit, after | 75.60 | 75.50 | 76.14 | 3,089 | 1,540 |
| slice, before (commit b014412) | 67.90 | 68.11 | 68.44 | 7,626 | 4,187 |
| slice, after | **66.29** | 67.39 | 70.46 | 7,592 | 4,186 |

The before figures are those of run record *Units out of context on the final RTL*; the slice RTL did not change between commit b014412 and the parent of this change, on which seed 1 of the slice was run again and gave 67.90 MHz once more. The slice misses 67 MHz on seed 1 by 0.16 ns. Its worst path is the decoder path already named in the known issues, which this change does not touch, a flush FIFO bank through the SECDED decoder into the FIFO's output register:

```
Info:   clk-to-q  5.05  5.05 Source flush_fifo.g_bank[1].bank_memory.memory.storage.0.0.DOB4
Info:      setup  0.00  15.09 Source flush_fifo.read_data_TRELLIS_FF_Q_6.DI
Info: 7.33 ns logic, 7.75 ns routing
ERROR: Max frequency for clock 'clk': 66.29 MHz (FAIL at 67.00 MHz)
```

Seeds 2 and 3 end on the same kind of path (flush and event FIFO banks). The event unit's worst paths on every seed run from the pending-arm table through the work register's lane pick into the arm FIFO, not through the request entries. Out of context the ports have no timing, so these runs do not show the handshake itself, which only a whole-design run can.

A first version of the slice change added its own registers for the write enable and address. With it, ABC aborted on the slice alone (the `Abc_LitIsCompl` assertion named in the known issues), so the slice uses its first hold register, which holds the same values for every write that a read can meet.

Simulation on the same RTL: `make sim SIM_PARALLEL=3` 39 of 39 passed, `make sim-collision SIM_PARALLEL=3` 38 of 38 passed. A copy with the old compares added beside the new ones, and an error on any cycle out of reset in which they differ, passed all 38 collision scenarios without an error. It masked 2,395, 2,381, 2,712 and 2,023 context reads in slices 0 to 3 and 38 arm-state reads. The collision model reported 5 more context reads in slice 2, all in host_engine_reset_records, and the copy showed that each of them was followed by an engine reset before its flags reached the counters. A copy without the two masks failed:

```
FAIL dr04_burst_one_queue (4 s) FAIL dr04_burst_one_queue: 508 double-bit detections
FAIL smoke (4 s) FAIL smoke: 6 double-bit detections
FAIL consumer_readback (13 s) FAIL consumer_readback: 352 double-bit detections
FAIL host_engine_reset_records (13 s) FAIL host_engine_reset_records: 124 double-bit detections
```

`bash tb/unit/slice/run.sh` passed on 4 seeds and caught its 4 planted faults. `bash tb/unit/event/run.sh` fails its clean run, because tb_event_unit was written for the old handshake in three places: it fails on any request taken during the arm state clear (now up to two per slice are accepted), its selection monitor reads the request at the port rather than from the holding entry, and its drain does not wait for the holding entries. With those three places changed in a copy that is not part of this commit, the clean run passed (2,418 events written, 247 dropped). In the run of the committed testbench each of its 10 planted faults was reported caught, but on the same clear check that fails the clean run, so those results show nothing. The planted faults were not run against the changed copy.

## Not run

The whole design was not placed and routed with this change, so whether the handshake leaves the worst engine path is not shown. `make test`, `make unit` as a whole, the rate runs and the protocol models were not run. The pipeline model takes events from the slice's FIFO in one step and has no holding or skid entries.
