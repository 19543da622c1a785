==========================
Pin plan and host port run
==========================

This record describes an early run with placeholder modules, and its pin
table is superseded by *olenek-cqe pin and bank plan*, which is generated
from the design as it stands.

The pin and bank plan was placed and routed with the real constraint file on
the real top level. cqe_top, cqe_core, cqe_regs, cqe_bridge, cqe_reg_crossing,
cqe_link_phy and the wrappers were used as they stood before the first commit.
The link top, the memory unit and the dispatch, slice and event units did not
exist yet, so placeholder modules kept outside the repository stood in for
them. The link placeholder instantiates two cqe_link_phy and three ODDRX1F
cells, and the memory placeholder drives every SDRAM pin from registers, so
every port of cqe_top reaches a real I/O cell.

The flow was ``make -f mk/flow.mk pack pnr-seeds bit`` with two jobs, on
Yosys 0.69 and nextpnr-ecp5 0.11.1, seeds 1 to 4 and the static placer. These
runs still passed a pre-place script with floorplan regions to nextpnr, which
was dropped afterwards (see Floorplan regions).

Pins and clock resources
========================

fpga/check_pins.py found no error in the constraint file against the synthesized
ports and the Trellis database of the LFE5U-85F.

======  ======  ====  =====  =====
Bank    Side    Used  Pins   VCCIO
======  ======  ====  =====  =====
0       top     26    32     3.3 V
1       top     32    40     3.3 V
2       right   22    32     2.5 V
3       right   44    48     3.3 V
4       bottom  13    14     3.3 V
6       left    35    48     3.3 V
7       left    28    32     2.5 V
8       bottom  0     13     none
total           200   259
======  ======  ====  =====  =====

nextpnr accepted every site and I/O type, LVDS inputs on C/D pairs with
DIFFRESISTOR=100 included. It placed both PLLs at the corners of their input
pins::

  Info: placed PLL 'pll_main' at bel 'X1/Y4/EHXPLL_UL'
  Info: placed PLL 'pll_bridge' at bel 'X2/Y94/EHXPLL_LL'

The routed netlist has the left edge clock synchronizer at
X0/Y46/ECLKSYNC0_BK7 and the right one at X126/Y46/ECLKSYNC0_BK2, so each
forwarded clock reaches the edge clock of its own bank from its PCLK pin.

On a copy of the constraint file with four planted faults (an LVDS output on a
C pin, a lane in bank 6, a missing I/O type and a 2.5 V LED in bank 6) the check
failed with five errors and exit status 1.

Host port registers
===================

In the first run of seed 1 the bridge pin registers were fabric flip-flops
placed near the centre of the die. The longest path from a pin was 4.42 ns of routing alone
(usb_data[1] to its register), which leaves no margin for the 7 ns output delay
assumed for the FIFO chip at 100 MHz. The registers were marked syn_useioff so
that nextpnr packs them into the I/O cells.

Packing then failed twice. First, synthesis merged each strobe register with
its fabric copy of equal value, and an I/O cell register cannot feed the
fabric. The fabric copies now hold the inverted value. Second, the input and
output registers of a data pin had different reset nets, and an I/O cell has
one. Both now take the bridge reset and neither has an enable.

===========================  ======================  ======================
Figure                       Fabric registers        I/O cell registers
===========================  ======================  ======================
IOLOGIC cells used           24                      45
worst pin to bridge clock    4.42 ns (usb_data[1])   4.00 ns (reset pin)
worst bridge clock to pin    5.17 ns (enable)        3.77 ns (enable)
===========================  ======================  ======================

The tristate enable stays in the fabric. It changes one cycle before the chip
is allowed to drive, so its path has a whole spare cycle.

Timing
======

===========  ==========  ==========  ==========  ==========
Seed         1           2           3           4
===========  ==========  ==========  ==========  ==========
clk_engine   114.4 MHz   111.3 MHz   109.2 MHz   111.1 MHz
clk_mem      144.3 MHz   144.3 MHz   110.6 MHz   140.6 MHz
clk_bridge   131.6 MHz   139.6 MHz   135.5 MHz   139.7 MHz
left SCLK    316.7 MHz   339.9 MHz   318.2 MHz   330.6 MHz
right SCLK   315.5 MHz   309.7 MHz   328.1 MHz   300.9 MHz
===========  ==========  ==========  ==========  ==========

