======================
olenek-cqe interface
======================

This manual gives what is seen at the ports and registers of the top level,
``cqe_top``. The formats that cross the ports (records, groups, return-link
messages, host memory lines and event entries) are defined in *olenek-cqe
completion queue engine*, the specification, and the clocks and resets in
*olenek-cqe clock and reset plan*. The site, bank and I/O attributes of every
pin are given in *olenek-cqe pin and bank plan*.

Ports
=====

All LVDS ports are the positive legs of their pairs. The negative legs are
placed with them by the place-and-route tool.

===================  =====  ===  ============  ============  ==================================================
Name                 Width  Dir  Clock         Reset         Function
===================  =====  ===  ============  ============  ==================================================
clk_osc              1      in   own           none          25 MHz oscillator, reference of PLL 1
reset_button_n       1      in   none          none          full reset while low
led                  8      out  clk_engine    engine        status lamps, see below
link_left_clk        1      in   own           link left     250 MHz forwarded clock of lanes 0 to 9
link_left_data       10     in   link left     link left     lanes 0 to 9, 500 Mb/s, 8b/10b
link_right_clk       1      in   own           link right    250 MHz forwarded clock of lanes 10 to 19
link_right_data      10     in   link right    link right    lanes 10 to 19, 500 Mb/s, 8b/10b
return_clk           1      out  clk_mem       memory        125 MHz forwarded clock of the return link
return_data          2      out  clk_mem       memory        return link, 250 Mb/s per lane, 8b/10b
sdram_a_clk          1      out  clk_sdram     none          SDRAM A clock
sdram_a_cke          1      out  clk_mem       memory        clock enable
sdram_a_cs_n         1      out  clk_mem       memory        chip select
sdram_a_ras_n        1      out  clk_mem       memory        command
sdram_a_cas_n        1      out  clk_mem       memory        command
sdram_a_we_n         1      out  clk_mem       memory        command
sdram_a_ba           2      out  clk_mem       memory        bank address
sdram_a_addr         13     out  clk_mem       memory        row, column and mode address
sdram_a_dqm          4      out  clk_mem       memory        byte masks, high masks a byte
sdram_a_dq           32     io   clk_mem       memory        data
sdram_b_clk          1      out  clk_sdram     none          SDRAM B clock
sdram_b_cke          1      out  clk_mem       memory        clock enable
sdram_b_cs_n         1      out  clk_mem       memory        chip select
sdram_b_ras_n        1      out  clk_mem       memory        command
sdram_b_cas_n        1      out  clk_mem       memory        command
sdram_b_we_n         1      out  clk_mem       memory        command
sdram_b_ba           2      out  clk_mem       memory        bank address
sdram_b_addr         13     out  clk_mem       memory        row, column and mode address
sdram_b_dqm          4      out  clk_mem       memory        byte masks
sdram_b_dq           32     io   clk_mem       memory        data
usb_clk              1      in   own           none          100 MHz from the FIFO device, reference of PLL 2
usb_data             16     io   clk_bridge    bridge        FIFO data
usb_be               2      io   clk_bridge    bridge        byte enables, driven 11 with every word sent,
                                                             ignored on receive
usb_txe_n            1      in   clk_bridge    bridge        low while the device can take a word
usb_rxf_n            1      in   clk_bridge    bridge        low while the device holds a word
usb_wr_n             1      out  clk_bridge    bridge        write strobe
usb_rd_n             1      out  clk_bridge    bridge        read strobe
usb_oe_n             1      out  clk_bridge    bridge        device output enable
usb_reset_n          1      out  none          none          held high
usb_wakeup_n         1      out  none          none          held high
===================  =====  ===  ============  ============  ==================================================

The Reset column names the domain whose reset the port follows, as given
under Ports during reset.

The FIFO device supplies usb_clk, which also feeds PLL 2, so the device is
never reset from the FPGA.

======  ==============================================================
LED     Lit while
======  ==============================================================
0       PLL 1 is locked
1       PLL 2 is locked
2       the link is running
3       SDRAM A has finished initialization
4       SDRAM B has finished initialization
5       a record was taken by dispatch in the last 84 ms
6       a flush was taken by the writer in the last 84 ms
7       a command header was received in the last 84 ms
======  ==============================================================

LEDs 0 and 1 are driven by the lock outputs of the PLLs and hold no state.
LEDs 2 to 7 are engine flip-flops and are dark while the engine domain is in
reset. LEDs 3 and 4 are also dark during a memory reset. A command header
received while the engine domain is in reset, such as that of the write that
ends an engine reset, does not light LED 7.

Link ports
----------

The stimulus board drives each lane at 500 Mb/s, double data rate on its
forwarded clock, centred in the eye, with the symbols, slots, groups and
training pattern of the specification. The return link sends one message per
240 ns on return_data, edge aligned with return_clk, whose rising edge comes
with the first bit of each pair. While the memory domain is in reset the
return link is silent, so the stimulus board receives no new limit and stops
at the last one.

SDRAM ports
-----------

Each SDRAM port follows the SDR SDRAM command protocol with the part figures
and the mode word given in the specification. Commands, addresses, masks and
write data change on clk_mem. The SDRAM clock is clk_sdram through an output
DDR register. From a full or memory reset until init_done, the port issues
only NOP, PRECHARGE ALL, AUTO REFRESH and LOAD MODE, in the power-up order of
the specification, the 200 us wait included. DQM masks whole 16-byte beats
(four words of a burst). A line write is two bursts with every word unmasked.
An event write is one burst, to the half line that holds its entry, and
unmasks only the four words of the entry. A consumer read is either a whole
line (two bursts) or one burst of a half line.

Bridge port
-----------

The bridge moves one 16-bit word at a rising edge of usb_clk at which
usb_rd_n and usb_rxf_n are both low (host to device) or usb_wr_n and
usb_txe_n are both low (device to host). The FIFO device raises usb_rxf_n
only when a read empties it and usb_txe_n only when a write fills it. The
flags are registered at the pins and so are seen one cycle late. The bridge
asserts a strobe only when the flag sampled after the previous transfer edge
shows the device ready, so usb_rd_n is never low at an edge where usb_rxf_n
is high, and usb_wr_n is never low at an edge where usb_txe_n is high.
Strobes of one direction are therefore at least three cycles apart, which
gives 33.3 M words/s in each direction. To receive, the bridge lowers
usb_oe_n and asserts usb_rd_n from the next cycle. To send, it drives
usb_data and usb_be from the cycle before the first usb_wr_n. It never drives
the bus while usb_oe_n is low. Words waiting to be sent go ahead of words to
be received. While the bridge domain is in reset, usb_rd_n, usb_wr_n and
usb_oe_n are high and the bus is not driven.

The pin registers of the bridge run on clk_bridge, which PLL 2 places a
fixed offset after usb_clk at the pin. The offset, the window of the FIFO
device's output delay and the setting of the testbench are given in the
*olenek-cqe specification*, section Timing budgets, USB FIFO bridge.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

=================  ==============================================================
Domain in reset    Ports
=================  ==============================================================
full               As below for every domain that the full reset holds. Which
                   domains reset_button_n and each PLL's loss of lock hold is
                   given in the clock and reset plan, section Resets. A full
                   reset can cut a write burst on the pins.
link left, right   Symbols of that side are not written into the lane FIFOs. The
                   other side and the return link keep running.
memory             Lane symbols are dropped and the return link is silent
                   (return_clk and return_data held low). A
                   write burst already on the pins is completed, and so is a
                   line write whose first burst has issued. From at most 21
                   memory cycles after the reset is asserted, both SDRAM ports
                   hold CKE low, NOP on the command pins, DQM high and DQ
                   undriven. sdram_a_clk and sdram_b_clk keep running.
engine             The register crossing refuses accesses as described under
                   Register access and resets. Records stay in the record FIFO.
                   The consumer makes no read and rings no doorbell, and after
                   the reset none until its 1,024-cycle sweep has finished and
                   CONSUMER_CONTROL.enable is set.
bridge             usb_rd_n, usb_wr_n and usb_oe_n are high, usb_data and usb_be
                   are undriven, and CONTROL reads 0 afterwards.
trace, bridge      While CONTROL bit 4 is 1 the bridge side of the trace is in
side               reset. Trace reads return n = 0, and its correction counters
                   restart at 0. Capture on the engine side goes on.
=================  ==============================================================

Command framing
===============

The host sends commands as 16-bit words. Every command has a header word
{op, tag, count} in bits 15:12, 11:8 and 7:0 and an address word. The bridge
executes one command at a time, in arrival order, and one register access at
a time. The response to ops 1 to 3 starts with a header word whose op field
is the op of the command plus 8, and every response word carries the tag of
the command.

=====  ==========  =============================================================  =========
op     Command     Device response                                                Words
=====  ==========  =============================================================  =========
1      write       {0x9, tag, status} after all count accesses                    1
2      read        {0xA, tag, count}, then the low and the high half of each of   2 + 2 ×
                   count words, then the status word {0xC, tag, status}           count
3      trace read  {0xB, tag, n}, then five words for each of n entries           1 + 5n
                   (section Trace reads)
other  none        the address word is consumed and {0xF, tag, 0} is returned     1
=====  ==========  =============================================================  =========

