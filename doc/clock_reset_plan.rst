===============================
olenek-cqe clock and reset plan
===============================

Two PLLs make the fabric clocks. PLL 1 (pll_main) takes the 25 MHz
oscillator and makes the memory, engine, SDRAM and read capture clocks. PLL 2
(pll_bridge) takes usb_clk from the FIFO device and makes the bridge clock, set
ahead of its feedback by about the delay of the clock network. Each side of the
link runs on its own forwarded clock through an
edge clock and a divider. The clock domains are treated as asynchronous to
each other, although the engine and memory clocks come from one PLL, and
every crossing between them is made through a crossing cell of the wrapper
library. The one exception is the read capture clock, whose transfer to the
memory clock is timed as a related-clock path (section Crossings). The 1 us timer divider makes a tick enable on clk_engine, not a
clock. On the ECP5 every clock gate of the wrapper library (the trace
capture and consumer beat gates of the specification, section Clock gates)
is a clock enable, and no gated clock exists.

Clocks
======

===========  =========  ==========================  ====================  ======================================
Clock        Frequency  Source                      Buffer                Logic
===========  =========  ==========================  ====================  ======================================
clk_engine   50 MHz     PLL 1 CLKOS                 global, DCCA          dispatch, slices, event unit, writer,
                                                                          consumer, registers, trace write
clk_mem      125 MHz    PLL 1 CLKOP                 global, DCCA          SDRAM controllers and read capture,
                                                                          deskew, group check, record FIFO
                                                                          write, return link
clk_sdram    125 MHz    PLL 1 CLKOS2                global, DCCA          SDRAM clock pins only (ODDRX1F)
clk_capture  125 MHz    PLL 1 CLKOS3                global, DCCA          SDRAM read data capture flip-flops
                                                                          only, 64
link left    250 MHz    link_left_clk               ECLKSYNCB, ECLK0 of   IDDRX2F of lanes 0 to 9
ECLK                                                bank 7
link left    125 MHz    CLKDIVF of the left ECLK    global, DCCA          gearbox, alignment, decode, lane FIFO
SCLK                                                                      write of lanes 0 to 9
link right   250 MHz    link_right_clk              ECLKSYNCB, ECLK0 of   IDDRX2F of lanes 10 to 19
ECLK                                                bank 2
link right   125 MHz    CLKDIVF of the right ECLK   global, DCCA          gearbox, alignment, decode, lane FIFO
SCLK                                                                      write of lanes 10 to 19
clk_bridge   100 MHz    PLL 2 CLKOS                 global, DCCA          bridge port, CONTROL, trace read
===========  =========  ==========================  ====================  ======================================

The SCLK nets are named link.side_clk[0] (left) and link.side_clk[1] (right)
in the netlist and in the timing reports. The buffers are those that
nextpnr-ecp5 0.11.1 reports when it packs the netlist of commit 2294eb1
(``make pack``). It promotes the six fabric clocks to global networks
through six of the 56 DCCA cells and each edge clock to ECLK0 of its bank.
No other net is promoted to a global network. clk_capture was added later
and is promoted the same way, because nextpnr promotes every clock with five
or more flip-flop loads.

SDRAM read data is sampled on clk_capture by a fabric flip-flop beside each
data pad and passed to the memory clock in the next logic tile, because the
I/O cell of a data pad has one clock for its input, output and tristate
registers and its output and tristate registers stay on clk_mem. The link
units take SCLK itself at their boundary.

PLL settings
------------

The VCO of each PLL runs at the reference frequency divided by CLKI_DIV and
multiplied by CLKFB_DIV and by the divider of the output in the feedback
path (CLKOP in both PLLs). An output is at the VCO frequency divided by its
DIV. An output with CPHASE equal to DIV − 1 and FPHASE 0 has no phase offset,
and every further CPHASE step delays it by one VCO period and every FPHASE
step by one eighth of a VCO period.

