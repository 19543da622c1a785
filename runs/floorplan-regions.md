# Floorplan regions with the static placer

Earlier runs with region constraints from a pre-place script stopped in the static placer's
strict legalisation (`Strict legalising 54508 cells...`, no progress for 13 minutes), so the
flow set no regions. The cause was found on the netlist of the second full-size run
(build/flow/cqe_top.json of commit 5b366a4), placed on seed 1 with `--no-route`.

| Try | Cells constrained | Strict legalisation |
|---|---|---|
| 1 | every logic, flip-flop and LUT RAM cell whose name starts with `memory.chip[0].` or `memory.chip[1].` (I/O, IOLOGIC and EBR cells left free) | no progress after 8 minutes, stopped |
| 2 | the same cells, but each group that the packer keeps together (a LUT and the flip-flop on its output, a carry chain, LUT RAM with its LUTs) takes the region of the majority of its cells, or none | passed within a minute, placement finished |

A flip-flop of one block whose D input comes straight from a LUT of another block is packed
with that LUT. With a region on only one of the two, the group has no legal site, and the
legaliser loops. fpga/floorplan.py therefore joins cells through the ports that the packer ties
(DI, M, FCI and the LUT RAM write ports) and constrains whole groups. The earlier stall with
regions on I/O-bound blocks had the same form, since IOLOGIC cells have only the sites at their
pins; the script leaves them, and block RAM, unconstrained.

Placement estimates of try 2 against the run without regions, same netlist and seed (nextpnr's
pre-routing figures, which are lower than routed ones):

| Clock | No regions | SDRAM regions |
|---|---|---|
| clk_mem | 59.61 MHz | 66.73 MHz |
| clk_engine | 49.21 MHz | 43.87 MHz |
| link.side_clk[0] | 116.00 MHz | 84.13 MHz |

These two regions alone move the engine and left link logic aside, so the regions of the
whole-design run are set with the link's memory-clock logic and the new units, and judged on
routed figures.

## Slice regions

A region for each of the four slices (one quarter of the middle of the device, x 2 to 47 and 48
to 94, y 23 to 58 and 59 to 93, clear of the two SDRAM regions) was tried on seed 1 of the
fourth run's netlist and then added to fpga/floorplan.py. Legalisation passed on every seed of
the fifth run with 11,696 to 12,701 cells in each slice region, and every seed of its final RTL
routed (run record *Fifth full-size place and route, slice regions, four seeds*).