A write sends count pairs of words (low half, high half) after the address
word, and the accesses go to consecutive word addresses. A read returns count
consecutive words. A write or read with a count of 0 makes no access, and its
response is the header alone (write) or the header and the status word 0
(read).

The status of a write or a read is 0 if every access of the command
completed and 1 if any access was refused because the engine domain was in
reset or had just left it (section Register access and resets). Bits 7:1 of
the status are 0. A refused write is ignored, and a refused read returns the
data word 0 in its place, so the host tells a refused read from a register
that reads 0 by the status word. The status word of a read always follows the
last data word, also when no access was refused.

Registers
=========

Registers are 32 bits at 16-bit word addresses. CONTROL is held in the bridge
domain and answers at any time. Every other register is served by the engine
domain through the register crossing, the trace registers by the trace unit
and the consumer registers by the consumer. Unlisted addresses read 0 and
ignore writes, with status 0, also inside the trace and consumer ranges. A
write to a read-only register is ignored with status 0, and a write-only
register reads 0. Reset values are those after the reset of the domain that
holds the register.

===============  ==========================  ======  ======  ==========================================
Address          Name                        Access  Domain  Content
===============  ==========================  ======  ======  ==========================================
0x0000           ID                          RO      engine  0x43514531
0x0001           CONTROL                     RW      bridge  soft resets
0x0002           STATUS                      RO      engine  PLL lock, link running, SDRAM ready
0x0003           LANE_LOCK                   RO      engine  word lock of the 20 lanes
0x0004           LINK_COMMITTED              RO      engine  committed record count
0x0005           LINK_ERRORS                 RO      engine  code and group errors
0x0006           LINK_RETRAINS               RO      engine  retrains and clock losses
0x0007           LINK_REPLAYS                RO      engine  replayed records discarded
0x0010           CQ_DOORBELL                 WO      engine  CQ consumer index and arm
0x0011           EQ_DOORBELL                 WO      engine  EQ consumer index
0x0020           CQ_CONFIG_BASE              RW      engine  ring base for the next CQ command
0x0021           CQ_CONFIG_RING              RW      engine  ring size, layout, EQ
0x0022           CQ_CONFIG_MODERATION        RW      engine  moderation count and time
0x0023           CQ_CONFIG_COMMAND           WO      engine  configure or disable one CQ
0x0030           EQ_CONFIG_BASE              RW      engine  EQ base line
0x0031           EQ_CONFIG_RING              RW      engine  EQ size and enable
0x0032           EQ_CONFIG_COMMAND           WO      engine  configure one EQ
0x0040 - 0x0043  SLICE_STATUS_0 to 3         RO      engine  free buffers, open runs, dropped
0x0044 - 0x0047  SLICE_RING_FULL_0 to 3      RO      engine  ring-full errors
0x0050           EVENT_STATUS                RO      engine  events written and dropped
0x0051           EVENT_DISCARDED             RO      engine  completions of events dropped
0x0060           ECC_SINGLE                  RO      engine  single-bit corrections
0x0061           ECC_DOUBLE                  RO      engine  double-bit detections
0x0070           TRACE_CONTROL               RW      engine  run, trigger modes, clear
0x0071           TRACE_SELECT                RW      engine  captured kinds, queue filter
0x0072           TRACE_TRIGGER               RW      engine  trigger kind and queue
0x0073           TRACE_POST                  RW      engine  entries after the trigger
0x0074           TRACE_STATUS                RO      engine  write pointer, entries, state flags
0x0075           TRACE_TRIGGER_POINTER       RO      engine  pointer of the trigger entry
0x0076           TRACE_LOST                  RO      engine  entries lost to priority
0x0077           TRACE_TIME                  RO      engine  engine cycle count, bits 47:16
0x0080           CONSUMER_CONTROL            RW      engine  enable, stall, rearm, clear
0x0081           CONSUMER_RATE               RW      engine  minimum gaps of line reads and EQ polls
0x0082           CONSUMER_COMPLETIONS        RO      engine  completions checked
0x0083           CONSUMER_ERRORS             RO      engine  errors, first error
0x0084           CONSUMER_EVENTS             RO      engine  events consumed
0x0085           CONSUMER_READS              RO      engine  line reads and EQ polls
0x0086           CONSUMER_QUEUE_SELECT       RW      engine  queue of the three registers below
0x0087           CONSUMER_QUEUE_COUNT        RO      engine  completions checked for the queue
0x0088           CONSUMER_QUEUE_CRC          RO      engine  CRC-32 of the queue's expanded stream
0x0089           CONSUMER_QUEUE_STATE        RO      engine  consumer index, next WQE counter
0x0090           CONSUMER_EVENT_OTHER        RO      engine  ring-full events, events of disabled queues
0x0091           CONSUMER_RESTARTS           RO      engine  memory restarts, reads repeated
0x0092           CONSUMER_STATUS             RO      engine  idle, reads, polls and events held
0x0093           CONSUMER_BACKOFF            RW      engine  highest backoff level of EQ polls
0x0094           CONSUMER_DISCARDED          RO      engine  completions of events passed over
===============  ==========================  ======  ======  ==========================================

Side effects
------------

No register changes when it is read, and no counter clears on a read. Every
counter is cleared only by the reset or the clear bit given in its section.
The writes below act beyond storing their value.

=========================  ==============================================  ==============================
Write                      Action                                          Response
=========================  ==============================================  ==============================
CQ_DOORBELL                doorbell operation into the slice of the        when the slice takes it
                           queue, then the arm if bit 31 is set
CQ_CONFIG_COMMAND, bit 31  configure operation with the staged fields      when the event unit has
                                                                           applied it
CQ_CONFIG_COMMAND, bit 30  disable operation                               when the event unit has
                                                                           applied it
CQ_CONFIG_COMMAND, other   none                                            at once
EQ_DOORBELL                EQ consumer index set in the event unit one     at once
                           cycle later
EQ_CONFIG_COMMAND          with bit 31, configuration of the EQ with its   at once, before the event unit
                           epoch raised by one, applied by the event unit  has applied it
                           once no event is in flight there, within four
                           engine cycles. Any write holds consumer EQ
                           doorbells for eight cycles.
TRACE_CONTROL              clear with bit 4, start of a run with bit 0     at once
                           when run is 0
CONSUMER_CONTROL           clear with bit 3                                at once, before the clear
CONTROL                    soft resets                                     at once, from the bridge
=========================  ==============================================  ==============================

The bridge makes one register access at a time, so a write of the staged CQ
or EQ fields never meets a configure that still waits in the register block.

ID (0x0000)
-----------

=====  ====  ======  ===========  ====================
Bits   Name  Access  Reset        Function
=====  ====  ======  ===========  ====================
31:0   id    RO      0x43514531   design identifier
=====  ====  ======  ===========  ====================

CONTROL (0x0001)
----------------

=====  ============  ======  =====  ===========================================================
Bits   Name          Access  Reset  Function
=====  ============  ======  =====  ===========================================================
0      engine        RW      0      holds the engine domain in reset while 1
1      memory        RW      0      holds the memory domain in reset while 1 (hold, then reset)
2      link_left     RW      0      holds the left link domain in reset while 1
3      link_right    RW      0      holds the right link domain in reset while 1
4      trace         RW      0      holds the bridge side of the trace in reset while 1
31:5   reserved      RO      0
=====  ============  ======  =====  ===========================================================

CONTROL returns to 0 on a bridge reset, which releases every soft reset.

STATUS (0x0002)
---------------

=====  ===============  ======  =====  ===========================================
Bits   Name             Access  Reset  Function
=====  ===============  ======  =====  ===========================================
0      pll_main_lock    RO      0      PLL 1 locked
1      pll_bridge_lock  RO      0      PLL 2 locked
2      running          RO      0      link running
3      sdram_a_ready    RO      0      SDRAM A initialized, 0 during a memory reset
4      sdram_b_ready    RO      0      SDRAM B initialized, 0 during a memory reset
31:5   reserved         RO      0
=====  ===============  ======  =====  ===========================================

LANE_LOCK (0x0003)
------------------

======  ==========  ======  =====  ======================================
Bits    Name        Access  Reset  Function
======  ==========  ======  =====  ======================================
19:0    locked      RO      0      word lock of lanes 0 to 19, bit i lane i
31:20   reserved    RO      0
======  ==========  ======  =====  ======================================

Link counters (0x0004 to 0x0007)
--------------------------------

The link counters are held through a memory reset and cleared only by the
full reset. The 16-bit counters wrap.

=======  =====  ===============  ======  =====  ====================================================
Address  Bits   Name             Access  Reset  Function
=======  =====  ===============  ======  =====  ====================================================
0x0004   31:0   committed        RO      0      records committed since the full reset (the
                                                acknowledgement)
0x0005   15:0   code_errors      RO      0      code and disparity errors, and slot reads that
                                                find an empty lane head (specification, section
                                                Training and deskew)
0x0005   31:16  group_errors     RO      0      header CRC, sequence and misplaced control errors
0x0006   15:0   retrains         RO      0      entries into training
0x0006   31:16  clock_losses     RO      0      forwarded clock losses
0x0007   31:0   replay_discards  RO      0      replayed records discarded
=======  =====  ===============  ======  =====  ====================================================

