# Read beats in the memory reset drain

Since the link changes of the fourth closure, consumer_reset_memory stopped on the memory unit's
own check on seeds 1 and 3 (commit 087560d):

```
make sim-one SCENARIO=consumer_reset_memory SIM_SEED=1
FAIL consumer_reset_memory (5 s) %Error: rtl/mem/cqe_memory.sv:454: Verilog $stop
[258724033] %Error: cqe_memory.sv:454: Assertion failed in tb_top.dut.memory.unnamedblk3:
  memory read beat of chip 1 overwrites a waiting beat
```

## Cause

A copy of the memory unit printed its reset flags, the chip beats, the beat registers in front of
the read-data FIFO and the FIFO's write handshake on every memory clock edge of seed 1. Each line
shows the values ahead of the edge (beat and pend are per chip, chip 1 on the left):

```
time (ps)  rst_mem_n memory_rst_n drain        beat idx tag pend write_valid write_ready
258668033  1         1            111111111111 00   0   7   10   1           1
258692033  1         1            111111111111 10   1   7   00   0           1
258700033  0         0            111111111111 00   1   7   10   1           0
258708033  0         0            111111111110 00   1   7   10   1           0
258716033  0         0            111111111100 00   1   7   10   1           0
258724033  0         0            111111111000 10   2   7   10   1           0
```

Chip 1 was returning a whole-line read (tag 7), and beat 0 went into the FIFO. The memory soft
reset fell on the edge at which beat 1 entered chip 1's beat register, and the FIFO's write side,
reset by memory_rst_n, went not ready on the same edge. The controllers enter reset 12 memory
cycles after the memory domain, so chip 1 returned beat 2 three cycles later, and it replaced
beat 1 in the register. The beat registers and the check were reset only with the controllers.

Both beats belong to a read in flight at the memory reset, which the specification loses and the
consumer asks for again after memory_restart. The FIFO was emptied on both sides by the reset,
the beat registers are cleared when the controllers enter reset, and the FIFO's write side
leaves reset in the same cycle as the controllers, 200 us before a read can be issued again. No
beat of a read from before the reset reaches the FIFO, so the design behaves as specified and
the check fired on a state that the design allows. Any burst that still returns two beats in the
drain can do this. The new link timing only moved the consumer's reads onto the reset edge.

## Fix

The overwrite check in cqe_memory.sv now runs only while the FIFO's write side is out of the
memory reset, from a simulation flop that memory_rst_n clears and the next memory clock edge
sets. A second check stops the simulation if a beat register is still full at that edge, which
would let a beat of a lost read into the FIFO. The RTL logic is unchanged. A first form that
sampled memory_rst_n as data failed `make lint` (SYNCASYNCNET), so the flop takes it as its
asynchronous reset.

## Runs

The figures after the fix are from commit 9f37e41 and the seeds before it from commit 087560d.
Seed 1 before the fix was run here, and seeds 2 to 4 are those of the run record *Link memory
clock, fourth closure out of context*. `make sim` was not run before the fix.

| Run | Before | After |
|---|---|---|
| consumer_reset_memory, SIM_SEED=1 | FAIL at 258.72 us | PASS, 3,080 records, 1,971 lines |
| consumer_reset_memory, SIM_SEED=2 | PASS | PASS, 3,072 records, 1,891 lines |
| consumer_reset_memory, SIM_SEED=3 | FAIL | PASS, 3,088 records, 1,877 lines |
| consumer_reset_memory, SIM_SEED=4 | PASS | PASS, 3,048 records, 1,890 lines |
| `make sim SIM_PARALLEL=3` | not run | 41 of 41 |
| `make lint` | not run | passed |
| `make sim-collision SIM_PARALLEL=3` | not run | 40 of 40 |
| `bash tb/unit/mem/run.sh`, seven configurations | not run | 7 of 7 (memory: 4 resets, 8 reads repeated) |

Both checks were seen to fail on a copy of cqe_memory.sv built into the build folder with two
disturbances selected by plusarg, and the copy passed consumer_reset_memory on seed 1 without
them, at the same picosecond as the committed RTL:

| Disturbance | Run | First error |
|---|---|---|
| the FIFO write waits until both beat registers are full | consumer_reset_memory, seed 1 | 209.16 us, `memory read beat of chip 1 overwrites a waiting beat`, before the memory reset |
| the beat registers kept through a memory reset | consumer_reset_memory, seed 1 | 261.03 us, `read beat from before the memory reset still waits for the read-data FIFO`, at the release |

The first disturbance did not show in the smoke scenario, which reads nothing back. The copy is
not committed. The planted faults of the memory unit testbench were stopped after the first
six (all caught), so room_margin_lost, no_drain and stale_stream, which meet the changed checks,
were not run on this RTL, and the SDRAM controller testbench, which does not read cqe_memory.sv,
was not run.
