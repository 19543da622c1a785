# Units out of context on the final RTL

The engine-clock units had last been timed alone before the collision compares of the slice and the event unit and the register block's registered access, with commands typed by hand. `make ooc` now does it from committed files: each of eleven units is synthesized alone (`read_slang -D CQE_FPGA`, `synth_ecp5 -nowidelut`, as in the whole-design flow) and placed and routed out of context on seeds 1, 2 and 3 (`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1`), with every clock a third above its design figure: 67 MHz for the engine clock, 167 MHz for the memory clock and the link side clocks, 133 MHz for the bridge clock. The clocks are given by a pre-pack script, and each run is checked by `fpga/timing_summary.py`, the same summary as the whole design. Out of context the SDRAM pad cells and the return link's DDR cells cannot be packed, so they are mapped to logic (`fpga/ooc/pad_cells.v`) and the I/O register attribute is dropped; the link's memory-clock part has its own top level (`fpga/ooc/cqe_link_mem_ooc.sv`), the receiver and the return link without the capture PHYs and lane receivers.

The tools were Yosys 0.69 and nextpnr-0.11.1. Frequencies are in MHz, as the timing summary reports them.

## First run, RTL of commit 489341a

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| slice | clk | **66.37** | 67.70 | 67.80 |
| event unit | clk | 75.83 | 77.10 | 79.09 |
| consumer | clk | 74.16 | 72.04 | 68.73 |
| writer | clk | 75.07 | 73.39 | 71.14 |
| trace | clk_engine | 74.84 | 76.93 | 73.44 |
| link memory-clock part | clk_mem | **151.75** | **142.23** | **145.18** |

The slice missed 67 MHz on seed 1. Its worst path ran from a bank of the flush FIFO (block RAM without output register, 5.05 ns clock to output) through the SECDED decoder of the memory wrapper into the FIFO's output register, with ten LUT levels after the block RAM:

```
== posedge clk -> posedge clk  15.07 ns, routing 7.73, logic steps 11
  clk-to-q 5.05  flush_fifo.g_bank[0].bank_memory.memory.storage.0.0.DOB4
  ...        ten LUTs named after the decoder's data inputs
  setup    0.00  flush_fifo.read_data_TRELLIS_FF_Q_61.DI
```

A decoder over 64 data bits needs about four levels for the parity tree and one or two for the compare of the syndrome with a bit's position, but the mapper folded each bit's 8-bit compare into the parity and syndrome trees. The decoder now splits {parity error, syndrome} into 4-bit pieces, decodes each piece once into kept flags (one per value that some bit's position takes), and corrects each bit from its flags in one lookup. `make secded-equiv` proves the new decoder equal to the old one for every width from 1 to 64 bits and sees a copy that never corrects bit 40 fail. The slice grew by 71 LUT4 (7,555 to 7,626).

## Final run, commit b014412

The RTL of commit b014412 (the decoder above, and the read room hops and registered status sums of the memory unit, run record *Sixth full-size place and route*), run by `make -k -j2 ooc` on a clean clone:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|---|---|
| slice | clk | 67 | 67.90 | 68.11 | 68.44 | 7,626 | 264 | 4,187 | 32 |
| event unit | clk | 67 | 76.70 | 78.85 | 75.16 | 2,898 | 82 | 1,185 | 4 |
| dispatch | clk | 67 | 291.80 | 295.16 | 258.20 | 141 | 0 | 258 | 0 |
| register block | clk | 67 | 131.04 | 138.31 | 133.42 | 887 | 92 | 633 | 0 |
| consumer | clk | 67 | 67.53 | 70.31 | 73.27 | 4,212 | 309 | 2,269 | 8 |
| writer | clk | 67 | 77.91 | 75.91 | 71.24 | 4,564 | 243 | 1,772 | 7 |
| trace | clk_engine | 67 | 74.84 | 76.93 | 73.44 | 1,643 | 136 | 1,712 | 32 |
| trace | clk_bridge | 133 | 166.83 | 166.83 | 163.48 | | | | |
| memory unit | clk_engine | 67 | 69.37 | 74.23 | 73.57 | 8,621 | 669 | 8,615 | 15 |
| memory unit | clk_mem | 167 | 178.95 | **163.69** | 171.61 | | | | |
| SDRAM chip block | clk_mem | 167 | 184.98 | 182.22 | 199.92 | 1,858 | 187 | 2,797 | 4 |
| SDRAM chip block | clk_engine | 67 | 189.11 | 187.69 | 176.80 | | | | |
| bridge | clk_bridge | 133 | 193.35 | 186.25 | 189.68 | 435 | 12 | 364 | 0 |
| link memory-clock part | clk_mem | 167 | **139.55** | **161.08** | **155.23** | 3,740 | 608 | 4,624 | 4 |
| link memory-clock part | side clocks | 167 | 183.82, 195.20 | 182.48, 174.61 | 177.21, 172.53 | | | | |
| link memory-clock part | clk_engine | 67 | 82.20 | 78.82 | 79.92 | | | | |

`make ooc` ended with "4 of 33 runs miss a clock or fail": the three runs of the link's memory-clock part and seed 2 of the memory unit. No run reported a hold violation, and every crossing inside a unit was within its bound.

Every engine-clock unit reaches 67 MHz on every seed, the slice and the consumer by less than 1%. The slice's worst paths still start at a flush FIFO bank and end in the FIFO's output register or double-error flag, 14.61 to 14.73 ns against 15.07 ns before, and still have ten or eleven LUT levels: the mapper builds the overall parity as a chain of seven or eight levels that shares XOR terms with the syndrome trees, where a balanced tree over 72 bits takes four, and the flags and the correction add three. Forcing balanced trees with kept pieces would cut the sharing in every decoder of the design; it was not tried. The consumer's worst path, 14.81 ns on seed 1, runs from the totals block RAM through the decoder's parity tree, seven LUT levels as mapped, into its double-error flag.

The memory unit misses 167 MHz on seed 2 at 163.69 MHz inside chip 0, from the controller's read mark through the capture word count, a carry chain and the clock enable of the read beat register, with 4.42 of 6.11 ns in routing. The chip block alone meets it on every seed; in the whole design each chip block has a floorplan region beside its pins, which this run does not have.

The link's memory-clock part misses 167 MHz as before (143.47 to 155.81 MHz in its third closure). Its worst paths are placement-bound: on seed 1 the group's sequence compare, six LUT levels with 5.46 of 7.17 ns in routing; on the earlier RTL the group's assemble enable of the 192 second-character flops, three LUT levels with 5.5 to 6.0 ns of routing between a flop and the enable logic 16 to 26 columns apart.

Not run: seeds beyond 3; the units inside the whole design are timed in the full-size runs.

## Consumer with the queue read wait

After the host read of the consumer's queue tables was made to wait while that queue is written (commit 8061192, run record *Block RAM read and write collisions in simulation*), the consumer alone was run again the same way: 72.18, 73.39 and 69.12 MHz on seeds 1 to 3 against 67 MHz.