==========================  =====================  =====================
Setting                     PLL 1 (pll_main)       PLL 2 (pll_bridge)
==========================  =====================  =====================
reference                   clk_osc, 25 MHz        usb_clk, 100 MHz
CLKI_DIV                    1                      1
CLKFB_DIV                   5                      1
feedback                    CLKOP (clk_mem)        CLKOP (bridge_feedback)
VCO                         25 × 5 × 4 = 500 MHz   100 × 1 × 6 = 600 MHz
VCO period                  2 ns                   1.667 ns
ICP_CURRENT, LPF_RESISTOR   12, 8                  12, 8
site after packing          X1/Y4, upper left      X2/Y94, lower left
==========================  =====================  =====================

======  ======  ===========  ===  ======  ======  =========  =====================
PLL     Output  Clock        DIV  CPHASE  FPHASE  Frequency  Phase
======  ======  ===========  ===  ======  ======  =========  =====================
1       CLKOP   clk_mem      4    3       0       125 MHz    reference
1       CLKOS   clk_engine   10   9       0       50 MHz     0
1       CLKOS2  clk_sdram    4    5       3       125 MHz    4.75 ns, 213.75°
1       CLKOS3  clk_capture  4    4       3       125 MHz    2.75 ns, 123.75°
2       CLKOP   feedback     6    5       0       100 MHz    reference
2       CLKOS   clk_bridge   6    9       0       100 MHz    6.667 ns, 240°
======  ======  ===========  ===  ======  ======  =========  =====================

The phase of clk_sdram is 2 CPHASE steps and 3 FPHASE steps after clk_mem,
19 eighths of the 2 ns VCO period, which is 4.75 ns or 213.75° of the 8 ns
period. It is set by the top-level parameter SDRAM_PHASE_EIGHTHS (19), from
which CLKOS2_CPHASE is 3 + (19 div 8) = 5 and CLKOS2_FPHASE is 19 mod 8 = 3.
The phase of clk_capture is set the same way by CAPTURE_PHASE_EIGHTHS (11):
CLKOS3_CPHASE is 3 + (11 div 8) = 4 and CLKOS3_FPHASE is 11 mod 8 = 3, which
is 2.75 ns or 123.75°. Both values are chosen in the specification, section
Timing budgets, SDRAM. The RST, STDBY and dynamic phase inputs of both PLLs
are tied inactive, so the design never resets a PLL.

Both PLLs take their feedback from their CLKOP net ahead of its global
buffer, and nextpnr routes that net to CLKFB through the fabric, 0.64 to
0.79 ns in the I/O case of the run record *I/O timing from nextpnr and the I/O
case*. The feedback therefore does not pass the global clock network. In
PLL 2, CLKOP (bridge_feedback) drives CLKFB only, and clk_bridge is CLKOS,
BRIDGE_PHASE_STEPS VCO periods after CLKOP. The top-level parameter
BRIDGE_PHASE_STEPS (4) gives CLKOS_CPHASE = 5 + 4 = 9, so every clk_bridge
edge comes 3.333 ns ahead of the next CLKOP edge and makes up for most of
the clock network to the bridge pin registers. The value is chosen in the
specification, section Timing budgets, USB FIFO bridge.

The clock ports sit on pins with the function that their buffer needs, a PLL
input for clk_osc and usb_clk and a PCLK input of its own bank for each
forwarded clock. The pins are listed in *olenek-cqe pin and bank plan*, and
its check refuses a clock port on any other pin.

Crossings
=========

The routed delay of each crossing path, from the source register to the
first destination register, must not exceed the shorter of the two clock
periods. A Gray-coded count then changes at most one bit within a
destination sampling window. ``fpga/timing_summary.py`` bounds every worst
path between two clocks of a routed design by this limit and fails the run
on any path above it. The bound applies to the clock pair, not to a single
instance.

=================================  =====
Clock pair                         Bound
=================================  =====
link SCLK and clk_mem              8 ns
clk_mem and clk_engine             8 ns
clk_mem and clk_bridge             8 ns
clk_engine and clk_bridge          10 ns
=================================  =====

Crossings from the reset button and the PLL lock outputs have no launching
clock and are not timed. Their synchronizers are listed with the others.