Code and disparity errors are counted in the slots that the group check
reads. Noise on one lane can end its word lock before a corrupted slot is
read, and the link then returns to training with no error counted.
LINK_RETRAINS counts the retrain.

CQ_DOORBELL (0x0010)
--------------------

=======  ==============  ======  =====  =============================================================
Bits     Name            Access  Reset  Function
=======  ==============  ======  =====  =============================================================
9:0      cq              WO      0      queue
15:10    reserved        WO      0
28:16    consumer_index  WO      0      new consumer index in lines, modulo 2\ :sup:`13`
30:29    reserved        WO      0
31       arm             WO      0      arm the queue after the consumer index is set
=======  ==============  ======  =====  =============================================================

The write completes when the slice of the queue takes the doorbell. The arm
reaches the event unit one cycle after that.

EQ_DOORBELL (0x0011)
--------------------

=======  ==============  ======  =====  ===============================================
Bits     Name            Access  Reset  Function
=======  ==============  ======  =====  ===============================================
5:0      eq              WO      0      event queue
15:6     reserved        WO      0
29:16    consumer_index  WO      0      new consumer index in entries, modulo 2\ :sup:`14`
31:30    reserved        WO      0
=======  ==============  ======  =====  ===============================================

CQ configuration (0x0020 to 0x0023)
-----------------------------------

CQ_CONFIG_BASE, CQ_CONFIG_RING and CQ_CONFIG_MODERATION hold the fields that
the next configure command applies. They read back as written.

=======  =====  ================  ======  =====  =================================================
Address  Bits   Name              Access  Reset  Function
=======  =====  ================  ======  =====  =================================================
0x0020   17:0   base              RW      0      ring base in units of 8 lines
0x0021   3:0    log2_size         RW      0      ring of 2\ :sup:`log2_size` lines, 3 to 12
0x0021   8      layout            RW      0      mini layout, 0 checksum, 1 flow_hash in bits 55:40
                                                 of each mini-entry
0x0021   21:16  eq                RW      0      event queue of the CQ
0x0022   7:0    moderation_count  RW      0      event after this many completions, 0 = off
0x0022   15:8   moderation_time   RW      0      event this many us after the first unsignaled
                                                 completion, 0 = off
0x0023   9:0    cq                WO      0      queue of the command
0x0023   30     disable           WO      0      disable the queue (ignored if bit 31 is set)
0x0023   31     configure         WO      0      configure the queue with the staged fields
=======  =====  ================  ======  =====  =================================================

Bits not listed are reserved, read 0 and are ignored on write. A
CQ_CONFIG_COMMAND write with neither bit 30 nor bit 31 set does nothing. A
configure or disable is sent to the slice once no arm of its CQ is on its way
in the event unit, and its write is answered when the event unit has applied it
(section Reconfiguration). It leaves the CQ disarmed with no pending event,
so the host arms the CQ after each configure, once the write has been
answered. Each configure or disable gives the CQ its own generation plus one
(0 to 63, wrapping). The generation of every CQ is 0 after the device is
configured and is kept through engine resets, and configures of other CQs do
not change it. Every event written for the CQ until its next configure or
disable carries that generation in bits 15:10 of the entry (specification,
section Event entry), so events written before the configure can be told
apart. A log2_size of 13 to 15 is not supported, because the producer index
has 13 bits, and is not checked. The ring of such a queue is undefined. Values
0 to 2 give rings of 1 to 4 lines and are not tested.

EQ configuration (0x0030 to 0x0032)
-----------------------------------

=======  =====  ============  ======  =====  =======================================================
Address  Bits   Name          Access  Reset  Function
=======  =====  ============  ======  =====  =======================================================
0x0030   20:0   base          RW      0      EQ base line address
0x0031   3:0    log2_size     RW      0      EQ of 2\ :sup:`log2_size` lines (4 entries each), 0 to 11,
                                             larger values taken as 11
0x0031   8      enable        RW      0      EQ accepts events
0x0032   5:0    eq            WO      0      event queue of the command
0x0032   31     configure     WO      0      apply base, size and enable to the EQ, raise its epoch
                                             by one and clear its producer and consumer indices
=======  =====  ============  ======  =====  =======================================================

The epoch of an EQ counts its configures modulo 2\ :sup:`16`. It is 0 after
the device is configured, so the first configure of an EQ gives epoch 1, and
no reset clears it. Every entry that the event unit writes carries the epoch
of its EQ in bits 67:52, and the consumer takes only entries of the EQ's
current epoch. Entries left in host memory by an earlier configuration of the
EQ, also those written before an engine reset, therefore never read as new.

Slice status (0x0040 to 0x0047)
-------------------------------

SLICE_STATUS_k is at 0x0040 + k and SLICE_RING_FULL_k at 0x0044 + k for
slice k (0 to 3). The 16-bit counters wrap and are cleared by an engine
reset.

=========  =====  ================  ======  =====  ===================================================
Register   Bits   Name              Access  Reset  Function
=========  =====  ================  ======  =====  ===================================================
STATUS_k   6:0    free_buffers      RO      64     staging buffers in the free mask
STATUS_k   7      reserved          RO      0
STATUS_k   14:8   open_runs         RO      0      runs open in the slice
STATUS_k   15     reserved          RO      0
STATUS_k   31:16  dropped           RO      0      completions dropped (ring full, error or disabled
                                                   queue)
RING_k     15:0   ring_full_errors  RO      0      queues put into the error state by a full ring
RING_k     31:16  reserved          RO      0
=========  =====  ================  ======  =====  ===================================================

EVENT_STATUS (0x0050)
---------------------

======  ========  ======  =====  ==================================================
Bits    Name      Access  Reset  Function
======  ========  ======  =====  ==================================================
15:0    written   RO      0      events written to an EQ, wrapping
31:16   dropped   RO      0      events dropped for a disabled or full EQ, wrapping
======  ========  ======  =====  ==================================================

EVENT_DISCARDED (0x0051)
------------------------

======  =========  ======  =====  ==================================================
Bits    Name       Access  Reset  Function
======  =========  ======  =====  ==================================================
31:0    discarded  RO      0      completions reported by events that the event
                                  unit dropped, wrapping
======  =========  ======  =====  ==================================================

The event unit adds the count field of every event that it does not write:
an event for a disabled or full EQ (also counted in EVENT_STATUS.dropped),
and the pending event of a CQ that a configure or disable drops. The latter
is added when the configure takes effect in the event unit, before its
register write is answered. An engine reset clears the register, and pending
events lost in the reset are not counted.

ECC_SINGLE and ECC_DOUBLE (0x0060, 0x0061)
------------------------------------------

=======  =====  ======  ======  =====  ==================================================
Address  Bits   Name    Access  Reset  Function
=======  =====  ======  ======  =====  ==================================================
0x0060   31:0   single  RO      0      sum of the single-bit correction counters
0x0061   31:0   double  RO      0      sum of the double-bit detection counters
=======  =====  ======  ======  =====  ==================================================

Each sum adds the saturating 16-bit counters of the link receiver, the
memory unit, the event unit, the four slices, the consumer and the trace. The
sum is formed over two registered stages, so a read returns the counts of two
engine cycles before. A counter restarts at 0 when its own domain is reset, so
the counts of the write-beat checks in the memory unit restart at 0 after a
memory reset.

SECDED errors
~~~~~~~~~~~~~

A count is made per read of a word whose data is used, at most one in each
register per read however many code words of the word are in error, and a
word read again is counted again. The rules and the outcome in each memory
are given in the specification, section SECDED errors. A host sees a double
error as follows.

==================================  ==========================================================
Memory                              What the host sees
==================================  ==========================================================
staging lanes                       The lines built from the lane are written with bit 63 of
                                    word 6 set (the poison bit), with a correct trailer. The
                                    consumer counts error kind 11 once per poisoned full entry
                                    or run and passes over its completions without a gap error.
slice flush FIFO                    The lines of the run are not written and keep the owner
                                    bit of the previous pass. The consumer counts an owner
                                    error for each of them and a gap at the next completion
                                    of the queue. SLICE_STATUS free_buffers stays one lower
                                    until an engine reset.
slice event FIFO                    The event is not written. A later event of the CQ reports
                                    its lines. A CQ_CONFIG_COMMAND of the slice that is waiting
                                    is answered at once, and the consumer takes that CQ as
                                    disabled until its next configure.
record FIFO                         The completion is lost. The consumer counts a gap at the
                                    next completion of its queue.
slice context                       The queue enters the error state without an event, and its
                                    open run is lost. Its completions are counted as dropped in
                                    SLICE_STATUS until it is configured again.
deadline table                      An event of the queue can be written early.
opening order                       The run is not reclaimed.
writer replay log, release queues   Writes, or the releases of one slice, stop until an engine
                                    reset.
writer order table                  Nothing but a write that can wait longer.
trace                               Word 4 bit 15 of the entry is set.
==================================  ==========================================================

A double error in the memories of the event unit, the consumer and the
write-beat FIFOs is counted and the word is used as read (specification,
section Known weaknesses).

Trace registers (0x0070 to 0x007f)
----------------------------------

The trace unit serves these registers in the engine domain. Every engine
reset returns them to the values below, and nothing else returns the write
pointer to 0. The entries and the rules of capture are given in section
Trace entries, the reads in section Trace reads.