The committed seed and two of the three others met every clock, and the target
ended with ``pnr-seeds: 2 of 3 other seeds meet timing``. clk_mem missed
125 MHz on seed 3 (and on seeds 1 and 3 of the run before the last change to
the register crossing). Its critical path runs through the parity tree of the
memory placeholder, so the figure says nothing about the real memory unit.
ecppack wrote a bitstream of 343,792 bytes from seed 1.

Whole design
============

Once the link, memory, dispatch, slice and event units existed, the whole
design was synthesized with ``make -f mk/flow.mk pack``. cqe_core was taken
from a local copy whose slice instances connect the six status ports of
cqe_slice one by one, because the checked-in cqe_core connects a single status
port that cqe_slice does not have. Synthesis took 6 min 26 s.

======================  ======  ======  =====  ========
Unit                    LUT4    FF      EBR    LUT RAM
======================  ======  ======  =====  ========
link                    6,626   4,356   4      60
memory                  6,641   4,293   10     114
slice, each of four     6,525   2,964   20     206
                        to                     to
                        6,553                  210
event unit              1,679   881     4      60
dispatch                141     258     0      0
register block          796     259     0      0
bridge                  317     276     0      0
register crossing       54      132     0      0
top level glue          110     568     0      0
total                   42,521  22,886  98     1,062
======================  ======  ======  =====  ========

check_pins found no error against the 175 ports of this netlist. Packing
failed in the memory unit::

  ERROR: Failed to pack flipflop 'memory.chip[1].pads_b.pads.dqm_q_TRELLIS_FF_Q'
  with 'syn_useioff' set into IOLOGIC.

The link SCLK nets are named link.side_clk[0] and link.side_clk[1] in this
netlist, and the constraint file now uses those names. With the earlier names
nextpnr only warned that the nets did not exist and dropped the constraints::

  Warning: net 'link.left_sclk' does not exist in design, ignoring clock constraint

timing_summary.py requires both names in the report, so a renamed net fails the
flow instead of going unconstrained. After the renaming, packing a copy of the
netlist without the memory unit's syn_useioff attributes constrained all ten
clock nets and gave no warning.

Floorplan regions
=================

The whole netlist was placed with the static placer after the memory unit's
syn_useioff attributes were removed from a copy of it, so that packing could
pass. With region constraints from the pre-place script the placer stopped at::

  Info: Strict legalising 54508 cells...

and made no progress for 13 minutes with regions for the link, memory, slices
and host port, and for 7 minutes with only the five regions of units tied to
pins, none of them overlapping. The same run without the script passed strict
legalisation in under a minute and went on to routing. The flow therefore sets
no regions, and the floorplan of the specification is not applied.

That run without regions routed the whole design on seed 1 in about 25 minutes
on one core, and nextpnr exited with status 1 on the missed clocks.

=================  ==========  ==========  ==========
Clock              Target      Achieved    Result
=================  ==========  ==========  ==========
clk_engine         50 MHz      49.63 MHz   missed
clk_mem            125 MHz     57.32 MHz   missed
clk_bridge         100 MHz     177.81 MHz  met
link.side_clk[0]   125 MHz     122.64 MHz  missed
link.side_clk[1]   125 MHz     130.21 MHz  met
=================  ==========  ==========  ==========

The clk_mem path starts at an EBR output of the memory unit's beat FIFO
(4.85 ns clock to output) and ends 17.45 ns later in the controller, with
6.73 ns of logic and 10.72 ns of routing. This netlist lacks the memory unit's
I/O registers, so the figures are not a sign-off of any unit.

Not checked: hold times, which nextpnr-ecp5 does not report, and clk_sdram and
the two edge clocks, which drive only I/O cell registers and get no Fmax.