The SDRAM read data transfer from clk_capture to clk_mem is not a crossing of
this table. It carries one word per pin and cycle without a synchronizer, and
relies on the fixed phase θ between two outputs of PLL 1. Each of its 64
paths, from a capture flip-flop to the clk_mem flip-flop in the next tile, is
bounded from above by 8 ns − θ less the skew between the two global networks
and the setup of the flip-flop, and from below by that skew and the hold of
the flip-flop less θ and the clock to Q. With the assumed skew of 1.0 ns
these are 4.25 ns and −1.481 ns at θ = 2.75 ns (the specification, section
Timing budgets, SDRAM). ``fpga/timing_summary.py`` checks the longest path of
the pair against the upper bound and the shortest against the lower one on
every seed (``make pnr`` passes it θ from CAPTURE_PHASE_EIGHTHS), and fails
a routed design that has any other path to or from clk_capture.

.. list-table::
   :header-rows: 1
   :widths: 26 30 28 8

   * - Crossing
     - Cell
     - Instances
     - Count
   * - link SCLK to memory, lane symbols
     - cqe_async_fifo, 16 words of 11 bits (symbol and marker flag) in
       flops, Gray pointers
     - link.receiver.g_side[s].lanes.g_lane[l].fifo
     - 20
   * - link SCLK to memory, word lock for the deskew
     - cqe_sync, 10 bits, one per side
     - link.receiver.g_side[s].lanes.lock_sync
     - 2
   * - link SCLK to memory, word lock for LANE_LOCK
     - cqe_sync, 20 bits, reset only by the full reset, like the held link
       counters
     - link.receiver.lock_status_sync
     - 1
   * - link SCLK to memory, clock activity
     - cqe_sync of an SCLK counter bit
     - link.g_side[s].phy.activity_sync
     - 2
   * - memory to link SCLK, reset
     - cqe_reset_sync
     - link.g_side[s].phy.sclk_reset
     - 2
   * - memory to engine, records
     - cqe_mem_dual, 512 × 128 bits in EBR with SECDED, coded in a write
       stage ahead of the memory
     - link.receiver.record_fifo.record_memory
     - 1
   * - memory to engine, commit pointer
     - cqe_count_send and cqe_count_receive, Gray count of 10 bits
       (ordering rule 6 of the specification)
     - link.receiver.record_fifo.commit_send, commit_receive
     - 1
   * - engine to memory, read pointer for the credit limit
     - cqe_count_send and cqe_count_receive, Gray count of 10 bits (rule 6),
       converted over a register
     - link.receiver.record_fifo.read_send, read_receive
     - 1
   * - engine to memory, requests
     - cqe_async_fifo, 16 entries in flops
     - memory.chip[c].memory_chip.request_fifo
     - 2
   * - engine to memory, write beats
     - cqe_async_fifo, 512 × 144 bits in EBR with its output register
       (SECDED coded before the FIFO and checked after it)
     - memory.chip[c].memory_chip.beat_fifo
     - 2
   * - memory to engine, read data
     - cqe_async_fifo, 16 entries in flops, beats registered on the engine
       clock after the FIFO
     - memory.read_fifo
     - 1
   * - memory to engine, controllers initialized
     - cqe_sync, 2 bits
     - memory.init_sync
     - 1
   * - memory to engine, issued counts
     - cqe_count_send and cqe_count_receive, Gray count of 16 bits, per
       slice and chip (rule 6)
     - memory.chip[c].memory_chip.slice[s].send,
       memory.chip[c].slice[s].receive
     - 8
   * - memory to engine, writes issued for the replay log
     - cqe_count_send and cqe_count_receive, Gray count of 8 bits, per chip
       (rule 6)
     - memory.chip[c].memory_chip.written_send,
       memory.chip[c].written_receive
     - 2
   * - memory to engine, link and memory status
     - cqe_bus_sync (handshake snapshot)
     - link_status_sync, memory_status_sync
     - 2
   * - engine to memory, ECC counters of engine-side memories
     - cqe_bus_sync
     - memory.engine_count_sync, link.receiver.ecc_sync
     - 2
   * - bridge and engine, register bus
     - cqe_reg_crossing: request and acknowledge levels (four-phase) with
       held data, which the engine side copies into its own flops when it
       takes the synchronized request, engine-up and access-open levels
     - reg_crossing (to_engine_sync, to_bridge_sync)
     - 1
   * - bridge to engine and memory, CONTROL bits
     - cqe_sync
     - engine_soft_sync (bit 0), memory_soft_sync (bits 1 to 3)
     - 2
   * - bridge to engine, command activity lamp
     - cqe_sync of a toggle
     - bridge_activity_sync
     - 1
   * - PLL lock to engine, for STATUS
     - cqe_sync
     - pll_lock_sync
     - 1
   * - reset button and PLL lock to bridge, engine and memory, full reset to
       the engine side of the record FIFO
     - cqe_reset_sync
     - bridge_reset_sync, engine_reset_sync, memory_reset_sync,
       link.receiver.record_fifo.engine_hold_reset
     - 4
   * - engine reset to the memory side of the memory unit (request stream,
       issued counts, request and read-data FIFOs)
     - cqe_reset_sync, fed from an engine clock flop of the memory unit
     - memory.count_reset, memory.stream_reset
     - 2
   * - memory reset to the writer
     - cqe_reset_sync, fed from a memory clock flop that holds the memory
       domain and controller reset, then cqe_sync
     - memory.memory_stretch, memory.memory_up_sync
     - 1
   * - engine to bridge, trace entries
     - cqe_mem_dual, four banks of 2,048 × 72 bits in EBR (SECDED coded
       before the memory and checked after it)
     - trace.g_bank[b].memory
     - 4
   * - engine to bridge, trace write pointer
     - cqe_count_send and cqe_count_receive, Gray count of 14 bits (rule 6)
     - trace.pointer_send, trace.pointer_receive
     - 1
   * - engine to bridge, trace engine-up level
     - cqe_sync
     - trace.engine_up_sync
     - 1
   * - bridge to engine, trace correction counters
     - cqe_bus_sync
     - trace.ecc_sync
     - 1
   * - bridge to trace, CONTROL bit 4 with the bridge reset
     - cqe_reset_sync
     - trace_reset_sync
     - 1