=======  ======  ================  ======  ======  ==========================================================
Address  Bits    Name              Access  Reset   Function
=======  ======  ================  ======  ======  ==========================================================
0x0070   0       run               RW      0       capture while 1, cleared by the trace when capture stops
0x0070   1       start_on_trigger  RW      0       write no entry before the trigger entry
0x0070   2       stop_on_trigger   RW      0       stop after the trigger entry and TRACE_POST more entries
0x0070   3       stop_when_full    RW      0       stop when 8,192 entries have been captured
0x0070   4       clear             WO      0       write 1: entries, wrapped, triggered, stopped, trigger
                                                   pointer and TRACE_LOST to 0
0x0071   9:0     kinds             RW      0x3FE   capture entries of kind k while bit k is 1
0x0071   15      queue_filter      RW      0       capture kinds 1 to 7 only for queue cq
0x0071   25:16   cq                RW      0       queue of the filter
0x0072   3:0     kind              RW      0       kind of the trigger entry
0x0072   4       queue_match       RW      0       the trigger entry must also carry queue cq
0x0072   25:16   cq                RW      0       queue of the trigger
0x0073   12:0    post              RW      0       entries written after the trigger entry when
                                                   stop_on_trigger is set
0x0074   13:0    pointer           RO      0       write pointer, entries written modulo 16,384
0x0074   27:14   entries           RO      0       entries captured since the last clear, 0 to 8,192
0x0074   28      running           RO      0       run bit
0x0074   29      triggered         RO      0       the trigger entry has been written in this run
0x0074   30      stopped           RO      0       capture was stopped by the trigger or by a full trace
0x0074   31      wrapped           RO      0       an entry captured since the last clear was
                                                   overwritten
0x0075   13:0    trigger_pointer   RO      0       pointer of the trigger entry
0x0076   31:0    lost              RO      0       entries lost to a higher-priority entry, saturating
0x0077   31:0    time              RO      0       bits 47:16 of the engine cycle count
=======  ======  ================  ======  ======  ==========================================================

Bits not listed are reserved, read 0 and are ignored on write. A write of
TRACE_CONTROL with run 1 while run is 0 starts a run and clears triggered
and stopped. A write with clear 1 applies the clear before the other bits,
so run, clear and the mode bits can be written at once. The trace takes no
entry while run is 0.

One TRACE_STATUS read locates the entries of a trace. The captured entries
have the pointers pointer − entries to pointer − 1, modulo 16,384, oldest
first. The entry with pointer p is held in trace index p modulo 8,192.

Trace entries
-------------

Every entry has 64 data bits. Bits 63:60 hold the kind and bits 59:44 the
time, which is bits 15:0 of the engine cycle count in the cycle of the
handshake that the entry records. The cycle count is 48 bits wide and
restarts at 0 with an engine reset. Kinds 1 to 7 carry their queue in bits
43:34. Fields not listed are 0.

====  ================  ======  ======================================================================
Kind  Name              Bits    Field
====  ================  ======  ======================================================================
0     TIME              31:0    engine cycle count bits 47:16, written when bits 15:0 of the count are
                                0, once every 65,536 cycles, so its time field is 0
1     COMPLETION        43:34   cq
                        33:32   source
                        31:24   opcode
                        23:16   status
                        15:0    WQE counter
2     FLUSH             43:34   cq (the slice is bits 9:8)
                        33:28   staging buffer
                        27:24   run length, 1 to 8
                        23      mini layout
                        22      owner bit of the first line
                        20:0    address of the first line
3     EVENT_REQUEST     43:34   cq
                        33:30   request kind (0 completion, 1 ring full, 2 configure,
                                3 disable)
                        29:17   producer index
                        15:0    flush mark
4     EVENT_WRITE       43:34   cq
                        33:30   event kind
                        29      owner bit
                        28:27   entry within the EQ line
                        20:0    EQ line address
5     OPERATION         43:34   cq
                        33:32   operation (0 doorbell, 1 configure, 2 disable)
                        31      mini layout carried by the operation
                        30:13   ring base carried by the operation
                        12:0    consumer index (doorbell), log2_size (configure, disable)
6     ARM               43:34   cq
7     CONSUMER_ERROR    43:34   cq
8     RELEASE           3:0     bit k set when slice k's buffer was released in that cycle
9     MEMORY_RESTART    none    the memory unit takes reads again after a memory reset
====  ================  ======  ======================================================================

A completion is recorded when its slice takes it, a flush when the writer
takes it, an event request when the event unit accepts it from its slice
into a holding or skid entry, an event write when
the writer takes it, an operation (register or consumer doorbell, configure,
disable) when its slice takes it, and an arm when it is issued to the event
unit.

The mini layout of a FLUSH entry is the layout bit of the flush request, which
every line of the run carries in its trailer. The mini layout and ring base of
an OPERATION entry are those held in CQ_CONFIG_RING and CQ_CONFIG_BASE at the
register access that made the operation, and 0 for a doorbell of the
consumer. A configure applies them, while a doorbell or a disable carries
them without effect.

One entry is written per engine cycle at most. When several recorded
handshakes of selected kinds fall in one cycle, the entry of highest priority
is written and each other one adds 1 to TRACE_LOST. This holds in the
trigger cycle and in the cycle that stops the trace as well. The priority, highest
first, is: TIME, MEMORY_RESTART, CONSUMER_ERROR, ARM, OPERATION, EVENT_WRITE,
EVENT_REQUEST of slices 0 to 3, FLUSH of slices 0 to 3, RELEASE, COMPLETION.
A kind whose bit in TRACE_SELECT is 0, and with queue_filter set an entry of
kinds 1 to 7 for another queue, takes no part and is not counted.

The trigger entry is the first entry of a run, among those offered for
writing, whose kind equals TRACE_TRIGGER.kind and, with queue_match set, whose
kind is 1 to 7 and whose queue equals TRACE_TRIGGER.cq. Only the entry that
wins the priority in its cycle can be the trigger entry, so a handshake of the
trigger kind that meets one of higher priority in the same cycle does not
trigger. A kind that TRACE_SELECT leaves out can never trigger. With
start_on_trigger set, entries before the trigger entry are neither written
nor counted as lost. With
stop_on_trigger set, the trace writes the trigger entry and then TRACE_POST
further entries, then clears run and sets stopped. With stop_when_full set,
the trace clears run and sets stopped when it writes the entry that makes
entries 8,192.

Host-side consumer (0x0080 to 0x00ff)
-------------------------------------

The consumer stands in for host software. It polls the enabled event queues,
reads the CQ lines that each completion event covers, expands them into
completion records, checks the stream of each queue, and returns CQ and EQ
doorbells. It sees host memory only through reads and learns the ring layout
from the CQ and EQ configure commands as they pass to the slices and the
event unit. After an engine reset it is disabled, so it makes no read and
rings no doorbell until enable is set.

The register block passes each access in this range to the consumer, which
answers it once, one or more cycles later, with status 0. Reads of 0x0087 to
0x0089 take three engine cycles more than the others, because they read the
per-queue memories. Such a read also waits while a configure, a writeback or
a sweep step writes the selected queue, one cycle for each of those writes.

=======  ======  ================  ======  ==========  ==========================================================
Address  Bits    Name              Access  Reset       Function
=======  ======  ================  ======  ==========  ==========================================================
0x0080   0       enable            RW      0           0: no poll or line read is started and no doorbell is
                                                       sent. Reads already requested complete and their data is
                                                       processed. Doorbells that fall due wait until enable is
                                                       set again.
0x0080   1       stall             RW      0           1: no poll or line read is started. Reads already
                                                       requested complete, and their events and completions are
                                                       checked and their doorbells sent. Once they are done the
                                                       consumer returns no more CQ space, so a ring can be
                                                       filled on purpose.
0x0080   2       rearm             RW      0           a CQ doorbell made while this bit is 1 carries the arm
                                                       bit
0x0080   3       clear             RW      0           write 1 to clear the counters and the per-queue count
                                                       and CRC (section Clear and reset). Reads 1 from the
                                                       write until the clear has finished, and during the
                                                       1,024-cycle sweep after an engine reset.
0x0081   15:0    line_gap          RW      0           least number of engine cycles from one CQ line read to
                                                       the next (0 and 1 both allow one per cycle)
0x0081   31:16   poll_gap          RW      0           the same for EQ polls
0x0082   31:0    completions       RO      0           completions expanded and checked, all queues, wrapping
0x0083   15:0    errors            RO      0           errors counted, saturating at 0xFFFF
0x0083   25:16   error_queue       RO      0           queue of the first error counted
0x0083   31:28   error_kind        RO      0           kind of the first error counted, 0 while there is none
0x0084   31:0    events            RO      0           event entries taken from the EQs, wrapping
0x0085   15:0    line_reads        RO      0           CQ line reads, wrapping
0x0085   31:16   polls             RO      0           EQ polls, wrapping
0x0086   9:0     queue             RW      0           queue shown by 0x0087 to 0x0089
0x0087   31:0    queue_count       RO      0           completions checked for the queue, wrapping
0x0088   31:0    queue_crc         RO      0xFFFFFFFF  CRC-32 of the expanded stream of the queue
0x0089   12:0    consumer_index    RO      0           consumer index of the queue, in lines
0x0089   31:16   next_wqe          RO      0           next expected WQE counter of the queue
0x0090   15:0    ring_full_events  RO      0           ring-full events, wrapping
0x0090   31:16   disabled_events   RO      0           events for a queue that is not enabled or of an earlier
                                                       generation, wrapping
