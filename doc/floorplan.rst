====================
olenek-cqe floorplan
====================

The memory-clock block of each SDRAM chip is kept in a region beside its
pins, each of the four queue slices in a quarter of the middle of the
device, and the read capture flip-flops of the 64 SDRAM data pads in the
logic tiles beside their pads. Every other unit is placed freely by nextpnr's
static placer. The
regions are set by the pre-place script ``fpga/floorplan.py``, which
``make pnr`` passes to nextpnr with ``--pre-place`` (``FLOORPLAN=`` runs
without it).

Regions
=======

Coordinates are nextpnr tile coordinates of the LFE5U-85F, x from 0 (left
edge) to 126 (right edge) and y from 0 (top edge) to 95 (bottom edge). Both
bounds of a range are inside the region. A cell belongs to a region when its
name starts with the prefix.

==========  ====================  ========  ========  ===========================================
Region      Cell name prefix      x         y         Content
==========  ====================  ========  ========  ===========================================
sdram_a     ``memory.chip[0].``   36–83     1–21      SDRAM A chip block (request and beat FIFO
                                                      read sides, beat prefetch, controller),
                                                      engine-side receivers of its counts, along
                                                      the top edge over banks 0 and 1
sdram_b     ``memory.chip[1].``   100–124   50–93     SDRAM B chip block and the receivers of its
                                                      counts, at the lower right over banks 3
                                                      and 4
slice_0     ``core.g_slice[0].``  2–47      23–58     queue slice 0, upper left quarter
slice_1     ``core.g_slice[1].``  48–94     23–58     queue slice 1, upper right quarter
slice_2     ``core.g_slice[2].``  2–47      59–93     queue slice 2, lower left quarter
slice_3     ``core.g_slice[3].``  48–94     59–93     queue slice 3, lower right quarter
==========  ====================  ========  ========  ===========================================

The slice regions lie clear of both SDRAM regions. The SDRAM regions are
about a third larger than their blocks need, so that a chip block cannot spread
over the whole top edge (chip 0's block spanned 73 columns in the larger
region, on seed 3 of the old floorplan in the run record *Routing congestion at
79% logic use*). Regions sized to the blocks alone (x 42–77 for SDRAM A, x
106–124 y 56–93 for SDRAM B) did not pass strict legalisation on one of four
seeds in the run record *Seventh full-size place and route*.

Block RAM regions
-----------------

Block RAM is constrained only where its unit's quarter or region holds
enough sites. The lower slices take the block RAM rows 70 and 82 of their
quarters, where 40 sites lie under each, and the two chip blocks take the
rows beside their regions. The upper quarters hold only the 20 sites of row
46, so slices 0 and 1 keep their block RAM unconstrained.

==============  ====================  ========  ========
Region          Cell name prefix      x         y
==============  ====================  ========  ========
slice_2_ram     ``core.g_slice[2].``  2–47      59–93
slice_3_ram     ``core.g_slice[3].``  48–94     59–93
sdram_a_ram     ``memory.chip[0].``   36–83     1–22
sdram_b_ram     ``memory.chip[1].``   96–125    50–93
==============  ====================  ========  ========

The reasons for these sizes, and the floorplans tried before them, are in
the run record *Routing congestion at 79% logic use*.

Read capture tiles
------------------

Each SDRAM data pad feeds one flip-flop on clk_capture, which feeds one
flip-flop on clk_mem. The script finds both through the pad's input net and
gives the capture flip-flop a fixed site in the logic tile nearest the pad and
the clk_mem flip-flop one in the next tile inward, taking the flip-flop sites
of each tile in order. Neither is given the region of its chip block, although
both belong to it by name, because 16 of the 32 data pads of SDRAM A lie up to
29 columns beyond the sdram_a region.

=========  ==========================  =====================  =====================
Chip       Pads                        Capture tiles          clk_mem tiles
=========  ==========================  =====================  =====================
SDRAM A    top edge, x 69 to 112, two  x of the pad, y 2      x of the pad, y 3
           per column