In the instance names s is a side or a slice, l a lane, c a chip and b a
bank. Every asynchronous FIFO also contains a reset synchronizer for each of
its sides (write_reset, read_reset), which combine the resets of both
sides. Every cqe_bus_sync does the same with three reset stages on each side
(source_stage, dest_stage), fed from one flop per side that holds that
side's own reset (source_reset, dest_reset).

The Gray count sender ``cqe_count_send`` steps its sent count by one in
every cycle in which it differs from the target, and the Gray word is
registered from the sent count. The next value is kept in a register that
holds the sent count plus one, so the compare of the sent and target counts
drives only clock enables.

The receiver ``cqe_count_receive`` converts the synchronized Gray word to
binary in the same cycle by default. With ``SPLIT`` = 1 it registers the
Gray word together with the parity of each group of four bits from the top,
and forms each count bit from them in one LUT level, one cycle later. The
read count of the record FIFO uses this form in place of the register that
followed the conversion, so the credit limit keeps its timing.

In the memory unit every crossing starts at a flop. The engine reset enters
the memory side from one flop of the memory unit (engine_reset), which the
placer keeps next to the synchronizers it feeds, and inside the memory side it
is combined with other resets only after synchronization. The memory-domain
reset leaves for the engine clock from one flop (memory_reset) that already
holds the reset of the controllers. Both flops are active high, for the
reason given in section Reset nets on the FPGA. One LUT remains between a
launching flop and the first destination flop inside each asynchronous FIFO
cell, which combines the resets of its two sides before the reset
synchronizer of each side, and the flop FIFOs read their storage through the
read-pointer multiplexer. In cqe_bus_sync that LUT combines the two reset
flops of the cell, so its reset crossings start and end inside the cell.

Routed crossing delays
----------------------