0x0091   15:0    restarts          RO      0           restarts of the memory unit seen, wrapping (the first
                                                       start after a full reset counts as one)
0x0091   31:16   repeated_reads    RO      0           reads requested again after them, wrapping
0x0092   0       idle              RO      1           no read, event, check or doorbell is held
0x0092   11:8    reads_held        RO      0           line reads held, 0 to 8
0x0092   14:12   polls_held        RO      0           polls held, 0 to 2
0x0092   19:16   events_waiting    RO      0           events waiting, 0 to 8
0x0092   22:20   events_active     RO      0           events being read or checked, 0 to 4
0x0093   2:0     backoff           RW      6           highest backoff level of an EQ poll, 0 to 6 (larger
                                                       values read back as written and act as 6), lowered per
                                                       EQ by its smallest ring (section Polling event queues)
0x0094   31:0    discarded         RO      0           completions of the events passed over or cancelled,
                                                       wrapping (section Reading and checking CQ lines)
=======  ======  ================  ======  ==========  ==========================================================

Bits not listed are reserved, read 0 and are ignored on write. A read
repeated after a memory restart is not counted again in CONSUMER_READS. The
host can wait for idle before it reads the counters.

Queue state
~~~~~~~~~~~

The consumer keeps for each CQ its ring (base, size, layout), an enable bit,
its consumer index, the next expected WQE counter, a completion count and a
CRC. The register block passes a CQ configure or disable to the consumer in
the cycle after the event unit has applied it, together with the new
generation. A configure sets the ring and generation, enables the queue, and
sets the consumer index and expected WQE counter to 0, the count to 0 and the
CRC to 0xFFFFFFFF. A CQ disable clears only the enable bit, so the count, CRC
and state of a disabled queue stay readable. A configure or disable also
cancels the work in progress for that queue, one cycle after it arrives:

* an event in the issuer's read or decide cycle is dropped, and its count is
  added to CONSUMER_DISCARDED;
* an event being read or checked, or waiting for that, is cancelled. Lines
  already requested for it are read and discarded, no state is written back,
  no CQ doorbell is sent, and when it leaves the checker its count less the
  completions already checked for it is added to CONSUMER_DISCARDED. The
  completions checked before the cancel stay in CONSUMER_COMPLETIONS;
* a CQ doorbell of the queue that waits to be sent is dropped.

The register block takes no consumer CQ doorbell from the moment it sends
the command to the slice until three cycles after it has passed the command
to the consumer, so no doorbell of the old ring reaches the slice. The
consumer keeps the generation of each CQ from its last configure and passes
over an event of another generation, which was written before that
configure. Such an event is counted in disabled_events of
CONSUMER_EVENT_OTHER, its count is added to CONSUMER_DISCARDED, nothing is
read for it and no doorbell is sent, as for a queue that is not enabled.

An EQ configure seen on its way to the event unit sets the base, size (log2
sizes above 11 are taken as 11), epoch and enable of the EQ, its consumer
index to 0 and its backoff level to 0. A poll in flight for that EQ is then discarded,
and its EQ doorbell is not sent. For eight engine cycles after any EQ
configure the consumer sends no EQ doorbell, and the register block takes no
consumer EQ doorbell in the cycle of an EQ configure write or the seven cycles
after it, so that no doorbell reaches the event unit while the configuration
is pending there.

QUEUE_COUNT, QUEUE_CRC and QUEUE_STATE give the values written back when the
last event of the queue finished its check. They do not show an event in
progress.

The CRC is CRC-32 with the polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF and no final inversion, updated for each completion over the 16
bytes of its expanded record, least significant byte first. In the expanded
record the reserved bits are 0, flow_hash is 0 for a queue of layout 0, and
checksum is 0 for a queue of layout 1, for full entries as well as for
mini-entries. The register holds the CRC value itself, so a host that uses a
library CRC-32 (which inverts its result) compares against the inverse.

Polling event queues
~~~~~~~~~~~~~~~~~~~~

For an EQ of 2\ :sup:`n` lines with consumer index c (in entries, modulo
2\ :sup:`14`), a poll is a single-burst read of line base +
(c / 4 mod 2\ :sup:`n`), half c bit 1. It returns the two entries of that
half. The entry at index c is taken when its owner bit equals the inverse of
c bit n+2 and its epoch (bits 67:52) equals the epoch of the EQ's last
configure, and c then advances by one. An entry that fails either test is
not yet written, and the EQ is polled again later. The second entry of the half is taken
the same way, against the advanced index, if the first was taken. At most one
poll per EQ and two polls in all are outstanding. When the last beat of a
poll has arrived and at least one entry was taken, an EQ doorbell with the
new consumer index is sent.

A scan visits the 64 EQ numbers in turn, one per engine cycle. A round is one
pass over all 64. An enabled EQ with no poll outstanding is polled in round R
when (R + eq) mod 2\ :sup:`level` = 0, where level is the backoff level of
the EQ. A poll that takes an entry sets the level to 0. A poll that takes
none raises it by one, up to the cap of the EQ. A CQ doorbell sent with the
arm bit set wakes the EQ from which its event was taken: until the EQ is next
polled, the scan takes its level as 0, and that poll sets the level to 0 or 1
as if it had started from 0. The cap is the smaller of
CONSUMER_BACKOFF and n − 3 for the smallest ring of 2\ :sup:`n` lines (0 for
rings of 8 lines or fewer) that a CQ configure has placed on the EQ since the
engine reset. A disable or a configure onto another EQ does not raise it. A
level above the cap counts as the cap in the scan. An EQ that is due is polled
only when the poll gap has passed since the previous poll, a poll slot is
free and the event buffer has room for two events from this poll and from
each poll outstanding. The scan waits on that EQ until then. An idle EQ at
level L is polled once in 2\ :sup:`L` rounds, at least every 64 ×
2\ :sup:`L` engine cycles: 1.28 us for an EQ with a ring of 8 lines and 82 us
at level 6.

Reading and checking CQ lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events are handled in the order in which they were taken from the EQs.

======================  ==============================================================
Event                   Action of the consumer
======================  ==============================================================
completion, queue       reads the lines from the consumer index of the queue up to the
enabled                 producer index of the event, then sends a CQ doorbell with the
                        producer index as consumer index and the arm bit from
                        CONSUMER_CONTROL.rearm
completion, no new      sends the CQ doorbell alone
lines
ring full (kind 1)      counts it in CONSUMER_EVENT_OTHER and its count in
                        CONSUMER_DISCARDED, reads nothing and sends no doorbell, so
                        the queue stays where it was until it is reconfigured
queue not enabled       counts it in CONSUMER_EVENT_OTHER and its count in
                        CONSUMER_DISCARDED, nothing else
generation of an        counts it in CONSUMER_EVENT_OTHER and its count in
earlier configure       CONSUMER_DISCARDED, nothing else
producer index more     counts a range error, reads nothing and sends no doorbell
than the ring size
ahead
other kind              counts an event kind error, nothing else
======================  ==============================================================

The line at ring position p of a ring of 2\ :sup:`n` lines is read at line
address base × 8 + (p mod 2\ :sup:`n`), modulo 2\ :sup:`21`, as a whole
line, in ring order. At most eight line reads are outstanding. Line reads for
the next event of a queue start only after the previous event of that queue
has been checked and written back.

The consumer never arms a CQ on its own. The host arms each CQ once after
configuring it (CQ_DOORBELL with the arm bit). From then on, with rearm set,
each consumer CQ doorbell arms the CQ again, and the event unit writes at most
one event of a CQ until the consumer has checked it.

Each line is checked against its ring position and the queue. A full entry
gives one completion. A title entry and the mini slot after it give the
run length of the title in completions, rebuilt from the shared fields of the
title and the mini-entries. The tail of a mini-entry is taken as checksum for
a queue of layout 0 and as flow_hash for a queue of layout 1. Every
completion is compared with the expected WQE counter, then counted and added
to the CRC, and the expected counter becomes its WQE counter plus one. At most
one error is counted for a line, the first that applies of owner, line kind,
layout, count, poisoned, queue and split, in that order. A line or run with an
error is not expanded, so its completions are not counted, and the next
completion of the queue usually reports a gap as well. A poisoned line is the
exception: the expected WQE counter advances by the completions that the line
holds (1 for a full entry, the trailer count for a title or mini slot), so no
gap follows it.

====  ==========  ============================================================================
Kind  Name        Counted when
====  ==========  ============================================================================
1     gap         the WQE counter of a completion is 1 to 32,767 ahead of the expected one
                  (modulo 2\ :sup:`16`)
2     repeat      the WQE counter of a completion is 1 to 32,768 behind the expected one,
                  that is 32,768 to 65,535 ahead
3     owner       the owner bit of a line is not the inverse of bit n of its ring position
4     line kind   a mini slot or kind 3 where a full entry or title is due, or anything but
                  a mini slot after a title
