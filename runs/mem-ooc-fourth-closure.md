# Memory clock, fourth closure out of context

The worst memory-clock path of run D seed 1 (run record *Sixth full-size place and route*, 122.85 MHz) ended in chip 0's next-request flag. On the synthesized chip block of commit f992535 its cone is the request FIFO's Gray-decoded write pointer, the compare with the read pointer, the FIFO's fetch (empty compare and the controller's ready register) and the flag's own update, five LUT levels, and the same fetch is the enable of the 65 flops of the next-request register (four levels). The controller's ready is a register, so the take itself was never in the cone; the depth comes from the FIFO's combinational valid. The memory unit alone missed 167 MHz on seed 2 (163.69 MHz) from the controller's read mark through the capture word count, a carry chain and the enable of the read beat register, 6.11 ns with 4.42 ns of routing (run record *Units out of context on the final RTL*).

## Changes

Commit 753ff47 changes the chip block and the controller:

- The chip block registers the request FIFO's valid before the controller sees it and offers the FIFO a read only when that registered valid and the controller's ready are both high. The controller's ready is never high in two cycles running, so a request seen one cycle earlier and not taken since is still in the FIFO. The registered valid is reset with the FIFO's read side (memory reset and stream reset), because a memory reset empties the FIFO while the controller still drains. A simulation assertion in the chip block stops on a take from an empty FIFO. The specification's section on the SDRAM controllers gives the rule.
- The read capture keeps a one-hot step for each of the eight words of a burst and a registered enable for each 32-bit word of the read beat register, set a cycle ahead from the read mark and the steps. The word count, its carry chain and the word select are gone. The beat leaves at the same cycle as before, so no count of the specification changes.

Counted on the synthesized chip block (carry chain as one level), the next-request flag drops from five LUT levels to two, the enable of the next-request register from four to one and the enables of the read beat register from three to none. The registered valid itself is three levels into one flop. The fetch inside the FIFO wrapper still drives its read pointer after four levels, because the flop form of `cqe_async_fifo` forms its valid from the synchronized Gray pointer in the same cycle.

## Figures

`make -j3 build/ooc/memory_chip/timing_seed{1,2,3}.txt` and `make -j3 build/ooc/memory/timing_seed{1,2,3}.txt` (mk/ooc.mk: `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static --threads 1`, 167 MHz memory clock and 67 MHz engine clock), on commit 753ff47. The figures before are those of commit b014412 in *Units out of context on the final RTL*; the chip block seed 1 and the memory unit seed 2 of commit f992535 were run again the same way and gave the same figures (184.98 and 163.69 MHz).

| Block | Clock | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|---|
| memory unit | clk_mem | 178.95, **163.69**, 171.61 | 172.06, 191.24, 184.57 |
| memory unit | clk_engine | 69.37, 74.23, 73.57 | 74.92, 70.83, 74.44 |
| SDRAM chip block | clk_mem | 184.98, 182.22, 199.92 | 179.18, 191.17, 201.82 |
| SDRAM chip block | clk_engine | 189.11, 187.69, 176.80 | 182.88, 186.74, 178.44 |

Every run reports no hold violation and every crossing within its bound. The chip block has 1,761 LUT4, 183 CCU2C and 2,805 flops (1,858, 187 and 2,797 before), the memory unit 8,408, 661 and 8,631 (8,621, 669 and 8,615).

Worst memory-clock paths after the change, from `report_seedN.json`:

| Block, seed | Delay (routing) | Path |
|---|---|---|
| memory unit 1 | 5.81 ns (3.40) | read-data FIFO write pointer, two carry chains of the write side's pointer difference and two LUTs, into the FIFO's write ready register |
| memory unit 2 | 5.23 ns (2.82) | the same path |
| memory unit 3 | 5.42 ns (3.92) | chip 1 controller, from 13 row-address register bits through five LUTs into a stage-0 flag of the slot |
| chip block 1 | 5.58 ns (4.50) | write word select of the controller (write_active and the word count) through three LUTs into the DQ output register |
| chip block 2 | 5.23 ns (3.73) | stage-0 flag of the slot, five LUTs |
| chip block 3 | 4.96 ns (3.46) | stage-0 flag of the slot, five LUTs |

```
== posedge clk_mem -> posedge clk_mem  5.81 ns, routing 3.40 (memory unit, seed 1, condensed)
  clk-to-q 0.46  read_fifo.write_pointer_TRELLIS_FF_Q_2                        (45,48)
  logic    1.53  two CCU2C chains of read_fill
  logic    0.42  two LUT4
  setup    0.00  read_fill_CCU2C_S1_B1_CCU2C_B1_S1_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI  (45,45)
```

The two remaining FIFO paths, the request FIFO's read pointer and the read-data FIFO's write ready, lie inside the shared FIFO wrapper and were left alone.

## Command rate

`bash tb/unit/sdram/run.sh` reports the share of bus cycles that carry data in six streams of 200 requests. Seed 1 gives the same cycle counts before (commit f992535) and after: whole-line writes 3,200 data cycles in 3,332 memory cycles (96.0%), whole-line reads 3,292 (97.2%), single writes 2,457 (65.1%), single reads 2,464 (64.9%), whole lines alternating 3,716 (86.1%), single bursts alternating 2,443 (65.5%). Seed 2 moves by at most 28 cycles either way (whole-line writes 3,308 before and 3,333 after, whole-line reads 3,318 and 3,290, whole lines alternating 3,735 and 3,728), because its random requests ahead of the streams end in a different state. The controller still issues at most one command per four-cycle slot, and a request waiting in the FIFO is loaded in the issue cycle in which the one before it moves up.

## Checks

- `make lint` passed.
- `bash tb/unit/sdram/run.sh` passed seeds 1 and 2 and both FIFO builds, and caught all 14 planted faults.
- `make sim SIM_PARALLEL=2` passed 39 of 39.
- `bash tb/unit/mem/run.sh` on commit 7c42296 (the RTL of 753ff47) passed its seven configurations, the memory configuration with four memory resets and 53 repeated writes, and caught 17 of its 18 planted faults. The new fault take_in_reset, a registered valid that ignores the memory reset, stops at the fourth reset on "request taken from an empty request FIFO". run.sh prints "no message" for it, because it looks for ERROR, Fatal or time-out and the assertion prints %Error. A copy of the controller whose ready stays high while the next-request register is empty fails the SDRAM controller testbench on the same assertion.
- The testbench missed replay_issued (the writer's replay walk treats every logged write as unissued), as it did with the testbench of commit 753ff47, where the memory configuration still had three resets: no replay walk met an issued write, and the writer repeated the same writes with and without the fault (32 with three resets, 53 with four). On commit f992535 the fault is caught after the third memory reset. The request loading moved by a cycle at times, which moves the resets, so the catch depended on where a reset fell. A fifth memory reset was tried that waits for the oldest logged write to be still in its chip's request FIFO, with no write in that controller's request registers, while the other chip has issued a later write. That state did not occur in 50,000 engine cycles, and the reset was dropped.
- `make sim-collision` was not run, because no block RAM read changed.
- Neither change was placed and routed in the whole design.