In the run record *Second full-size place and route, four seeds* the longest
path from clk_engine to clk_mem, 8.95 ns against the bound of 8 ns, ran from
the top-level engine reset flop across the device and through an inverter
LUT into the issued-count reset synchronizer of the memory unit. With the
memory unit placed alone (run record *Memory writer, third closure out of
context*) that synchronizer is fed straight from engine_reset, and the
longest paths between the two clocks are 2.26 and 1.98 ns, both through the
reset LUT of the read-data FIFO. In the whole design (run record *Fourth
full-size place and route, four seeds*, seed 4) the longest path from
clk_engine to clk_mem is 2.19 ns. The longest path from clk_bridge to
clk_engine there was 15.10 ns against its bound of 10 ns, from the held
address of the register crossing through the address decode of the register
block. The engine side of the register crossing now copies the held request
into its own flops when it takes the synchronized request, and the register
block decodes from those, so the only register-bus paths from clk_bridge to
clk_engine are these copies: 1.44 to 1.82 ns in the fifth run. In the run
record *Fifth full-size place and route, slice regions, four seeds* every
crossing is within its bound on every routed seed, the longest being 7.28 ns
from clk_mem to clk_engine.

Resets
======

Every domain has one active-low reset, asserted asynchronously and released
synchronously on its own clock. The memory soft reset is the one exception,
described below. The full reset comes from the reset button, from the loss
of lock of PLL 1 (engine, memory and both link domains) and of PLL 2
(bridge). The soft reset bits in CONTROL are levels on the bridge clock. They
hold a domain in reset until they are written back to 0. A domain in reset
drives not ready on every port it owns, and no port accepts a transfer while
the logic behind it is in reset. A FIFO between two domains is emptied when
either side is reset, and each side stays not ready until both have left
reset. A cqe_bus_sync is reset on both sides by a reset of either side, so
its destination word is 0 from the assertion of either reset until the
handshake delivers a word sampled after both have ended. STATUS bits 4:3 therefore
read 0 through a memory reset, and the trace's correction counts add 0 to the
ECC sums through a trace reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 22 18

   * - Domain
     - Reset
     - Synchronizer and sources
     - Ports
     - Clock
   * - engine
     - rst_engine_n
     - engine_reset_sync (reset button and PLL 1 lock), then a flop that adds
       CONTROL[0] from engine_soft_sync
     - led (lamps 2 to 7)
     - clk_engine
   * - memory
     - rst_mem_n, with rst_hold_n for the held link state
     - memory_reset_sync (reset button and PLL 1 lock) gives rst_hold_n, a
       flop that adds CONTROL[1] from memory_soft_sync gives rst_mem_n
     - sdram_a_*, sdram_b_*, return_clk, return_data
     - clk_mem
   * - link left, link right
     - sclk_rst_n of link.g_side[s].phy
     - link.g_side[s].phy.sclk_reset, released when the PHY start-up
       sequence on clk_mem has finished. The sequence restarts on the link
       reset (from rst_mem_n), on CONTROL[2] or CONTROL[3] from
       memory_soft_sync, and on the loss of the forwarded clock.
     - link_left_clk, link_left_data (left), link_right_clk,
       link_right_data (right)
     - link SCLK of the side
   * - bridge
     - rst_bridge_n
     - bridge_reset_sync (reset button and PLL 2 lock)
     - usb_data, usb_be, usb_rd_n, usb_wr_n, usb_oe_n, usb_txe_n,
       usb_rxf_n
     - clk_bridge
   * - trace, bridge side
     - rst_trace_n
     - trace_reset_sync (rst_bridge_n and CONTROL[4])
     - none, trace reads through the bridge
     - clk_bridge

What the ports show while each domain is in reset is given in
*olenek-cqe interface*, section Ports during reset. usb_reset_n and
usb_wakeup_n are constant, and clk_osc, usb_clk and reset_button_n belong
to no domain.

The memory soft reset is applied on a clk_mem edge, never asynchronously.
The link derives from it its own reset and a hold. On entry the hold is
raised first, which freezes the link sequence, commit and credit counters and
the record FIFO write side, and the link logic is reset one cycle later. On
release the link logic leaves reset first and the hold follows three cycles
later. The held logic is reset only by the full reset, which alone asserts
asynchronously.