5     count       a full entry with a count other than 1, a title with a run length outside
                  2 to 8, or a mini slot whose count differs from the run length of its
                  title
6     layout      a trailer whose layout bit differs from the layout of the queue
7     queue       a full entry or title whose cq field is not the queue of the event
8     split       a title in the last line that the event covers
9     range       an event whose producer index is more than the ring size ahead of the
                  consumer index
10    event kind  an event of kind 2 to 15
11    poisoned    a line with the poison bit set (bit 63 of word 6) whose owner, kind, layout
                  and count are right
====  ==========  ============================================================================

A title with an error other than split makes the next line be taken as its
mini slot and dropped unchecked. Padding that the specification requires to be
zero (unused words, unused mini-entries) is not checked. Every error counted
asserts error_valid for one cycle with error_cq set to the queue, which the
trace can capture (entry kind CONSUMER_ERROR).

Completion accounting
~~~~~~~~~~~~~~~~~~~~~

The count field of an event entry (bits 51:36) gives the completions that
the event reports. Once traffic has stopped, no queue has unsignaled
completions or a pending event (a disable of every CQ ensures both), the
writer is idle, the consumer has taken every event entry written and is idle,
and CONSUMER_ERRORS is 0, the completions
that the slices accepted since the engine reset (those sent less the dropped
counts of SLICE_STATUS) equal CONSUMER_COMPLETIONS + CONSUMER_DISCARDED +
EVENT_DISCARDED, modulo 2\ :sup:`32`. This requires that no EQ was
configured while it held entries that the consumer had not taken, and that
no CQ was armed by a register doorbell after an event of its current
generation had been dropped for a full or disabled EQ. For a clear made
after traffic has stopped, with no unsignaled completion or pending event, the
writer idle and every event entry written taken by the consumer, the
completions are counted from the clear and the value of EVENT_DISCARDED at the
clear is subtracted. The argument
is given in *olenek-cqe specification*, section Completion accounting.

Clear and reset
~~~~~~~~~~~~~~~

A clear waits until the checker is between two events. It then zeroes
CONSUMER_COMPLETIONS, ERRORS, EVENTS, READS, EVENT_OTHER, RESTARTS and
DISCARDED, and
sets the count of every queue to 0 and its CRC to 0xFFFFFFFF in a sweep of
1,024 engine cycles, during which no event is checked (polls, line reads and
EQ doorbells go on). It keeps the enable bits, rings, consumer indices and
expected WQE counters of the queues, the EQ state and the control, rate and
backoff registers, so the consumer keeps following the engine.

An engine reset clears all of the consumer. Its registers return to their
reset values, every CQ and EQ is disabled, and every read and doorbell is
dropped. For 1,024 engine cycles after the reset the consumer sets the
consumer index, expected WQE counter and count of every queue to 0 and its
CRC to 0xFFFFFFFF, and starts no read meanwhile. Configure commands seen
during the sweep are kept.

Memory restart
~~~~~~~~~~~~~~

The consumer keeps every read until all its beats have arrived. When the
memory unit takes reads again after a memory reset (memory_restart), each
read that was accepted and has not returned all its beats is requested again,
with the same tag, line and half, and the beats it had returned are
discarded. A request waiting for the memory unit to take it is kept as it is.
A restarted poll takes only entries not taken before, because entries are
taken by the consumer index of the EQ.

Requests that meet
==================

The outcomes below hold wherever two requests can meet on one address or
resource. Where the order is free, either outcome below is correct.

Slice admission
---------------

A slice takes one operation per cycle, in this priority: reclaim, timer,
register operation (doorbell, configure, disable), completion. A completion
waits while a register operation is offered. No operation is taken in the
cycle after a doorbell.

* A doorbell and a completion to one queue in the same cycle. The doorbell is
  taken first, and the completion sees the new consumer index.
* A configure or disable and a completion to one queue in the same cycle. The
  command is taken first, and the completion sees the new context.
* A timer and a completion to one queue. The timer is taken first. If it
  closes the run, the completion opens a new one.
* A release and an allocation of buffers in one cycle. The free mask takes
  both, and a released buffer can be allocated from a later cycle.

Reconfiguration
---------------

A CQ configure or disable (the command) goes through four steps, and each
step orders it against the requests that can meet it.

1. The register block holds the command for at least one cycle, until no
   other slice operation is pending and the event unit reports no arm of
   the CQ on its way (at its port, in the arm FIFO or work register, or any
   arm in the CQ's row of the pending-arm table, which is the 64 CQs of
   equal cq[3:0]). Consumer doorbells wait behind it.
2. The slice takes the command like any register operation. It closes an
   open run of the queue with the old configuration and writes one event
   request for the command into its event FIFO, behind every event request
   it made before. Completions taken after the command use the new context,
   starting at producer index 0, and are not held.
3. The event unit decides the requests ahead of the command under the old
   EQ and generation, then the command's request. That request writes a
   final event for the completions not yet reported, if there are any, and
   then drops a pending event, disarms the CQ and gives it its generation
   plus one, and for a configure the new EQ.
4. The register block answers the register write, passes the command with
   the new generation to the consumer, and takes further operations. It
   takes consumer CQ doorbells again three cycles later.

Let u be the completions of the queue accepted since its last event request
(unsignaled) and g its generation before the command. The outcome of a
command that meets each state of the queue is as follows. The states can be
combined, and each row applies.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - State when the slice takes the command
     - Outcome seen by the host
   * - Idle: no open run, u = 0, no event of the queue outstanding, CQ
       armed or not
     - No line, no event. The CQ ends disarmed with generation g + 1 and
       no pending event. EVENT_DISCARDED does not change.
   * - Open run staged in the slice
     - The run is written as any closed run at the next positions of the
       old ring, with the old base, size, layout and owner bits. u > 0,
       and the final event (kind 0, count u, generation g, producer index
       of the old ring after the run) is decided as in the rows on arm
       state below. Its flush mark covers the run, so it is written after
       the run's lines.
   * - Runs closed and their flushes in the flush FIFO or the writer
     - They are written at their old addresses in the old ring. The final
       event, if u > 0, is written after them, because its flush mark and
       the queue's last line in the writer's order table hold it back.
   * - CQ armed, u > 0
     - The final event is written to the old EQ with generation g and
       count u. The consumer passes it over, since it arrives after the
       command, and adds u to CONSUMER_DISCARDED.
   * - CQ disarmed with or without a pending event, u > 0
     - The final event joins the pending event (count added, producer index
       and flush mark the newest), and the command drops the pending event
       and adds its count to EVENT_DISCARDED.
   * - CQ disarmed with a pending event, u = 0
     - The command drops the pending event and adds its count to
       EVENT_DISCARDED.
   * - Event requests of the queue in the slice's event FIFO or the event
       unit's holding entries
     - Decided before the command under the old EQ and generation g, each
       written (CQ armed) or joined to the pending event (CQ disarmed),
       which the command then drops and counts.
   * - Events of the queue written or posted and not yet taken by the
       consumer
     - Written with generation g to the old EQ. The consumer passes each
       over when it takes it and adds its count to CONSUMER_DISCARDED. An
       event for a full or disabled EQ is dropped and counted in
       EVENT_DISCARDED.
   * - Events of the queue in the consumer (event buffer, issuer, checker)
     - Events in the event buffer are passed over when issued. The event
       in the issuer and the events in the checker are cancelled (section
       Queue state). Either way the completions not checked are added to
       CONSUMER_DISCARDED, and no CQ doorbell of the old ring is sent.
   * - Arm pending: a register or consumer doorbell with the arm bit taken
       before the command, its arm still in the pending-arm table or the
       arm FIFO
     - The command waits in the register block until the arm has left the
       arm FIFO, so the arm is decided first and acts on the old
       configuration (writes the pending
       event with generation g, or arms the CQ), and the command then
       leaves the CQ disarmed. No arm taken before the command arms the CQ
       after it.
   * - Arm sent by the host after the register response
     - Decided after the command. It arms the new configuration, and the
       first event of the new ring carries generation g + 1.

The command completes, and its register write is answered, only when the
event unit has decided its request, so it can wait while the event unit is
held (arms first, an EQ configuration pending, its output FIFO full behind
the writer). During the 1,024-cycle sweep of the arm state after an engine
reset, configure and disable requests are taken in place of sweep steps, so
a host can configure and arm queues then. Arms and events wait for the end
of the sweep.

The generation of a CQ is 0 after the device is configured, and each command
adds one to it, modulo 64. It does not depend on the order or number of
commands to other CQs, so configuring every CQ again in any order gives each
one a generation it did not have at its previous configure. It repeats only
after 64 commands to the same CQ.

Engine reset and configure in power-up order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine reset loses the staged completions, open runs, event requests,
pending events and arms of every queue, and clears EVENT_STATUS,
EVENT_DISCARDED and the consumer with its counters. It keeps the generation
and EQ of every CQ in the event unit and the epoch of every EQ in the register
block, and host memory keeps the lines and entries written before it. A host
that then configures every EQ and CQ with the same commands as after power-up
sees the following.

* Each EQ configure gives the EQ its epoch plus one. The consumer polls the
  EQ from index 0 and takes only entries with the new epoch, so the entries
  written before the reset read as not written, whatever their owner bits.
  The first entry taken is the first one that the event unit writes after
  the configure.
