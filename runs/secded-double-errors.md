# Outcomes of SECDED double errors

Release 1.0 counted double errors but passed the word on. A staging lane with a double error went into a host memory line as if it were good, a flush request with a double error in its line address would have been written at that address, and the counts of the staging lanes included lanes that the writer never used. The specification now gives the outcome in every SECDED memory (*olenek-cqe specification*, section SECDED errors), and the RTL follows it.

## Changes

The slice masks the flags of its staging lanes by the lanes that the writer names with each row read and returns the masked double-error flags with the row. The writer sets the poison bit (bit 63 of word 6) of every line built from such a lane, and the consumer counts a poisoned line as error kind 11 and passes over its completions without a gap. The flush FIFO marks a request with a double error, and the writer merges it as a flush that counts in merged[k] and writes nothing else. The event FIFO and the record FIFO discard such a word at their outputs. A context with a double error is registered in S1 as a queue in the error state with no open run, a deadline as one that has passed, an opening as closed. The writer takes an order-table word with a double error as the last line of the slice on the other chip, and stops before a log entry or a release entry with a double error. Context flags are now counted in S2 when neither the hold registers nor S3 replace the word, which also covers the reads that meet the S4 write. The flag paths gain at most one LUT level into their registers, and no new logic reaches the S3 decision.

## Runs

RTL of commit 8448a52, Yosys 0.69, Verilator 5.046. `make synth` ran on it and on a copy of release commit cc555b4 side by side.

| Figure (synthesis, before packing) | Release cc555b4 | 8448a52 | Change |
|---|---|---|---|
| LUT4, whole design | 57,689 | 58,147 | +458 (+0.8%) |
| TRELLIS_FF | 41,023 | 41,166 | +143 |
| CCU2C | 3,039 | 3,051 | +12 |
| DP16KD | 187 | 187 | 0 |
| LUT4, engine core with the four slices | 28,940 | 29,248 | +308 |
| LUT4, memory unit | 6,907 | 7,024 | +117 |
| LUT4, consumer | 5,024 | 5,013 | −11 |

ABC reported no failure. `make lint` passes. `make unit` passed all thirteen unit testbenches in 37 minutes, and the consumer testbench was run again with its two new planted faults, both caught:

```
caught poison_ignored: ERROR 916255000: poisoned full entry: no error counted
caught poison_gap: ERROR 916255000: poisoned full entry: 2 errors counted, expected 1
```

The slice testbench catches its four new planted faults (lane mask, event discard, deadline and opening outcomes). Of the top-level scenarios, secded_staging_single, secded_staging_double, secded_fifos_single, secded_fifos_double, smoke and consumer_readback pass. With `+secded_no_injection` the two double-error scenarios fail on their new expectations:

```
FAIL secded_staging_double: cq 40: consumer checked 16 completions, expected 8
FAIL secded_fifos_double: cq 300: consumer checked 8 completions, expected 6
```

The slice alone, placed and routed out of context on seed 1 (`make build/ooc/slice/timing_seed1.txt`, 67 MHz), reaches 71.31 MHz with 0.90 ns of slack, against 71.38 to 75.85 MHz on seeds 1 to 3 in the release run (run record *Ninth full-size place and route, release 1.0*). It takes 7,335 LUT4, 4,210 flip-flops and 32 EBRs. Its worst path is now the new one, from the context block RAM through the decoder's double-error flag into the error-state bits of the S1 register, which synthesis drives through their set and reset inputs:

```
Info:   clk-to-q  5.05  5.05 Source contexts.memory.storage.0.2.DOB13
Info:      setup  0.36  14.02 Source bypass_word_TRELLIS_FF_Q_21.LSR
Info: 7.07 ns logic, 6.96 ns routing
```

The writer alone on seed 1 (`make build/ooc/writer/timing_seed1.txt`) reaches 78.52 MHz with 2.19 ns of slack, against 79.21 to 79.90 MHz in the release run, with 6,606 LUT4 and 2,816 flip-flops. Its worst path is the new predecessor select, from the order table through the decoder's double-error flag into pred_index (12.74 ns, 6.71 ns logic, 6.03 ns routing).

`make sim-collision` was not run as a whole. Its model was built and four scenarios were run on it: smoke, dr04_burst_one_queue, consumer_readback and host_engine_reset_records pass (consumer_readback with 409 reads that met a write), so the context flags masked by the bypass selects keep the counters at zero, as the compare that they replace did.

## Not run

The other 48 CI scenarios, the rest of `make sim-collision`, the netlist smoke test, the four-state run, seeds 2 and 3 of the slice and the writer and every other unit alone, and any place and route of the whole design were not run on this RTL, so the engine clock's margin in the whole design with the new flag paths is not measured. The outcomes in the context, the record FIFO, the replay log, the order table and the release queues have no test.