Each link side takes the link reset into a flop of its own (side_reset), which
resets the side's lane FIFO read ends, head registers, flags and lock
synchronizer. The side enters reset together with the rest of the link logic
and leaves it one memory cycle later, which is two cycles before the hold is
released. The lane FIFO read ends then pass their own three-stage
synchronizers and leave reset four cycles after the link logic, one cycle
after the hold. Until then they read as empty, so the deskew cannot lock and
no slot reaches the group check. The order above therefore holds for every
part of the link.

The replay discard count takes its enable from a flop that samples the
discard together with the hold, and counts one memory cycle after the discard.
A discard in the last cycle before the hold is raised is therefore counted in
the first cycle of the hold, and the link reset of the cycle after clears a
flop that already holds 0. The count after a memory reset is the same as if
the counter took each discard at once.

The link's hold (hold_n) is a flop decoded a cycle ahead from the stage before
mem_run, so the synchronized memory reset reaches it through three flops and
hold_n equals mem_run && run_delay[3] in every cycle (checked by an assertion
in simulation).

The link logic's reset (rst_link_n) is the inverse of an active-high flop,
link_reset, which takes !mem_run and so equals !run_delay[0] in every cycle
(checked by an assertion in simulation, which failed on the smoke scenario
when the flop took !run_delay[1]).

The soft reset of a link side leaves its synchronizer in the middle of the
device and passes two flops in the side's PHY, which the placer can spread
along the route to the device edge, so the PHY restarts its capture two
memory cycles after the synchronizer output. The
PHY's start-up sequence drives the edge clock stop and the reset of the
clock divider and input cells through one flop each, so both reach the cells
beside the pins one memory cycle after the sequence sets them, in the
sequence's order.

Reset nets on the FPGA
----------------------

Yosys maps only active-high resets onto the ECP5 flop, so an active-low reset
reaches its flops through a LUT4 inverter, one for each kept module the net
enters, and every load waits behind it: the net runs from its source to the
inverter and from there to the loads, two long hops. In run H of the run
record *Eighth full-size place and route* the reset of the link's held
registers ran this way and was the latest memory-clock endpoint on three
seeds (9.05 ns before setup). Two measures remove the inverters:

- Every flop that makes a reset holds it active high, and the active-low
  name is its inverse: the stages of cqe_reset_sync, the reset flops and
  stages of cqe_bus_sync, rst_engine and rst_mem at the top level,
  link_reset in the link receiver, and engine_reset, memory_reset and
  controller_reset in the memory unit. Inside one module the
  two inversions cancel in synthesis. controller_reset equals
  !drain[DRAIN_CYCLES-1] in every cycle, checked by an assertion in
  simulation that failed on the smoke scenario when the flop took
  !drain[DRAIN_CYCLES-3].
- After synthesis, fpga/reset_polarity.py rewires every flop whose reset is
  driven by a LUT4 that is a pure inverter (checked over its whole truth
  table) to the inverter's input, flips the flop's own LSR multiplexer
  (LSRMUX = INV, a slice setting) for each inverter passed, and removes the
  inverters left without loads. The loads that shared one inverter, split by
  the first two levels of their instance names, get a copy of the source flop
  each, so that no reset net spans the device from one flop. Without the
  copies the engine reset was one net of 7,494 loads, and the router slowed
  by an order of magnitude on it (run record *Reset nets without inverter
  LUTs, and flops merged across the two copies of a block*).

A copy is an exact duplicate of its source, the last stage of a reset
synchronizer: the same D input (the middle stage), clock, clock enable,
reset, parameters and initial value, with only its Q net new. Its loads
therefore leave reset in the same cycle as the loads left on the source. The
script compares every copy with its source after the rewrite and stops with
an error on any difference. A copy that sampled the last stage instead would
release its group one cycle after the others. If a group ever needs more
settling, it must get a further stage of cqe_reset_sync in the RTL, where
simulation and the timing checks see it, and not a change in the rewrite.

In the synthesized netlist of commit a31fb90 (the RTL of release 1.0),
10,400 of 41,023 flops are rewired (11 through one inverter, 10,389 through
two), 32 inverters are removed, 26 source copies are added, every reset net
with 20 or more loads starts at a flop and the largest has 1,620 loads
(build/flow/reset_polarity.txt gives the figures of each run).