SDRAM B    right edge, y 56 to 89,     x 124, y of the pads   x 123, y of the pads
           four per row
=========  ==========================  =====================  =====================

The tiles of SDRAM B lie inside the rectangle of the sdram_b region, whose
cells may use their LUTs. The two flip-flops of a pin cannot share a tile,
because nextpnr allows one clock and one set or reset signal among the
flip-flops of a logic tile, and a region of one tile holding both did not
legalise in the I/O case. Sites are fixed rather than given as regions of one
tile, because with such regions the strict legalisation of the whole design
made no progress for 17 minutes: a tile that a flip-flop of another clock
holds first is never freed (run record *Read capture on a clock of its own*).
A capture tile of SDRAM B holds the four capture flip-flops of its row. The script fails when a
pad feeds more than one capture flip-flop, when a capture flip-flop feeds
anything but one clk_mem flip-flop, or when no pad feeds a flip-flop on
clk_capture at all. The I/O case of ``make io-timing-check`` is placed with the
same script.

What is constrained
===================

Logic, flip-flop and LUT RAM cells (TRELLIS_COMB, TRELLIS_FF and
TRELLIS_RAMW) are given the region of their unit, and block RAM the block RAM
region where one is listed above. I/O cells and their IOLOGIC keep the sites
of the constraint file, and the block RAM of slices 0 and 1 and of the other
units is placed freely by nextpnr. The SDRAM output and tristate registers are
in the IOLOGIC of their pins and so lie outside the region rules as well, and
the read capture flip-flops have their own tiles.

Cells that the packer keeps together must share one region or have none,
because a group split between a region and none, or between two regions,
never legalises in the static placer. Such a group is a LUT and the
flip-flop that it feeds, a carry chain, or LUT RAM with its LUTs. The script
joins cells through the ports that the packer ties to their driver (DI, M,
FCI and the LUT RAM write ports WAD0 to WAD3, WDI0 to WDI3, WCK and WRE),
counts the cells of each group by region, with no region counted as a
choice of its own, and gives the whole group the region of the majority. A
cell of a region's unit can therefore end up outside the region, and a cell
of another unit inside it, when it is packed with the other unit's logic.
The script prints the number of cells constrained to each region at the
start of every run. In run D of the run record *Sixth full-size place and route,
clean checkouts, read room hops* these were 6,441 cells in sdram_a, 5,178
in sdram_b and 11,715, 12,589, 11,768 and 11,749 in slice_0 to slice_3, and
legalisation passed on every seed.

What is not constrained
=======================

The link has no region. Its SCLK logic is pulled to the upper left and
right edges by the IDDRX2F cells of its pins, and only registered flags,
commands and slot halves cross between the memory-clock logic of a side (the
read ends of its lane FIFOs, the head registers, the side flags and the slot
half) and the deskew control, group check and record FIFO write side. Regions
for the link sides and its middle did not legalise in the static placer
(run record *Link memory clock, third closure out of context*), because its
global placement has no region term and the strict legaliser searches
outward from each cell's solver position.

Dispatch, the event unit, the consumer, the register block, the register
crossing, the bridge, the trace and the rest of the memory unit (writer,
read-data FIFO and the crossings outside the chip blocks) have no region
either. In routed seed 1 of run H of the run record *Eighth full-size place
and route* the link filled the top rows across the whole width, with its
held registers between its two sides; in the release run it is gathered in
the upper left quarter (section Placement of the release run).

Placement of the release run
============================

The picture in runs/img (placement-seed1.png, made by ``fpga/placement_png.py``
from the routed netlist) is of the committed seed 1 of run V of the run record
*Thirteenth full-size place and route* (commit 46e0b64), with the regions of
the table above: link red, memory unit blue, slices four greens, consumer cyan,
other core units orange, trace pink, bridge purple. The link fills the upper
left, the memory unit the top edge, the right side and part of the lower left,
and the consumer the upper right corner. The slices fill their quarters, and
the trace and the other core units lie in the middle of the device between the
slice quarters and the right side.