* Each CQ configure gives the CQ its generation before the reset plus one,
  so events of earlier generations that the consumer might still take are
  passed over.
* Event writes and line writes whose first burst an SDRAM controller had
  issued before the reset are still made (section Engine reset and operations
  already taken).
  They carry the old epoch and generation and are never taken as current.
* The completion accounting of *olenek-cqe specification*, section
  Completion accounting, holds for the completions accepted after the reset.

Arm and events
--------------

* A re-arm racing a moderation event (an event request and an arm for a
  disarmed CQ in the same cycle). The event is taken first and becomes
  pending, then the arm writes it. One event is written and the CQ is left
  disarmed.
* An event request and an arm for an armed CQ in the same cycle. The event is
  written and disarms the CQ, then the arm arms it again.
* A CQ doorbell with the arm bit. The slice takes the consumer index first,
  and the arm reaches the event unit one cycle later.
* An event and an EQ doorbell for one EQ. The order is free. An event that
  finds the EQ full is dropped and counted.
* An EQ configuration and events for that EQ. The configuration waits until
  no event is in flight in the event unit, so every event is written with
  either the old or the new configuration.
* Arms and events for different CQs do not affect each other, and the order
  in which they are taken is free.
* Event requests of the four slices. Each slice hands its requests to the
  event unit over event_valid, event_request and event_ready, where
  event_ready comes from a flip-flop and is high while the slice's skid
  entry in the event unit is empty. A slice can hand over one request per
  cycle while the event unit takes them, and at most two beyond those taken
  when it stops taking. The requests of one slice are applied in the order
  of its event FIFO, and the order between slices is free. event_ready is
  low during an engine reset, which empties both entries.
* Every arm is kept, whatever the rate of arms and however long the event
  unit cannot take them. An event request for the CQ that is in the holding
  entry of its slice when the arm is at the head of the arm FIFO is applied
  no later than the arm. A request behind an older one of its slice, in the
  skid entry or still in the slice's event FIFO, can be applied after the
  arm.
* Arms that arrive while the event unit sweeps its arm state after an engine
  reset (1,024 cycles) take effect after the sweep.
* Two or more arms to one CQ that arrive while the first of them still waits
  act as two arms in a row. A pending event, if there is one, is written, and
  the CQ ends armed.

Host memory
-----------

The writer merges, in turn, the flushes of the four slices and the event
writes. It merges both lines of a flush before the next job, takes an event
only after the flush named by its flush mark has been merged, and pushes the
writes to the chips in merge order. Lines of two slices and an event bound
for one chip are therefore issued by that chip in merge order. A line whose
predecessor in its queue is on the other chip is held, together with
everything behind it on its chip, until the other chip has issued the
predecessor or has reached the snapshot of its sent count taken when the line
was merged. An event is held the same way on the last line of its queue. The
exact test is ordering rule 3 of the specification. Event entries of one EQ
on different chips can become visible out of index order. A host takes them
in index order by their owner bit and epoch, as the consumer does.

Consumer reads do not take part in the merge. A read enters the request FIFO
of its chip between two pushed writes and is ordered only against the write
requests already pushed to that chip. A read and a write of one line that is
merged but not yet pushed are in free order. The read returns either the old
contents or the written line, and the owner bit of the line tells them apart.
A read taken after the write has been pushed returns the written data. The
consumer reads a CQ line only after it has read back an event that covers the
line, by which time the line write has been issued, so it never races the
write of that line. Rings that overlap are a configuration error, and their
lines are written in merge order.

Consumer
--------

* A CQ configure or disable and events of that queue in the consumer. The
  command reaches the consumer after the event unit has applied it, and
  cancels the events being read or checked, as given under Queue state.
  Events not yet started carry the old generation and are passed over. The
  completions of both are added to CONSUMER_DISCARDED.
* An EQ configure and a poll of that EQ in flight. The data of the poll is
  discarded, and the EQ is polled again from index 0.
* A memory reset with consumer reads outstanding. They are requested again
  when the memory unit takes reads again, as given under Memory restart.

Register bus
------------

* A register CQ doorbell, configure or disable and a consumer CQ doorbell.
  They share one slice operation path. A register operation offered while
  no operation is pending is issued at once and a consumer doorbell of the
  same cycle waits. A register operation offered while a consumer doorbell is
  pending waits until the slice takes the doorbell (and its arm is issued),
  and is then issued before any further consumer doorbell. The register
  response of a doorbell follows when its slice takes it, and that of a
  configure or disable when the event unit has applied it. No consumer
  doorbell is taken from the issue of a configure or disable until three
  cycles after it has been applied (section Reconfiguration).
* A register EQ_DOORBELL write and a consumer EQ doorbell in one cycle. The
  register write is taken first and the consumer doorbell one cycle later. A
  host that writes EQ_DOORBELL for an EQ that the consumer polls makes the
  two consumer indices disagree.
* A read of a counter in the cycle in which it changes returns the value
  before or after the change, and the order is free.
* A write of TRACE_CONTROL, TRACE_SELECT, TRACE_TRIGGER or TRACE_POST
  applies to handshakes from the engine cycle after the write. A handshake of
  the two cycles before the write may still be captured under the old
  settings, and the order is free.
* A write of TRACE_CONTROL in the cycle in which the trace stops capture
  itself. The written run bit is kept, and stopped is set unless the write
  also clears.
* A clear in a cycle in which an entry is written. The entry is written and
  the pointer advances, but entries reads 0 after the clear.

Reconfiguration against timers and reclaims
-------------------------------------------

* A timer operation and a configure of one queue. The timer is taken first
  (section Slice admission) and acts on the old configuration. The
  configure clears the deadline, and a timer operation taken after it finds
  no unsignaled completion and makes no event.
* A reclaim and a configure of one queue. The reclaim is taken first and
  closes the open run, which is written with the old configuration. A reclaim
  taken after the configure closes a run only if the open run of the queue
  holds the buffer that the reclaim names. It can then close a run of the new
  configuration early, which is written as any closed run, so the order is
  free.
* An EQ configure and events of that EQ that the event unit has already
  posted to the writer. They are written at the entries computed with the old
  base and size, after the configure. The host therefore reconfigures an EQ
  only while no CQ mapped to it can raise an event.

Trace and consumer clears
-------------------------

* A handshake of the trigger kind that loses the priority to another in its
  cycle. It is counted in TRACE_LOST and does not trigger, because only the
  entry that the priority chooses in its cycle can be the trigger entry.
* stop_when_full and a run that starts with entries at 8,192. The trace
  stops only on the entry that makes entries 8,192, so such a run is not
  stopped by a full trace. A clear written with the start avoids this.
* A CONSUMER_CONTROL write with clear set in the cycle in which a clear
  starts. The clear bit is set again, and a second clear follows the first.
* A count of a consumer counter in the cycle in which a clear starts. The
  clear wins and the count is lost.

Block RAM reads that meet a write
---------------------------------

A block RAM read of the word written at the same clock edge returns an
undefined word on the device. The table gives every block RAM in which such a
read can happen. In the staging memory, the flush and event FIFOs, the
opening order, the record FIFO and the writer's order table, replay log and
release queues a word is never read at the edge that writes it. LUT RAM reads
return the stored word until the write edge.

===================  =================================  =================================================
Memory               Read that meets the write          Outcome
===================  =================================  =================================================
slice context        admission read of a queue at the   the newest write of the queue replaces the word
                     write of that queue                read, and its SECDED flags are not counted
slice deadlines      scanner read at a write of the     the read is dropped, and the next pass reads the
                     entry                              new deadline
event unit arm       admission read of a CQ at the      the newer of the last two writes of the CQ
state and CQ to EQ   decision write of that CQ          replaces the word, and its flags are not counted
map
consumer position    host read of 0x0087 to 0x0089 at   the read waits for a cycle without such a write
and totals           a write of the selected queue
consumer totals      checker read of the queue of a     the read waits for a cycle without a configure
                     job at a configure write of that   write, and is not made while a host read waits
                     queue
consumer ring and    issuer read of the queue of an     the read waits for a cycle without a configure
position             event at a configure write of      write. No writeback or sweep step meets it,
                     that queue                         because no event is issued for a queue with a job
                                                        in the checker or during the sweep after reset
trace                trace read of an entry at the      undefined entry, which word 4 can mark as
                     engine edge that overwrites it     corrected or uncorrectable, or not at all
                     (run 1 after a wrap)
===================  =================================  =================================================

Memory reset
------------

A memory reset meets every operation of the memory unit in flight.

=============================================  =======================================================
In flight when the memory reset is asserted    Outcome
=============================================  =======================================================
write burst on the SDRAM pins                  completed
line or event write pushed to a chip and not   written again in full after the power-up sequence,
issued, or cut between its two bursts          in the original order of its chip
line or event write not yet pushed             pushed after the reset as usual
consumer line read or poll not fully returned  requested again with the same tag (section Memory
                                               restart)
consumer read waiting to be taken              kept, and taken after the reset
group received but not committed               discarded, and replayed by the stimulus board
link counters, committed records, SDRAM        kept, the SDRAM contents if the reset ends within the
contents                                       time given in the clock and reset plan
=============================================  =======================================================