Proof of the rewrite
--------------------

``make reset-equiv`` proves the netlist after the rewrite
(build/flow/cqe_top.json) equal to the netlist before it
(build/flow/cqe_top_synth.json) for the whole design with the equivalence
passes of Yosys. It is part of ``make full`` and runs outside CI.

The two JSON netlists are read as they are, and ``equiv_make -inames`` pairs
their nets and cells by name. Two cells of one name, type and parameters are
merged into one, and each of their inputs, the clock included, becomes a
point to prove. Every TRELLIS_FF, LUT4 and CCU2C cell, merged or not, is
then replaced by its model in cells_sim.v of Yosys, so that LSRMUX, CEMUX,
CLKMUX, REGSET and SRMODE act as they do in the netlist simulation. Block
RAM, LUT RAM, PLL, clock, I/O and tristate cells stay black boxes, matched by
name with their inputs compared. ``async2sync`` makes every asynchronous
reset act within the cycle in which it is asserted. ``equiv_simple -seq 2``
proves each point from the points around it over two cycles, and
``equiv_status -assert`` fails the target on any point left unproven, as do
a tool error and the time-out of one hour. Temporal induction
(``equiv_induct``) is not used, because once a point is left its problem
spans the whole design. A flop that only induction could prove, such as a
copy of a flop with a clock enable or a flop with a clock enable behind one
inverter, therefore fails the target. The current netlist has none.

The copies have no partner by name, and a flop whose LSRMUX is flipped is
not merged. fpga/reset_equiv.py pairs each copy with its source before the
rewrite, by Q and by the clock after CLKMUX, and each flipped flop with
itself by the clock, because the SAT model of a flop ignores its clock.

The target then runs the same proof on two wrong forms of the rewrite, and
each must end with unproven points rather than a crash or a time-out: the
rewrite with ``--no-flip``, which leaves LSRMUX as it was, and the rewritten
netlist with the D input of its first copy moved to its source's Q, so that
the copy releases its loads one cycle late. ``make reset-polarity-check``
runs the proof and both wrong forms on the check case in CI, next to its
simulation of 2,000 cycles, and also requires the copy check of the rewrite
to refuse the moved copy.

