# Block RAM read and write collisions in simulation

An ECP5 block RAM returns an undefined word when one port reads an address that the other port writes on the same edge. The memory wrapper's behavioural model and the DP16KD primitive model returned the old word there, so no simulation could show such a read. `make sim-collision` builds the top-level testbench with `CQE_MEM_COLLISION_UNDEFINED`, under which both models invert the two lowest bits of the word read (a double error under SECDED) and print the instance and address of each such read. Every scenario ends by reading ECC_SINGLE and ECC_DOUBLE and fails on any count, and a corrupted word of a memory without SECDED would fail the data checks.

The behavioural model of `cqe_mem_dual` applies the inversion whenever its write port is enabled at the same address at the read edge, also in instances with two clocks. The DP16KD model stands for the block RAMs with output register, which are the asynchronous FIFOs built on block RAM (among them the memory unit's beat FIFOs), and applies it only when both ports see an edge in the same simulation event, so for these two-clock memories it catches coinciding edges only. LUT RAM is not modelled this way, since its read is asynchronous and returns the stored word until the write edge.

## Runs

Commit 0bfa09b, the 38 CI scenarios of `make sim` (without the selftest), Verilator 5.046.

| Memory | Reads that met a write | Handling |
|---|---|---|
| slice context RAM, slices 0 to 3 | 2,401, 2,410, 2,716, 2,008 | bypass from the second hold register; flags masked by a registered address compare |
| event unit arm state | 35 (all in consumer_readback) | bypass from the older of the last two writes; flags masked the same way |
| slice deadline tables, slices 0 to 3 | 4, 4, 6, 6 | scanner read dropped, entry read on the next pass |
| every other block RAM (FIFOs, staging, opening orders, event unit tables, consumer, trace, memory unit, link) | 0 | |

With the masks in place all 38 scenarios pass. The scenarios with the most such reads were host_trace (3,863), host_engine_reset_records (796) and reset_memory_sweep (610).

A copy of the RTL with the two masks removed (context RAM and arm state), built the same way, fails three scenarios of three run on their SECDED counter check:

```
FAIL smoke (10 s) FAIL smoke: 6 double-bit detections
FAIL dr04_burst_one_queue (11 s) FAIL dr04_burst_one_queue: 508 double-bit detections
FAIL consumer_readback (27 s) FAIL consumer_readback: 363 double-bit detections
```

The first run of `make sim-collision`, before the arm-state mask was added, failed consumer_readback on 35 double-bit detections, which is how the arm-state case was found. The context RAM case had been found by reasoning and listed as a known issue.

## A host read of the consumer's queue tables

`make sim-collision` on the RTL of commit b014412, which registers the memory unit's read room loop at both ends and so shifts the read-back timing by a cycle or two, failed one scenario:

```
COLLISION tb_top.dut.core.consumer.totals_memory.memory address 330 at 241404105
COLLISION tb_top.dut.core.consumer.position_memory.memory address 330 at 241404105
FAIL consumer_corruption (12 s) FAIL consumer_corruption: 2 double-bit detections
```

The host read the QUEUE registers of queue 330 in the cycle in which the consumer wrote back that queue's position and totals. On the device the read would return an undefined word to the host and count a double error. The read now waits for a cycle without a write to the selected queue (specification, section on the consumer's memories). With that change `make sim-collision` passed 38 of 38 and `make sim` 39 of 39; the consumer testbench has a planted fault that blocks the read forever, which its 16-cycle wait check catches.

## Not covered

A collision that no CI scenario produces is not shown. Reads of two-clock memories are compared with the write port's enable and address at the read edge, or at a coinciding edge in the DP16KD model, not over the device's collision window between two clocks; the asynchronous FIFOs rest on their pointers, which let a read reach only entries written at least two synchronizer cycles before. The model's double error stands for an undefined word; a word that happens to decode as a single error or as correct data is not tried.