Engine reset and operations already taken
-----------------------------------------

An engine reset after the engine side has taken a write answers it with
status 1, as given under Register access and resets, and returns the engine
domain to its reset state. A line or event write that the write caused and
whose first burst an SDRAM controller has already issued is still made whole.
Requests that have not started on the SDRAM pins are dropped, and refresh goes
on through the reset.

Meeting points and their tests
------------------------------

The table lists every meeting point of this section with the tests that
exercise it. A test named here makes the two requests meet under traffic. It
forces the exact cycle only where the entry says so. Scenarios are those of
the top-level testbench, and tb_* names are unit testbenches.

===============================================  ==========================  ===============================================
Requests that meet                               Outcome under               Exercised by
===============================================  ==========================  ===============================================
doorbell and completion, one queue               Slice admission             tb_slice (completion right behind the doorbell
                                                                             that makes room for it)
configure or disable and completion              Slice admission,            host_requests_meet, consumer_reconfigure,
                                                 Reconfiguration             tb_slice (open run flushed with the old ring)
timer and completion                             Slice admission             tb_slice and host_timer_moderation, not in one
                                                                             cycle
release and allocation of buffers                Slice admission             tb_slice (random traffic, slow writer)
reclaim and completion, one queue                Slice admission             tb_slice (reclaim that finds its run replaced),
                                                                             reclaim_after_burst
configure and pending event                      Reconfiguration             host_requests_meet
configure and armed CQ                           Reconfiguration             host_requests_meet
configure and arm waiting in the event unit      Reconfiguration             none
configure and event request in flight            Reconfiguration             tb_configure_hold (directed, writer running
                                                                             and stopped), tb_slice (configure request
                                                                             behind an event request)
engine reset, then configure in power-up order   Reconfiguration             consumer_reset_engine, without stale entries
                                                                             of the same owner bit placed on purpose
configure and timer, configure and reclaim       Reconfiguration against     none
                                                 timers and reclaims
EQ configure and posted events                   Reconfiguration against     none
                                                 timers and reclaims
event request and arm, one CQ, one cycle         Arm and events              tb_event_unit (re-arm race, armed then
                                                                             request, directed), host_arms
doorbell with the arm bit                        Arm and events              host_arms, host_arms_all
event and EQ doorbell, one EQ                    Arm and events              host_requests_meet, not in one cycle
EQ configure and events in flight                Arm and events              tb_event_unit (applied once nothing is in
                                                                             flight), eq_configure_during_sweep (three EQ
                                                                             configures during the arm-state sweep)
event requests of the four slices                Arm and events              tb_event_unit (port checks, writer stopped)
arms while the event unit is held or clears      Arm and events              tb_event_unit (directed)
two arms to one CQ while the first waits         Arm and events              tb_event_unit (directed)
flushes of the slices and events on one chip     Host memory                 dr01_four_queues, tb_cqe_memory (ordering
                                                                             checks)
consumer read and a merged, unpushed write of    Host memory                 none
one line
CQ configure and events in the consumer          Consumer                    consumer_reconfigure
EQ configure and a poll in flight                Consumer                    eq_configure_at_poll (configure aimed at the
                                                                             cycle in which a poll of that EQ starts)
memory reset and consumer reads                  Consumer, Memory reset      consumer_reset_memory, tb_consumer
register and consumer CQ operations              Register bus                tb_bridge (consumer doorbells meeting register
                                                                             doorbells and commands)
register and consumer EQ doorbells               Register bus                none
counter read as it changes                       Register bus                free order, no test needed
trace settings written during capture            Register bus                none
TRACE_CONTROL write as capture stops             Register bus                none
trace clear as an entry is written               Register bus                none
trigger entry that loses the priority            Trace and consumer clears   none
stop_when_full at 8,192 entries                  Trace and consumer clears   none
consumer clear and counted events                Trace and consumer clears   tb_consumer (clear keeps rings and indices),
                                                                             not in one cycle
block RAM reads that meet a write                Block RAM reads that meet   make sim-collision for the slice context,
                                                 a write                     deadlines, arm state and consumer queue reads;
                                                                             consumer_reads_meet_writes (checker read aimed
                                                                             at a configure write) with a monitor of the
                                                                             consumer memories in every scenario; none for
                                                                             the trace
memory reset and operations in flight            Memory reset                reset_memory, reset_memory_events,
                                                                             reset_memory_sweep, consumer_reset_memory,
                                                                             sdram_both_resets_lines (memory reset
                                                                             alone), tb_cqe_memory
engine reset and a register access               Register access and resets  host_reset_access, tb_bridge (access around
                                                                             the end of the engine reset, swept)
engine reset after a write was taken             Engine reset and            sdram_engine_reset_traffic (whole lines),
                                                 operations already taken    sdram_both_resets_traffic,
                                                                             sdram_both_resets_lines (whole lines in every
                                                                             order of setting and clearing both soft
                                                                             resets), with DQM beats, refresh and CKE
                                                                             checked by the SDRAM models
slice clearing and a register operation          Register access and resets  none
bridge reset with an access open in the engine   Register access and resets  crossing_bridge_reset_waiting (configure
                                                                             waiting for the arm-state sweep)
trace read while capture runs, engine reset      Trace reads                 tb_trace (reads while capture runs, engine
during a trace read                                                          reset during a trace read)
===============================================  ==========================  ===============================================

Register access and resets
--------------------------

An access to a register of the engine domain while that domain is in reset,
and for at least three engine cycles after the reset ends, is refused. A
write is ignored, a read returns the data word 0, and the status of the
command (the write response or the status word of the read) is 1. The bridge
side of the register crossing gives this answer itself, so the bridge never
waits on a domain in reset. After the reset the engine side waits three
cycles for its synchronizer to refill and then for any request left from
before the reset to drop. Only then does it report itself up, and the bridge
sees that through a two-stage synchronizer. An access that the engine has
taken when its domain enters reset is also refused. CONTROL is served at any
time and is never refused. The link counters are readable through a memory
reset and keep their values. LANE_LOCK stays readable, but it reads 0 during
a memory reset, because that reset restarts the link PHY and the lanes find
word lock again after it. STATUS bits 4:3 read 0 during a memory reset.
After a bridge reset, the next access waits until an access that the engine
side took before the reset has completed there, and the answer of that older
access is discarded.

A CQ doorbell, configure or disable for a slice that is clearing its contexts
after an engine reset (256 cycles) completes when the slice takes it after
the clearing.

Trace reads
-----------

A trace read carries in bits 13:0 of its address word the pointer S of its
first entry, and bits 15:14 are ignored. The bridge side of the trace keeps
its own copy P of the write pointer, which crosses from the engine clock as
a Gray code and lags the engine by up to about eight bridge cycles. When the
command is decoded, D = (P − S) modulo 16,384 is formed. The response count n
is the smaller of the command's count and D, and n is 0 when D exceeds 8,192,
when the bridge side of the trace is in reset (CONTROL bit 4 or a bridge
reset), or when the engine side of the trace is not up. A trace read that the
trace takes in the first cycle after its bridge side leaves reset also returns
n = 0. Every trace read after a bridge reset returns entries, because the
bridge cannot bring a whole command in sooner. After a write that clears
CONTROL bit 4, a trace read taken within six bridge cycles of that write
returns n = 0. The n entries
returned are those with the pointers S to S + n − 1, each as five words:

====  ===================================================================
Word  Content
====  ===================================================================
0     entry bits 15:0
1     entry bits 31:16
2     entry bits 47:32
3     entry bits 63:48
4     bit 15 uncorrectable (double-bit error), bit 14 corrected (single-bit
      error), bits 13:0 the pointer of the entry
====  ===================================================================

Entries written after the sample of P are not returned by the command. A
trace read returns whatever the trace holds at those pointers, so the host
reads the pointer and the entry count from TRACE_STATUS and asks only for
captured entries.

The reader reads each entry from trace index p modulo 8,192 when it reaches
it, so while run is 1 capture can overwrite an entry between the sample of P
and its read. Let P' be the pointer of a TRACE_STATUS read made after the
response. For the entry with pointer p the host sees:

1. the entry with pointer p, if (P' − p) modulo 16,384 is at most 8,192;
2. otherwise, the entry with pointer p or one with pointer p + 8,192 × k for
   some k ≥ 1, or, where the read met the write of that index in the same
   cycle, an undefined word, which may carry either error flag.

Word 4 always carries p. Rule 1 holds because the entry with pointer
p + 8,192 is written one engine cycle after the pointer passes p + 8,192, and
it requires fewer than 8,192 entries to be captured between the sample and
the TRACE_STATUS read. A host that reads a running trace therefore reads
TRACE_STATUS after each trace read and keeps only the entries of rule 1. A
host that clears run first sees the entry of every pointer, because nothing
is written after the stop.

The engine side of the trace reports itself up four engine cycles after its
reset ends, and the bridge side sees that through a two-stage synchronizer.
An engine reset during a trace read does not stop it, because the entries are
read on the bridge clock, but the following commands return n = 0 until the
engine side is up again, with its pointer restarted at 0. CONTROL changes
only between commands, so the bridge side of the trace cannot enter reset
during a trace read except through a bridge reset, which discards the
response.