The results below are those of ``make -j2 reset-equiv`` at commit 17975d7
on the netlist synthesized from the RTL of release 1.0 (run record *Proof
of the reset inverter rewrite*).

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Netlist
     - Result
     - Wall time
     - Peak memory
   * - rewritten
     - equal, 308,681 points, 26 copies and 11 flipped flops paired
     - 248 s
     - 3.5 GB
   * - ``--no-flip``
     - 11 points unproven (the flops behind one inverter)
     - 222 s
     - 3.5 GB
   * - first copy one stage on (of link.receiver.link_reset)
     - 1 point unproven (the copy's Q)
     - 224 s
     - 3.5 GB
   * - check case, rewritten
     - equal, 172 points
     - 0.3 s
     - 42 MB
   * - check case, ``--no-flip``
     - 11 points unproven
     - 0.3 s
     - 39 MB
   * - check case, copy one stage on
     - refused by the copy check, 1 point unproven
     - 0.3 s
     - 43 MB

The proof shows that the two netlists give the same value at every matched
point in every cycle once their matched flops agree, which they do after
configuration because both give each flop the same REGSET value. It treats
all clocks as one step and compares the clock of each flop by its net, so
the timing of reset release is left to nextpnr. The out-of-context netlists
of ``make ooc`` go through the same rewrite and are not proved.

In the memory unit the SDRAM controllers stop taking requests at once but
enter reset 20 memory cycles after the memory domain. In that time a line
write whose first burst has issued issues its second burst as well, and the
last burst on the pins ends with all its data, so no line is left half
written. This holds as well when the engine domain enters reset with the
memory domain (CONTROL = 3) or is already in reset, because only the full
reset (rst_hold_n) clears the drain asynchronously. A full reset therefore
can cut a burst or a line. The controllers leave reset 20 cycles after the
memory domain and
then run the whole power-up sequence again, the 200 us wait included. The
issued counts and their Gray senders are reset only with the engine domain.
The writer keeps every line and event write that it merges in a replay log
of 64 entries until its chip reports one more write issued, which the chip
counts in a separate 8-bit count of all writes. When the memory domain is
back, the writer pushes again every logged write that its chip had not
issued, merged writes never pushed included, in log order and with the
original predecessor index and snapshot (the specification, section Memory
writer). Consumer reads are not logged. A read in flight at a memory reset is
lost, and the consumer asks for it again after the restart pulse (the
specification, section Consumer read port). The run record *Memory-domain
reset with replay of unissued writes* gives the first results.

Refresh covers all rows in 62.9 ms, 1.09 ms inside the 64 ms of the part. A
memory reset stops refresh for its own length plus the 200 us power-up wait,
so the SDRAM contents survive a memory reset that is released within
0.85 ms.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 42 30

   * - Domain
     - Sources
     - A reset of this domain alone
     - Kept
   * - engine
     - full reset, CONTROL[0]
     - Dispatch, slices, event unit, writer, consumer and registers restart.
       Each slice clears its 256 contexts to disabled in 256 cycles, and the
       event unit clears its arm bits and pending events in 1,024 cycles and
       disables every EQ, before they accept requests. The settings, pointer,
       entry count and flags of the trace return to their reset values, and
       capture stops until run is written again. Staged runs, the
       records held in dispatch (up to two), pending events, arms waiting in
       the event unit and lines whose first burst has not issued are lost.
       The per-chip FIFOs are emptied, and the issued counts restart with the
       sent counts. Records read after the reset go to disabled queues and
       are dropped and counted.
     - Record FIFO contents and read pointer, so the credit limit never steps
       back. CQ to EQ map. SDRAM and its contents, bank state and refresh.
       Link state.
   * - memory
     - full reset, CONTROL[1] (on a clock edge)
     - A write burst on the pins is completed, and so is a line write whose
       first burst has issued, then the SDRAM controllers run
       the whole power-up sequence again. The lanes realign, the uncommitted
       group is discarded and the stimulus board replays. The per-chip FIFOs
       are emptied. The writer pushes again every line and event write that
       its chip had not issued, in the original order. Consumer reads in
       flight are lost, and the consumer repeats them after the restart
       pulse.
     - Link sequence, commit and credit counters, committed records, issued
       counts. SDRAM contents, if the reset is released within 0.85 ms.
       Engine state.
   * - link left, link right
     - full reset, CONTROL[2], CONTROL[3], loss of the forwarded clock
     - The SCLK logic of that side and its PHY start-up sequence restart, its
       lane FIFOs are emptied and the link retrains.
     - Everything in the memory and engine domains. No record is lost or
       repeated.
   * - bridge
     - full reset, PLL 2 lock
     - A partly received command and its response are discarded. CONTROL
       returns to 0, which releases every soft reset. The USB strobes are
       held inactive.
     - Every other domain. An access already taken by the engine side
       completes there, and its response is discarded. The next access
       waits for it.
   * - trace, bridge side
     - bridge reset, CONTROL[4]
     - The reader drops a read in progress, its correction counters restart
       at 0, and trace reads answer with no entries until it is back.
     - Stored entries, pointer, settings and capture on the engine side.

Register accesses while the engine domain is in reset, and for at least
three engine cycles after it, are answered by the bridge side of the register
crossing as given in *olenek-cqe interface*.

After a bridge reset the bridge side of the register crossing stays down for
eight bridge cycles and then holds every new access until the engine side
reports no access open. The engine side opens an access when it takes the
request and closes it when it drops the acknowledge. The eight cycles cover a
request that the reset dropped but the engine still takes, up to three
engine cycles later, so the acknowledge of an access from before the reset is
never taken as the answer to a new one.

The command activity lamp (LED 7) restarts its stretch on every change of
the synchronized toggle. After an engine reset the first change is taken
three engine cycles after the release, once the synchronizer and the flop
that holds its last value have refilled, because the bridge keeps its toggle
through that reset.
