==========================================
olenek-cqe completion queue engine
==========================================

Design
======

olenek-cqe carries the completion queue engine of the NIC on an LFE5U-85F
(speed grade 7, CABGA554) with the engine clock at 50 MHz. Completion records
arrive from the stimulus board on 20 LVDS lanes. The link receiver aligns,
decodes and checks them and commits them group by group into the record FIFO.
Dispatch routes each record by queue number to one of four queue slices of 256
completion queues (CQs). A slice reads and updates the context of the queue,
merges the record into the open run of the queue in its staging SRAM and
decides when the run is flushed. The memory writer merges the flushed lines of
the four slices and the event writes into one order for two SDR SDRAMs that
stand in for host memory, and passes the consumer reads to the SDRAMs beside
that order. The event unit posts an entry to one of 64
event queues (EQs) when moderation allows and the CQ is armed, and only after
every line that the event covers has been issued to the SDRAM. A host-side
consumer in the same device reads events and entries back, expands and checks
them and returns doorbells. A 16-bit USB FIFO bridge carries register access
and trace readout.

The engine is ASIC RTL in SystemVerilog. Every memory, clock gate and the
timer divider is instantiated through a wrapper, so that the same source maps
to EBR, clock enables and a tick enable when the macro ``CQE_FPGA`` is set.
Every block RAM holds SECDED code words of up to 64 data bits, and so do the
EQ tables in LUT RAM of the event unit. The decoder of the wrappers forms the
syndrome and the parity of the lower half of the code word as trees of 4-input
XOR pieces that the sums share, three levels deep for 64 data bits, and
decodes {lower parity, syndrome} in 4-bit pieces into flags that all data bits
share, so that a bit is corrected by one lookup five LUT levels behind the
RAM. With ``CQE_FPGA`` every piece is placed as a LUT of its own, because the
mapper otherwise chains the trees. ``make secded-equiv`` proves both forms
equal to the plain per-bit compare for every width from 1 to 64 bits. The
single-bit corrections and double-bit detections are counted per unit, and
what a double error does in each memory is given under SECDED errors. The
memories of the slices and the event unit are listed under Block RAM and
logic. The pending-arm table of the event unit and the LUT RAM tables of the
consumer have no check bits, which is listed under Known weaknesses. The
formats below are defined as packed types in the package ``cqe_pkg``.

The signals at the ports and the registers are specified in *olenek-cqe
interface*. The findings of the design review and their tests are listed in
*olenek-cqe design review*.

Block RAM output register
-------------------------

The dual-clock memory wrapper ``cqe_mem_dual`` and the asynchronous FIFO
``cqe_async_fifo`` take a parameter ``OUTPUT_REGISTER`` (default 0). With 1
the wrapper uses the output register of the block RAM (DP16KD with
``REGMODE_B`` set to ``OUTREG``). The speed grade 7
database gives 0.78 to 0.86 ns from clock to output with it and 4.80 to
5.05 ns without it (run record *Memory clock, third closure out of
context*).

=====================  ====  ==========================================================
Port                   Dir   Use with ``OUTPUT_REGISTER`` = 1
=====================  ====  ==========================================================
read_enable            in    reads the word at read_address into the first read stage
read_output_enable     in    moves the first read stage into the output register, which
                             otherwise holds its word (default 1, unused with 0)
read_data              out   the decoded output register
read_single,           out   the SECDED flags of the output register, asserted in the
read_double                  cycle after read_output_enable
=====================  ====  ==========================================================

The error counters count each word once, in the cycle after it is moved
into the output register, however long it stays there. With ``CQE_FPGA``
the wrapper places the block RAMs itself in synthesis, written on port A and
read on port B, because Yosys does not infer the output register. Up to 512
words the blocks are 36-bit pseudo dual port memories. The low half of a
36-bit word leaves on the port A pins, so both ports need ``REGMODE`` set.
Deeper memories use blocks of 18 bits (up to 1,024 words) or 9 bits (up to
2,048 words), which read on port B alone. The wrapper then takes at most
2,048 words. A simulation uses the primitive only where it defines
``CQE_PRIMITIVE_MODELS`` and compiles the DP16KD model, and otherwise the
same two stages in plain code, which is also the form that ``make lint``
checks.

In the FIFO the output register is the head and the first read stage holds
the word behind it. Whether the memory holds words not yet fetched is a
register, set each cycle by comparing the synchronized Gray write pointer
with the Gray codes of the read pointer before and after the fetch of that
cycle, so a fetch depends on four flops only. The flag lags the synchronized
write pointer by one cycle. A word written into an empty FIFO therefore
reaches the head five read cycles after its Gray pointer leaves the write
side (two synchronizer flops, the flag, the read stage and the output
register), against three cycles in a FIFO without the output register. Once
words are waiting the FIFO delivers one word per cycle.

The FIFO in flops takes a parameter ``EMPTY_REGISTER`` (default 0). With 1
the same registered flag decides a fetch, and the word at the read pointer
leaves the LUT RAM as before, so a word written into an empty FIFO reaches
the reader one cycle later than with the default. In both forms with the
registered flag the read count is formed from the converted write pointer of
the cycle before, so it lags the synchronized pointer by one cycle like the
flag, and never shows a word that the flag does not.

The write-beat FIFO of each chip and the four trace banks set
``OUTPUT_REGISTER``, the trace banks with read_output_enable held high. Only
the link lane FIFOs set ``EMPTY_REGISTER``. The record FIFO and the read-data
FIFO of the memory unit keep the defaults.

Clock gates
-----------

The clock gate wrapper ``cqe_clock_gate`` stops the clock of a register bank
that loads rarely. In the ASIC form it is a latch-based gate: the enable is
latched while the clock is low and the latch output is ANDed with the clock
into ``gated_clk``, while ``clock_enable`` is tied high. With ``CQE_FPGA``
``gated_clk`` is the clock itself and ``clock_enable`` carries the enable, so
the gate becomes a flop enable. Every register behind a gate is clocked by
``gated_clk`` and written only while ``clock_enable`` is high, so that it
loads in the same cycles in both forms. ``test_enable`` is tied low, because
the design has no scan. No gate is placed on the slice pipeline, the event
unit or the memory clock.

============  ==================  ====================  ========================  ==============================
Gate          Unit                Enable                Registers behind it       Saved
============  ==================  ====================  ========================  ==============================
capture_gate  trace capture       run, or a write of    T0 tap fields of the 16   784 flops idle while capture
                                  TRACE_CONTROL         sources (704 bits), the   is off, as it is after reset
                                                        T0 time stamp (16 bits),
                                                        T1 entry (64 bits)
beat_gate     host-side consumer  read_data_valid       read beat register (128   128 flops idle in every cycle
                                                        bits)                     without a returned beat, and
                                                                                  while the consumer is disabled
============  ==================  ====================  ========================  ==============================

The capture gate opens on a write of TRACE_CONTROL as well as on run. A
handshake offered in the cycle of the write that sets run is registered in T0
then and written in T1, and a gate opened by run alone would write it with
the fields of an older handshake. The trace and consumer unit testbenches are
built once in each form. They compare the registers behind the gate in every
cycle in which these change and check that the registers hold in every cycle
with the gate closed.

Formats
=======

Completion record
-----------------

A record is 128 bits. Byte 0 of the record is bits 7:0, and it is sent first
on the link.

============  ============  ==================================================
Bits          Field         Use
============  ============  ==================================================
9:0           cq            completion queue, bits 9:8 select the slice
11:10         source        0 transport, 1 DMA, other values are compared only
19:12         opcode        run field
27:20         status        run field
51:28         flow          run field
67:52         wqe_counter   per completion
91:68         byte_count    per completion
107:92        checksum      per completion, mini layout 0
123:108       flow_hash     per completion, mini layout 1
127:124       reserved      carried in full entries, ignored otherwise
============  ============  ==================================================

Runs
----

A run is a sequence of completions to one CQ with equal source, opcode,
status and flow. A run of one is written as one full entry line. A run of two
to eight is written as a title line followed by one mini slot line, at two
consecutive ring positions. A run is capped at eight, so the title always
carries its final length.

Host memory lines
-----------------

Host memory is written in lines of 64 bytes. Word w of a line (w = 0 to 7) is
bytes 8w to 8w+7, little endian. Bits 63:56 of word 7 of every line hold the
trailer.

=======  ======  ===========================================================
Bits     Field   Value
=======  ======  ===========================================================
63       owner   ring pass marker, see below
62:61    kind    0 full entry, 1 title entry, 2 mini slot
60       layout  mini layout of the queue, 0 checksum, 1 flow hash
59:56    count   1 for a full entry, run length 2 to 8 for a title, number of
                 valid mini-entries for a mini slot
=======  ======  ===========================================================

The owner bit of the line at producer index i of a ring of 2\ :sup:`n` lines
is the inverse of bit n of i. It is 1 on the first pass, after configuration,
and toggles on each pass. Memory is zero after power-up, so an unwritten line
reads as not owned.

Bit 63 of word 6 is the poison bit. It is 1 in a line built from a staging
word with a double error (section SECDED errors) and 0 otherwise, and it lies
in bits that are zero in every line kind.

Full entry. Words 0 and 1 hold the record (word 0 = record bits 63:0). Words
2 to 6 are zero apart from the poison bit. Word 7 holds the trailer and is
zero below it.

Title entry. Word 0 holds the title word below. Words 1 to 6 are zero apart
from the poison bit, and word 7 holds the trailer.

=======  ======
Bits     Field
=======  ======
1:0      source
9:2      opcode
17:10    status
41:18    flow
51:42    cq
63:52    zero
=======  ======

Mini slot. Word i holds mini-entry i of the run (i = 0 to 7). Mini-entries
past the run length are zero. Bits 63:56 hold the trailer in word 7 and are
zero in words 0 to 6, except for the poison bit.

The mini layout is chosen per queue by the layout bit of CQ_CONFIG_RING when
the queue is configured, and every line of the queue carries it in its
trailer, full entries and titles included. Layout 0 places the record's
checksum in bits 55:40 of each mini-entry, and layout 1, added in the second
release, places its flow_hash there. The other fields of a mini-entry are the
same in both layouts.

=======  ===========  ===============  ===============
Bits     Field        Layout 0         Layout 1
=======  ===========  ===============  ===============
15:0     wqe_counter  wqe_counter      wqe_counter
39:16    byte_count   byte_count       byte_count
55:40    tail         checksum         flow_hash
63:56    trailer      word 7 only      word 7 only
=======  ===========  ===============  ===============

A run therefore carries only the tail field of its layout. The other field
and the reserved bits of its completions are not written to host memory,
while a full entry holds the whole record in either layout.

Staging keeps the first completion of a run as a full entry row (the whole
full entry line, trailer included with count 1) and completions 2 to 8 as
mini-entries 1 to 7 in lanes 1 to 7 of the mini row. Lane 0 of the mini row is
unused. The writer builds the title and mini-entry 0 from the full entry row
and the length in the flush request, so no staging lane is written twice in
one cycle. The slice takes the tail of mini-entries 1 to 7 by the layout in
the queue's context, and the writer takes the tail of mini-entry 0 by the
layout bit of the flush request, which is the layout of the context when the
run was closed. A configure closes the open run before it writes the new
layout (section Flush decision), so the lines of one run never mix layouts.

Event entry
-----------

An event entry is 16 bytes. Entry j of an EQ line is bytes 16j to 16j+15.

========  ==============  =================================================
Bits      Field           Value
========  ==============  =================================================
9:0       cq              queue that the event reports
15:10     generation      generation of the CQ, from its last configure or
                          disable (section Arm state and event writes)
28:16     producer_index  CQ producer index after the lines the event covers
31:29     zero
35:32     kind            0 completion, 1 ring full
51:36     count           completions that the event reports, modulo
                          2\ :sup:`16`
67:52     epoch           epoch of the EQ, the number of its configures
                          modulo 2\ :sup:`16`
126:68    zero
127       owner           inverse of bit n+2 of the EQ producer index, for an
                          EQ of 2\ :sup:`n` lines
========  ==============  =================================================

The count of an event is the number of completions accepted for the CQ since
its previous event request. An event that was pending in the arm state
reports the completions of every request that it stands for. An entry is
current only when its owner bit is that of the pass and its epoch is the
EQ's epoch, so an entry left in host memory by an earlier configuration of
the EQ, also one written before an engine reset, never reads as written.

Link slot and group
-------------------

Each lane carries one 8b/10b symbol per 20 ns. The 10-bit code is sent bit
``a`` first, and IDDRX2F output Q0 is the earliest of its four bits. The
encoder block takes code bit 0 as bit ``a``, and a disparity of 1 on its ports
is RD+. A slot is one symbol from every lane, and lane i carries byte i of the
slot. A group is 16 slots (320 bytes). Group byte b is in slot b/20 on lane b
mod 20. The group is divided into 20 positions of 16 bytes, position p being
bytes 16p to 16p+15. Position 0 is the header. Positions 1 to 19 each carry
one record (record byte 0 first) or idle (16 K28.5). A position that mixes
control and data characters, or a control character anywhere else, is a
misplaced control character.

========  ===========  ==================================  ==================
Position  Group bytes  Slots and lanes                     Content
========  ===========  ==================================  ==================
0         0 to 15      slot 0, lanes 0 to 15               header
1         16 to 31     slot 0 lanes 16 to 19, slot 1       record or idle
                       lanes 0 to 11
2         32 to 47     slot 1 lanes 12 to 19, slot 2       record or idle
                       lanes 0 to 7
19        304 to 319   slot 15, lanes 4 to 19              record or idle
========  ===========  ==================================  ==================

Group header
------------

=======  ================  ================================================
Bytes    Field             Value
=======  ================  ================================================
0        marker            K27.7
1        zero              D0.0, not checked
2-5      sequence          sequence number of the first record of this
                           group, 32 bits, little endian
6-11     zero              not checked
12-15    crc               CRC-32 over the previous group, little endian
=======  ================  ================================================

Training pattern
----------------

=================================  =====================
Slot in each period of 16          Every lane sends
=================================  =====================
0                                  K28.3 (marker)
1 to 15                            K28.5
=================================  =====================

The marker period of 16 symbols is used for lane deskew.

Return-link message
-------------------

The return link has two lanes at 250 Mb/s, 8b/10b coded, with a forwarded
clock. A message is six symbols per lane (240 ns), sent back to back.

======  ============  ==========================================================
Symbol  Lane 0        Lane 1
======  ============  ==========================================================
0       K28.5         K28.5
1       status        limit byte 0
2       ack byte 0    limit byte 1
3       ack byte 1    limit byte 2
4       ack byte 2    limit byte 3
5       ack byte 3    crc
======  ============  ==========================================================

Status bit 0 is 1 while the link is running, and bits 7:1 are zero. The
acknowledgement is the committed record count. The limit is the number of
records read by dispatch plus 512. Both are 32 bits, little endian. The
stimulus board sends record s only while s is below the limit, and replays
from the last acknowledgement it received.

Check codes
-----------

===========  ==================================  ======================================
Code         Definition                          Coverage
===========  ==================================  ======================================
header CRC   CRC-32 of IEEE 802.3: polynomial    the 320 bytes of the previous group
             0x04C11DB7, reflected, initial      in group byte order, K27.7 taken as
             value 0xFFFFFFFF, final inversion,  0xFB and K28.5 as 0xBC, header CRC
             check value 0xCBF43926, CRC byte    included
             0 = CRC bits 7:0
message CRC  CRC-8: polynomial 0x07, initial     status, ack bytes 0 to 3, limit
             value 0, not reflected, no final    bytes 0 to 3, in that order
             inversion, check value 0xF4
===========  ==================================  ======================================

The first header after training carries CRC 0, and its CRC is not checked.

Bridge command framing
----------------------

The bridge carries 16-bit words in both directions. A command starts with a
header word and an address word.

===============  ==========  =========  ===================================
Word             Bits 15:12  Bits 11:8  Bits 7:0
===============  ==========  =========  ===================================
command header   op          tag        count
response header  0x8 + op    tag        status (write) or count (reads)
read status      0xC         tag        status
===============  ==========  =========  ===================================

====  ============  ================================  ==========================================
op    Command       Host sends after the header       Device answers
====  ============  ================================  ==========================================
1     write         word address, then count pairs    header with status
                    (low half, high half) for
                    consecutive addresses
2     read          word address                      header with count, then count pairs
                                                      (low half, high half), then the
                                                      read status word
3     trace read    trace start index                 header with count, then five words per
                                                      entry
====  ============  ================================  ==========================================

A header with any other op is answered with {0xF, tag, 0} after its address
word. Status 0 means that every access of the command completed. Status 1
means that at least one access found the engine domain in reset and was
ignored, or returned the data word 0. The register fields and the outcome of
each access are given in *olenek-cqe interface*.

The bridge asserts a strobe only when the flag sampled after the previous
transfer shows the device ready. The flags reach the logic two cycles after a
transfer edge, so strobes of one direction are at least three cycles apart
and each direction carries at most 33.3 M words/s.

Register map
------------

Registers are 32 bits at 16-bit word addresses.

===============  ======================  ======  =====================================
Address          Name                    Access  Content
===============  ======================  ======  =====================================
0x0000           ID                      RO      0x43514531
0x0001           CONTROL                 RW      soft resets
0x0002           STATUS                  RO      PLL lock, link running, SDRAM ready
0x0003           LANE_LOCK               RO      word lock of the 20 lanes
0x0004           LINK_COMMITTED          RO      committed record count
0x0005           LINK_ERRORS             RO      code and group errors
0x0006           LINK_RETRAINS           RO      retrains and clock losses
0x0007           LINK_REPLAYS            RO      replayed records discarded
0x0010           CQ_DOORBELL             WO      CQ consumer index and arm
0x0011           EQ_DOORBELL             WO      EQ consumer index
0x0020           CQ_CONFIG_BASE          RW      ring base for the next CQ command
0x0021           CQ_CONFIG_RING          RW      ring size, layout, EQ
0x0022           CQ_CONFIG_MODERATION    RW      moderation count and time
0x0023           CQ_CONFIG_COMMAND       WO      configure or disable one CQ
0x0030           EQ_CONFIG_BASE          RW      EQ base line
0x0031           EQ_CONFIG_RING          RW      EQ size and enable
0x0032           EQ_CONFIG_COMMAND       WO      configure one EQ
0x0040 - 0x0043  SLICE_STATUS_0 to 3     RO      free buffers, open runs, dropped
0x0044 - 0x0047  SLICE_RING_FULL_0..3    RO      ring-full errors
0x0050           EVENT_STATUS            RO      events written and dropped
0x0051           EVENT_DISCARDED         RO      completions of events dropped
0x0060           ECC_SINGLE              RO      single-bit corrections
0x0061           ECC_DOUBLE              RO      double-bit detections
0x0070           TRACE_CONTROL           RW      run, trigger modes, clear
0x0071           TRACE_SELECT            RW      captured kinds, queue filter
0x0072           TRACE_TRIGGER           RW      trigger kind and queue
0x0073           TRACE_POST              RW      entries after the trigger
0x0074           TRACE_STATUS            RO      write pointer, entries, state flags
0x0075           TRACE_TRIGGER_POINTER   RO      pointer of the trigger entry
0x0076           TRACE_LOST              RO      entries lost to priority
0x0077           TRACE_TIME              RO      engine cycle count, bits 47:16
0x0080 - 0x00ff  CONSUMER_*              RW, RO  consumer control, counters and
                                                 per-queue state
===============  ======================  ======  =====================================

The register block registers each access from the register crossing once
more, together with the decode of the addresses that start doorbells,
commands and unit accesses, and acts on it one cycle later, so that no
address decode lies between the crossing's engine-side flops and the
doorbell handshakes with the consumer. It passes every access from 0x0070 to
0x007f to the trace and from 0x0080 to 0x00ff to the consumer one cycle
after that, and returns the unit's answer with status 0.

Queue context
-------------

The context of a CQ is 128 bits, stored as two SECDED words of 64 data bits
(144 bits per queue, four EBRs per slice).

========  ================  =================================================
Bits      Field             Meaning
========  ================  =================================================
23:0      run_flow          flow of the open run
31:24     run_status        status of the open run
39:32     run_opcode        opcode of the open run
41:40     run_source        source of the open run
44:42     run_length_m1     length of the open run minus one
50:45     run_buffer        staging buffer of the open run
51        run_open          a run is open
59:52     unsignaled        completions since the last event request, 0 to 255
67:60     moderation_time   microseconds after the first unsignaled completion,
                            0 = time moderation off
75:68     moderation_count  event after this many unsignaled completions,
                            0 = count moderation off
88:76     consumer_index    lines, free running modulo 2\ :sup:`13`
101:89    producer_index    lines, free running modulo 2\ :sup:`13`
119:102   base              ring base in units of 8 lines
123:120   log2_size         3 to 12, a ring of 8 to 4,096 lines
124       layout            mini layout, 0 checksum, 1 flow hash
126:125   state             0 disabled, 1 active, 2 error
127       spare             zero
========  ================  =================================================

The line address of ring position p is base × 8 + p, modulo 2\ :sup:`21`.
The lines in use are producer_index − consumer_index, modulo 2\ :sup:`13`.
The deadline of a queue is not in the context but in a separate table.

Flush request
-------------

A slice sends one flush request for each closed run.

========  ===========  =====================================================
Bits      Field        Meaning
========  ===========  =====================================================
0         line1_owner  owner bit of the mini slot line
21:1      line1_addr   line address of the mini slot, used when length > 1
22        line0_owner  owner bit of the full or title line
43:23     line0_addr   line address of the full or title line
44        layout       mini layout of the queue when the run was closed
48:45     length       1 to 8
54:49     buffer       staging buffer
64:55     cq           queue
========  ===========  =====================================================

The slice also sends event requests to the event unit through its event
FIFO. The flush mark is the slice's count of flush requests up to and
including the last one that the request covers.

========  ==============  =================================================
Bits      Field           Meaning
========  ==============  =================================================
5:0       eq              EQ of a configure (kind 2), otherwise zero
13:6      count           completions since the CQ's previous request, 0 to
                          255
29:14     flush_mark      flush count of the slice
42:30     producer_index  CQ producer index after the lines covered
46:43     kind            0 completion, 1 ring full, 2 configure, 3 disable
56:47     cq              queue
========  ==============  =================================================

A configure or disable of a CQ sends one request of kind 2 or 3 in the order
of the slice's other requests. It carries the final event of the CQ's old
configuration when count is not zero.

Queue slice
===========

Pipeline
--------

A slice takes one operation per engine cycle. The operations are completion,
timer, reclaim, doorbell, configure and disable.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
S0     admission, context read address
S1     corrected context word from the RAM, registered at the end of the stage
S2     bypass of the context from S4 and the two hold registers after S4 for
       the same queue, ring room and moderation terms
S3     decision: the context from S4 replaces the input when the operation
       ahead is for the same queue, flush decision, buffer allocation, choice
       of the staging write
S4     context write, staging write, deadline table write, flush and event
       requests, all issued from the S4 register
=====  ==========================================================================

The decision in S3 uses the context that S3 produced for the previous
operation on the same queue, through the S4 register. This one-cycle loop
sets the engine clock. A context read misses the four operations ahead of it,
so S2 takes the newest of S4 and the two hold registers, and S3 takes S4. A
read in S0 can meet the S4 write of its own queue, and the block RAM then
returns an undefined word. The second hold register replaces that word in
S2, and the SECDED flags of such a read are not counted. The flags of a
context read are registered in S1 and counted in S2 only when the word read
is the one that S2 selects and S3 does not take S4 instead, so the selects
of the bypass mask them and no compare sits on the admission. Nothing is
admitted during the reset sweep, so its writes need no compare.

Admission
---------

S0 admits in this priority: reclaim, timer, register operation (doorbell,
configure, disable), completion. A completion waits while a register
operation is offered. An operation is admitted only while the flush FIFO (64
entries) and the event FIFO (32 entries) have room for two flushes and one
event from every operation in flight, from the new one and from one more. The
room is a register computed a cycle ahead, and a cycle admits at most one
operation, so the spare operation's share covers the admission made while the
register is loaded. A completion is
admitted only while the free buffers exceed the completions in S1 to S4, so
an admitted completion never stalls. Nothing is admitted in the cycle after a
doorbell. A register operation of kind 3 is taken like the others and has no
effect. After reset the slice clears its 256 contexts, the staging rows and
the deadline table in 256 cycles and admits nothing until it has finished.

Dispatch offers the records in record FIFO order, one at a time, each to the
slice of its queue (cq bits 9:8). A slice that does not take its record holds
back the records for the other slices as well.

The four slices are instances of one module, which takes its slice number on
an input port (slice_number) and places it in bits 9:8 of the queue in its
flush and event requests. With the number as a parameter, and with each slice
kept as a unit of its own in synthesis, ABC crashed on an assertion in
abc_global.h (Abc_LitIsCompl) while mapping slice modules. Synthesis therefore
flattens the slices into the engine core, which maps without a crash, and the
utilization report counts them with the core. The synthesis flow fails when
ABC crashes on any module, because the netlist of that module cannot be
trusted.

Flush decision
--------------

For a completion to an active queue, S3 does one of the following:

1. With no open run, it takes a buffer from the free mask, writes all eight
   lanes of the full entry row and opens a run of length 1.
2. With an open run of equal source, opcode, status and flow and a length
   below 8, it writes mini-entry L (L = the old length) into lane L of the
   mini row and extends the run. A run that reaches 8 is closed.
3. With an open run that does not match, it closes the run and opens a new one
   as in case 1.

Closing a run sends a flush request and advances the producer index by the
lines of the run (one for a run of one, two otherwise). The owner bits and
addresses are taken from the producer index before the advance. The title and
the mini slot of a run may straddle the end of the ring, in which case the
mini slot is at position 0 with the toggled owner bit.

A completion that does not match the open run and also makes an event due
closes two runs in one operation, the old run and the new run of one that it
has just opened. Both flush requests are written into the flush FIFO in the
same cycle, the old run first, and the event request covers both.

Before it accepts a completion, S3 checks that producer_index −
consumer_index, plus the lines of every run open or closed by the completion,
does not exceed the ring size. The open run counts as one line at length 1
and two lines at length 2 to 8. If the check fails, the open run is closed
and flushed (its lines were counted), unsignaled and the deadline are
cleared, the queue enters the error state, a ring-full event request is sent,
and the completion is dropped and counted.
Completions to a queue in the error or disabled state are dropped and
counted. An error queue leaves that state only by a configure operation.

A configure operation closes and flushes any open run with the old context,
its layout included, so no line mixes layouts. It then writes the new fields
with both indices 0, unsignaled 0, no open run and state active, and clears
the deadline. In the same cycle it writes one event request of kind 2 into
the event FIFO, with the EQ of the new configuration, the producer index of
the old ring after the closed run and the old unsignaled as count. A disable
operation closes any open run in the same way, clears unsignaled and the
deadline, sets the state to disabled and writes a request of kind 3. A
configure is admitted like any register operation and waits for nothing in
the slice, because its request follows every earlier request of the slice
through the event FIFO (section Arm state and event writes). A doorbell sets
the consumer index in any state.

Buffers and reclaim
-------------------

The staging SRAM of a slice is a pool of 64 buffers of 128 bytes, each with a
full entry row and a mini row. It is built from eight word lanes of 72 bits
(64 data and 8 check bits), each lane two EBRs. A queue holds at most one open
run, and any number of its closed runs may wait for the writer. S3 takes
buffers from a free mask, through a short queue of ready buffers, and sees the
allocation of the operation ahead of it. The writer returns a buffer straight
into the mask once both lines of its run are reported issued, without a
pipeline slot.

A reclaim operation closes the oldest open run, in order of opening. Reclaim
operations are made, one at a time, while the free buffers plus the closed
buffers waiting for the writer are below 8, that is, while more than 56 runs
are open. The order of opening is kept in a FIFO of 128 entries in block
RAM with SECDED. Each head entry is read once, decoded in the next cycle and
then held, so after a pop the next head is examined three cycles later. An
entry whose run has been closed in the meantime is dropped when it reaches
the head. A reclaim of the head is also made while the FIFO holds 112 entries
or more, and when it is full a new opening pushes out the oldest entry, whose
run is then no longer reclaimed. A reclaim that finds the run already closed
changes no context and clears the open bit of its buffer in the order, which
a context with a double error can have left set (section SECDED errors). The
buffer cannot be allocated again before that reclaim reaches S4, because
nothing is admitted between the choice of the reclaim and its admission and
the writer takes far longer than four cycles to release a buffer, so the bit
never belongs to a newer run. The open-run count drops only for a bit that
was set.

Flush requests and event requests wait in FIFOs of 64 and 32 entries in
block RAM with SECDED. Each FIFO has two banks of alternate entries, so that
both flush requests of one operation are written in the same cycle. The head
entry is read from its bank into a fetch stage and decoded into an output
register in the next cycle, which is refilled in the cycle it is taken. A
request written at the end of one cycle is therefore offered two cycles
later, and the FIFO still delivers one entry per cycle. The entry counts that
admission checks include the fetch stage and the output register. An entry
with a double error is marked uncorrectable as it moves into the output
register. The flush FIFO offers it to the writer with flush_uncorrectable
set, and the event FIFO discards it there and never offers it (section SECDED
errors).

Staging read port
-----------------

The writer reads one staging row (the full entry row or the mini row of a
buffer) with stage_read, stage_buffer and stage_row. The corrected row and its
error flags are registered after the SECDED decoders of the eight lanes, so
stage_data is valid two engine cycles after the cycle in which stage_read is
asserted. The register keeps the decoders out of the staging select of the
writer. The lanes are stored through the memory wrapper without its code, and
the slice forms and checks the code words itself with the SECDED encoder of
the package. Its decoder splits the syndrome into a 3-bit and a 4-bit one-hot
group, so each data bit is corrected by a single lookup, which keeps the path
from the EBR within the cycle.

With stage_read the writer gives the lanes that it will use (stage_lanes, one
bit per lane), and only the flags of those lanes are registered, counted and
returned with the row as stage_uncorrectable (one bit per lane). The mask is
folded into the gate of each lane's flag, so the flag path gains no LUT
level. A full entry row is read with lanes 0 and 1, and a mini row of a run
of length L with lanes 1 to L − 1.

In every cycle other than the one in which its row is valid, a slice holds
stage_data and stage_uncorrectable at zero (a synchronous clear of the output
register). The writer reads at most one slice per cycle, so at the landing it
takes the OR of the four slices' rows and flags. This keeps a 4:1 select of
the rows, whose two select flops drove about 470 LUTs each, out of the middle
of the device, where the slices' rows meet.

Moderation and events
=====================

Count and time
--------------

After a completion is accepted, unsignaled is incremented. An event is due
when unsignaled reaches moderation_count (count moderation on), or when the
deadline of the queue has passed (time moderation on), or after every
completion when both fields are 0. It is also due when unsignaled reaches 255,
whatever the moderation, so the count of every request is exact in 8 bits. A
due event closes and flushes the open run, sends an event request with the
producer index after that run and unsignaled as its count, clears unsignaled
and clears the deadline.

The first unsignaled completion of a queue with time moderation on writes the
deadline now + moderation_time into the deadline table of the slice (256
entries of a valid bit and a 16-bit microsecond time, in block RAM with
SECDED). The
microsecond counter advances on the 1 us tick of the timer divider (50 engine
cycles).

Scanner
-------

The scanner reads one deadline per engine cycle and visits every queue of the
slice once per 256 cycles (5.12 us). An entry is read, decoded into a probe
register and compared on three successive advances, so the block RAM and its
decoder stay off the compare. Deadlines lie at most 255 us ahead, so a
deadline has been reached when the deadline minus the counter, modulo
2\ :sup:`16`, is 0 or at least 256. The scanner then offers a timer operation
for the queue and waits until the slice takes it. Because the scan period
exceeds the pipeline depth, a timer operation is never injected twice for one
deadline. A timer operation that finds unsignaled at 0 only clears the
deadline.

A scanner read that meets a write to the same entry in the same cycle returns
an undefined word from the block RAM, so that read is dropped and neither
checked nor counted as an error. The write clears the deadline or sets a new
one, which the next pass finds, as it would have found it after reading the
old word.

The counter steps once per microsecond, so the deadline is reached between
moderation_time − 1 us and moderation_time after the first unsignaled
completion. The reference model takes the earlier of these times as the
earliest time of the event.

Timer bound
-----------

Let t\ :sub:`A` be the cycle in which S4 of the first unsignaled completion
of a queue writes its deadline, and m its moderation_time in microseconds.
The deadline passes at the m-th tick after t\ :sub:`A`, at t\ :sub:`D` with
t\ :sub:`A` + (m − 1) us < t\ :sub:`D` ≤ t\ :sub:`A` + m us. The event
of the queue is written, that is, the WRITE command of its burst reaches the
SDRAM, no later than

  t\ :sub:`W` = t\ :sub:`A` + m us + 283 T\ :sub:`E` + 118 T\ :sub:`M`
  + n × 608 ns + d × 2 T\ :sub:`E` + r × 224 ns

where T\ :sub:`E` is the engine cycle (20 ns), T\ :sub:`M` the memory cycle
(8 ns), n the number of events written after t\ :sub:`D` and before this
one, d the number of CQ doorbells taken after t\ :sub:`D`, and r the number
of whole 7.68 us periods in t\ :sub:`W` − t\ :sub:`A` − m us. With n = d = 0
the event is written at most 6.60 us after the deadline. The terms are these.

==================  =========  ==============================================================
Term                Cycles     Work
==================  =========  ==============================================================
scan                257 E      The entry is read once in 256 advances and compared two
                               advances after its read. The last compare before
                               t\ :sub:`D` misses, and so does a read dropped because it
                               meets the deadline write, which is possible only for m = 1.
                               The hit that follows sets the timer request at most 257
                               cycles after t\ :sub:`D`, and the slice takes it in that
                               cycle.
slice               6 E        S1 to S4, the event FIFO write at the end of S4, the fetch
                               and the output register, from which the event unit accepts
                               the request in the cycle it is offered.
event unit          5 E        holding entry, admission, stage 1, decision, output FIFO
writer              15 E       the registered event gate and choice, which wait for the
                               flush of the closed run (up to two lines, 12 cycles), and the
                               event job (5 cycles), which pushes the burst to its chip
memory              118 M      6 for the crossing and load into the controller, 8 before
                               the first access, 2 × 28 for both lines of the flush on the
                               same chip in another row of the bank, 20 for the event burst
                               in another row, 28 for one refresh
each event ahead    608 ns     the longer of a two-line flush and an event job in the
                               writer (17 E, 340 ns) and two lines and an event burst in
                               other rows on one chip (76 M, 608 ns)
each doorbell       2 E        nothing is admitted in the cycle after a doorbell, and an arm
                               goes ahead of the event requests in the event unit
each 7.68 us        224 ns     one more refresh (28 M) in every refresh interval
==================  =========  ==============================================================

A row change costs 20 memory cycles from the last WRITE of the bank (WRITE to
PRECHARGE 12, then a slot each for ACTIVE and WRITE), and the second burst of
a line follows 8 cycles later. A one-line flush is counted as two lines.

The bound holds while the slice admits at once: its flush and event FIFOs have
room, no reclaim is due, and the event unit is not held by an EQ
configuration or its arm-state sweep. Every flush merged after t\ :sub:`D`
must belong to an event counted in n. Consumer reads take turns in the
merge (2 cycles and a burst each) and are not in the bound, so it is stated
for a device whose consumer is off. For the cases of the top-level scenario
host_timer_moderation the bound is:

=========================================  ===========  ========  ===============================
Case                                       m            n         t\ :sub:`W` − t\ :sub:`A`
=========================================  ===========  ========  ===============================
one queue (CQ 44, 300, 556, 812)           3, 10, 6,    0         9.60, 16.60, 12.60, 26.60 us
                                           20 us
sixteen queues of slice 2, one scan        4 us         0 to 15   10.60 us + n × 0.608 us, up to
                                                                  20.17 us for n = 15 (r = 2)
=========================================  ===========  ========  ===============================

Each of these grows by 0.608 us for every event of another queue written in
its window and by 40 ns for each doorbell. An event that finds its CQ
disarmed stays pending and is written when the CQ is armed (section Arm state
and event writes), so the bound applies only to a CQ that is armed when its
request reaches the decision stage. The event request alone is accepted by
the event unit at most t\ :sub:`A` + m us + 263 T\ :sub:`E` + d × 2
T\ :sub:`E`, plus 608 ns for each request of the same slice accepted ahead of
it, since the output FIFO of the event unit (5 entries) can hold the unit back
to the pace of the writer and memory.

Arm state and event writes
--------------------------

The event unit keeps an arm-state word for each CQ and the state of each EQ.
The word of a CQ holds its EQ and generation (the CQ to EQ map), an arm bit
and one pending event with its kind, producer index, flush mark and count.
The state of an EQ is its base, size, epoch, enable, producer index and
consumer index.

1. An event request for an armed CQ is written to its EQ, and the CQ is
   disarmed.
2. An event request for a CQ that is not armed becomes pending. A pending
   event keeps the latest producer index, kind and flush mark, and its count
   is the sum of the counts of the requests that it stands for, modulo
   2\ :sup:`16`.
3. Arming a CQ with a pending event writes the event at once and disarms the
   CQ. Arming a CQ with none sets the arm bit.
4. When an event request and an arm for one CQ are taken in the same cycle,
   the event is applied first and then the arm. A disarmed CQ gets one event
   written and stays disarmed. An armed CQ gets its event written and ends
   armed again.
5. Two or more arms to one CQ that wait together in the pending-arm table
   act as two arms in a row. A pending event, if there is one, is written,
   and the CQ ends armed.
6. A configure request (kind 2) or disable request (kind 3) with a count
   other than 0 first acts as a completion event with that count, under rules
   1 and 2 and the old EQ and generation. The request then drops the pending
   event, if there is one, and adds its count to EVENT_DISCARDED, clears the
   arm bit and writes the generation plus one, modulo 64. A configure also
   writes its new EQ, and a disable keeps the old one.

No arm is ever lost. The register block cannot hold an arm back, so each arm
is written into the pending-arm table in the cycle it arrives. The table keeps
a waiting bit and a repeat bit for each CQ in 64 lanes of LUT RAM, lane
cq[9:4] holding the 16 CQs of rows cq[3:0], and a live bit for each row in
flip-flops. In every cycle one row is read and written. It is the row of the
arriving arm or, when no arm arrives, the next live row in round-robin order.
While the work register is empty, that row is moved into it whole, together
with the arriving arm, and the row is no longer live. Otherwise the arm sets
its waiting bit, and also its repeat bit if the waiting bit was already set.
A row that is not live holds no arm whatever its RAM contents, so the table
needs no clearing after a reset. The work register hands its arms, lowest
lane first, to an arm FIFO of four entries. An arm can reach the head of that
FIFO two cycles after it arrives.

The register block can probe for the arms of one CQ c (probe_cq). The
flip-flop probe_busy is set in the cycle after an arm of c arrives, waits in
the arm FIFO or waits in the work register, or any arm waits in the live row
c[3:0] of the table. The row test stands for its 64 CQs, because the table
has one read port, so probe_busy can be set without an arm of c, which only
delays a configure. Arms that have left the arm FIFO are decided before any
request that is taken later.

Each slice hands its event requests to the event unit over a valid and
ready pair at the output register of its event FIFO (event_valid,
event_request and event_ready). A request is transferred in a cycle in which
both are high. For each slice the event unit keeps two entries in
flip-flops, a holding entry and a skid entry, and drives event_ready from a
flip-flop that is high while the skid entry is empty. A request accepted
while the holding entry is empty, or taken in the same cycle, goes into the
holding entry, and any other accepted request goes into the skid entry, so
event_ready falls from the next cycle. When the holding entry is taken, the
skid entry moves into it and event_ready rises from the next cycle. The
selection takes requests only from the holding entries. A slice can
therefore hand over one request per cycle while the event unit takes them,
and at most two beyond those taken when the unit stops taking (output FIFO
full, EQ configuration pending, arm-state sweep). Requests of one slice are
never lost, repeated or reordered. The wires between the slices in their
floorplan regions and the event unit in the middle of the device start and
end at flip-flops, because this handshake was the worst engine path of the
whole design when the ready was formed from the selection in the same cycle.

The two entries act as the last entries of the slice's event FIFO. An engine
reset clears the slices and the event unit together, an EQ configuration
waits only for the stages after the selection, and the admission of a slice
counts the entries of its own FIFO, whose room the two entries do not take.
An engine reset empties both entries and holds event_ready low until the
reset ends, so requests in them are lost with the pending events.

The arm at the head of the arm FIFO takes priority over event requests, and
an event request for the same CQ in a holding entry is taken with it and
applied first. Otherwise the holding entries of the four slices are taken in
turn.

The arm-state word of a CQ is read in the cycle a request is taken and
written two cycles later, in the decision stage. The decision takes the newer
of the last two writes of its CQ in place of the word read, since the read
misses both. The EQ and generation of an event come from that word, so a
request taken one or two cycles after a configure request of its CQ sees the
new EQ and generation. The EQ is also worked out one stage earlier, in stage
1, from the same three sources (the decision of the request ahead, the
registered write and the word read), and registered, so the EQ tables are
addressed from a flip-flop and not through the bypass. When the read meets the write of its own CQ in one
cycle, the block RAM returns an undefined word, which the older of those
writes replaces. The SECDED flags of that read are kept out of the counters
by a compare one stage later, of stage 1 (valid and CQ) with the registered
write of the decision stage, so the compare stays off the select of the CQ.

After reset the event unit passes each of the 1,024 CQs once through its
pipeline, one per cycle, and writes its word back with the arm bit and the
pending event cleared. The EQ and generation are kept, so an engine reset
returns no CQ to an earlier generation. The unit takes no arm and no event
request of kind 0 or 1 during the sweep. A configure or disable request at
the head of a slice takes the place of one sweep step, so that a host can
configure and arm its queues during the sweep. The sweep also pauses while an
EQ configuration is pending, so the configuration is applied within four
cycles as at any other time. The sweep takes 1,024 cycles plus one for each
such request and four for each EQ configure. A configure request for a CQ
that the sweep has not reached yet takes its word as disarmed with no
pending event, since the word still holds its state from before the reset.
No arm is taken during the sweep, so no event is written. Pending events are
lost on an engine reset and are not counted, because the reset also clears
EVENT_DISCARDED. Arms that arrive during the sweep wait in the pending-arm
table and take effect after it. Arms still waiting when an engine reset is
asserted are lost with the pending events. After configuration of the device
the block RAM holds zeros, a valid code word with generation 0 and EQ 0.

Configure and disable
~~~~~~~~~~~~~~~~~~~~~

The register block holds every CQ configure or disable for at least one
cycle and probes the event unit for the arms of its CQ. It sends the command
to the slice once probe_busy, read from the second cycle of the hold, is
clear and it has no arm of its own to send. Until the event unit reports the
command applied, it then sends no other slice operation, neither a register
doorbell nor a consumer doorbell, so no arm arrives in between.
The slice takes the command in S0 like any register operation, closes the
open run under the old context and writes its request of kind 2 or 3 into
the event FIFO behind every request it made before. The event unit decides
the configure request under rule 6 and, in the cycle after the decision
stage, raises configure_done for one cycle with the new generation. The
register block then answers the register write and passes the
configuration, with that generation, to the consumer. For a configure of
CQ c this gives the following.

* Every event request of c made before the configure is ahead of the
  configure request in the FIFO of the same slice and is decided before it,
  under the old EQ and generation. An event that finds c armed is written to
  the old EQ with the old generation. One that does not becomes pending and
  is dropped and counted by the configure request.
* Every arm of c sent before the configure has left the arm FIFO before the
  slice takes the configure, because probe_busy was clear, and is decided
  before the configure request. The configure leaves c disarmed, and no arm
  that waited in the pending-arm table can arm c after it.
  An arm that the host sends after the register response is decided after
  the configure request and arms the new configuration.
* Every request of c made after the configure follows the configure request
  through the same FIFO and is decided under the new word.
* The generation of c after k configures and disables of c is its value
  before them plus k, modulo 64, whatever happens to other CQs and across
  engine resets. It returns to a value that c had only after 64 configures
  or disables of c itself.

The final event of a configure reports every completion of c accepted since
its last event request, because unsignaled counts them and only an event
request clears it. Its flush mark covers the flush of the closed run, so the
writer merges the event only after that flush, and the order table makes it
wait for the last line of c (ordering rule 5).

EQ configuration and epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block counts the configures of each EQ in a table of 64 × 16
bits of LUT RAM with SECDED, which no reset clears. An EQ configure command
reads the epoch of its EQ, writes it back plus one and sends the new epoch
with the base, size and enable to the event unit and to the consumer. The
table holds zeros after configuration of the device, so the first configure
of an EQ gives epoch 1.

An EQ configuration is applied only when no operation is in flight in the
event unit. It sets the base, size, epoch and enable and clears both
indices. Sizes above 2,048 lines (log2 size above 11) are taken as 2,048. The
EQ tables are read in the decision stage and used one stage later, where the
event is written or dropped. A write to the same EQ in that later stage is
forwarded to the read, so consecutive events for one EQ take consecutive
entries. An EQ doorbell in the cycle of the read is seen by the next event.

For an EQ of 2\ :sup:`n` lines, the event at EQ producer index i is entry e =
i mod (4 × 2\ :sup:`n`), written in line base + e / 4 as sub-entry e mod 4.
The EQ producer and consumer indices count entries modulo 2\ :sup:`14`, so an
EQ has at most 2,048 lines. An event for a disabled or full EQ (producer −
consumer = 4 × 2\ :sup:`n`) is dropped and counted in EVENT_STATUS.

Discarded completions
~~~~~~~~~~~~~~~~~~~~~

EVENT_DISCARDED (32 bits, wrapping, cleared by an engine reset) adds the
count of every event that the event unit does not write: an event dropped
for a disabled or full EQ, counted in the cycle after it is dropped, and a
pending event dropped by a configure or disable request, counted two cycles
after the decision stage of that request, one cycle after configure_done.
The two can be added in one cycle.

Ordering and visibility
=======================

The rules below are those of the architecture, made concrete for the RTL.

1. The lines of one queue are written at consecutive ring positions in
   completion order. A slice closes the runs of a queue in order, and the
   producer index assigns the positions.
2. The chip of line address a is a[0] ^ a[5] ^ a[10] ^ a[15] ^ a[20].
   Consecutive lines of a ring alternate between the chips, and aligned rings
   taken in turn still spread over both.
3. The writer keeps an order table of 1,024 entries of 17 bits, giving for
   each CQ the chip and the sent index of its last line. The sent index of a
   line is sent[k][c] after the line is counted, where sent[k][c] is the
   number of lines of slice k pushed to chip c (16 bits). A line L of slice k
   for chip c whose predecessor P is on the other chip c' carries depend = 1,
   the index of P and a snapshot of sent[k][c'] taken when L is pushed. The
   lag is snapshot − issued[k][c'] and the distance of P is index − issued[k][c'],
   both modulo 2\ :sup:`16`. The controller of chip c holds L while the lag
   lies between 1 and 2\ :sup:`15` − 1 and the distance of P lies between 1 and
   the lag. The issued count can pass the snapshot while L waits behind other
   requests, and the plain test "index in (issued[k][c'], snapshot]" then
   wraps and can hold L for good. The lag condition anchors the window at the
   snapshot, so a count that has reached the snapshot releases L. The test
   needs fewer than 2\ :sup:`15` lines of a slice outstanding on a chip, and
   a slice has at most 128 (two lines for each of its 64 buffers). If P is on
   chip c, in-order issue covers it. The visible entries of every queue are
   therefore a prefix of its completions at every moment.
4. Each controller issues its requests in FIFO order. The writes of both
   per-chip FIFOs come from one merge point, which takes in turn the flushes
   of the four slices and the event writes, with both lines of a flush before
   the next job, and they enter the FIFOs in merge order. Consumer reads do
   not pass the merge point. They enter a chip FIFO at the push stage of the
   writer, between two writes. A read is therefore ordered only against the
   writes already pushed to its chip, and a read and a write of one line that
   is merged but not yet pushed are issued in either order. A line can only
   wait for a line merged before it, and rule 3 cannot deadlock. The window
   test holds a line at most until chip c' has issued the lines merged before
   it, even when the stored index of an idle queue is stale or aliased.
5. Each chip counts issued[k][c], the lines of slice k that it has issued (the
   WRITE command of the last burst given), and sends the count to the engine
   domain. The count is reset only with the engine domain, so it runs on
   through a memory reset. An event write for slice k and flush mark X is
   merged only when X does not lie in (merged[k], pushed[k]], modulo
   2\ :sup:`16`. Here merged[k] counts the flushes of slice k that the
   writer has merged, and pushed[k] is the live count of flush requests that
   the slice has written into its flush FIFO (slice output flushes_pushed). A
   pending event can wait any time for its CQ to be armed, so its mark can be
   arbitrarily old, and a window of fixed width would hold it for good. The
   test is registered one cycle behind the head of the event FIFO. The event
   then takes the last line of its CQ from the order table as its
   predecessor, as a line does, so it is issued after every line it
   covers.
6. A count that crosses clocks as a Gray code steps by at most one per cycle
   of its source clock towards the true value. This holds for the commit
   pointer and the read pointer of the record FIFO and for the issued counts.

Lines are counted requests. Event writes and consumer reads are not counted
and carry no index of their own. The consumer reads a CQ line only after an
event has reported it.

Link
====

Receive path
------------

Each lane runs at 500 Mb/s, double data rate on a 250 MHz forwarded clock that
the stimulus board centres in the data eye. Lanes 0 to 9 enter on the left
side with one forwarded clock and lanes 10 to 19 on the right side with the
other. On each side an ECLKSYNCB and a CLKDIVF make the 250 MHz edge clock and
the 125 MHz SCLK, and an IDDRX2F per lane delivers four bits per SCLK cycle. A
gearbox per lane makes 10-bit symbols, finds the symbol boundary on commas by
bit slip and decodes 8b/10b with a disparity check. A lane gains word lock
after four K28.5 at one boundary and loses it after four consecutive code or
disparity errors. Each lane writes its symbols into an asynchronous FIFO of 16
symbols from its SCLK to the memory clock.

Training and deskew
-------------------

The memory-clock logic of the receiver is split by side. Each side keeps the
read ends of its ten lane FIFOs, a head register per lane and its own flags
and slot register. The deskew control, the group check and the record FIFO
sit between the sides. A side sends the middle only registered flags (all
lanes hold the marker, any lane holds it, every lane holds three symbols, all
lanes have word lock) and its registered part of the slot. The middle sends
back its state and a read command, which each side registers on arrival. No
memory-clock path runs from one side to the other.

Each lane writes its symbols, with a flag that marks K28.3, into its FIFO and
moves them into its head register, where the flags of the group check (K28.5
and K27.7) are formed as the symbol loads. The receiver enters training after
a full reset, a link reset and every error listed below. On entry it drains
the lane FIFOs and reports training on the return link. The deskew search
starts once all 20 lanes have word lock. Each lane then holds its head
register at K28.3. When all 20 lanes hold it within the deskew window of the
first, all lanes are read together from then on. Otherwise every lane is
released and the search starts again at the next marker. A side sees a release
or a drain one cycle after the middle decides it, and its flags reach the
middle two cycles after its heads, so the middle ignores the flags for the
first three cycles of each search. The window is derived in the section Sizes
and margins. The receiver then reports running and waits for a slot with K27.7
on lane 0, which it takes as slot 0 of the first group. Slots before it must
be K28.5 or K28.3 on every lane.

After alignment the middle issues a read at most every other memory cycle,
while both sides report that every lane holds at least three symbols in its
FIFO and head register. Both sides take the read in the same cycle, and their
slot halves reach the middle together two cycles later. The group check takes
a slot in the cycle it arrives or in the next one, so no slot waits for it.

The lane flags lag a link reset or a clock stop by a few cycles, so a read
can still find an empty head register in some lanes. Those lanes then carry
the error bit of the decoder, the slot is taken as a code error, the link
retrains and the stimulus board replays the uncommitted group.

Commit and replay
-----------------

The records of a group are written into the record FIFO but stay invisible to
the engine until the next header arrives with a matching CRC and a sequence
number equal to the sequence number of the group plus its record count. On a
mismatch the write pointer returns to the last commit. The first header after
training is not checked against a CRC. Its sequence number may be below the
expected count, and that many leading records, in this group and the groups
after it, are then discarded as replays and counted. A sequence number above
the expected count is a protocol error. A record position that finds the
record FIFO full (512 records written past the read pointer) is also a
protocol error and is never written, because a corrupted header can number
positions beyond the limit before its CRC is checked. Group boundaries come
from the slot count fixed at training and never from the content of the link,
so a lost or damaged position spoils the CRC of its own group.

A record enters the record memory one memory cycle after the group check
writes it. The write stage holds the record with the parity of each 16-bit
part of each half for every SECDED check bit, and the parts are folded as
the word enters the memory. The committed count passes through the same
stage on its way to the engine, so the engine never sees a commit before the
last record it covers is in the memory.

The following return the link to training: loss of a forwarded clock (seen by
an activity monitor on the memory clock), loss of word lock on any lane, a
code or disparity error, a header CRC or sequence mismatch, a protocol error
and a misplaced control character.
The receiver discards the uncommitted group and keeps its committed count,
its credit count and the record FIFO. The engine keeps all queue state. After
realignment the stimulus board replays from the last acknowledgement, so no
record is lost or repeated.

An error found by the group check is acted on one memory cycle later. In that
cycle a record may still be written beyond the last commit, which the return
to training discards, and a header may still pass its sequence check, which
commits nothing because the receiver is already training when its CRC result
is due. Replay discards and error counts are not counted in that cycle.
Outside it, each discard and error reaches its counter one memory cycle after
the event. The
header CRC is compared three cycles after the slot of the header is taken,
once the last slot of the previous group has been folded in.

Credits and return link
-----------------------

The return link sends the message above continuously, one message per 240 ns,
on two LVDS lanes at 250 Mb/s, double data rate on the memory clock through
ODDRX1F, with a 125 MHz forwarded clock also made by an ODDRX1F. The limit is
the record FIFO read pointer plus 512. The record FIFO holds 512 records, so
it cannot overflow while the stimulus board obeys the limit.

Host memory
===========

SDRAM controllers
-----------------

Each of the two 512 Mbit, 32-bit SDR SDRAMs has its own controller on the
memory clock. A controller issues its requests in FIFO order, keeps rows open,
opens and precharges the bank of the next request during the current burst,
and refreshes. A request is either a whole line, which is two BL8 bursts on
one chip, or a single burst of 32 bytes, one half of the line (half 0 holds
bytes 0 to 31, half 1 bytes 32 to 63). A write request carries four write
beats of 16 bytes for a whole line and two for a single burst (beats 2h and
2h + 1 of half h, in that order). Byte enables are whole beats, and the tag of
a write request carries the beat mask (bit b enables beat b). The controller
drives DQM high through every word of a masked beat. Line writes are whole
lines with all four beats enabled. An event write is a single burst of the
half that holds its entry, with only the beat of the entry enabled. Reads are
whole lines or single bursts and return their beats with the 4-bit tag of the
request and the index of each beat in the line.

The writer does not group reads and writes to save bus turnarounds. Its merge
stage is a plain round robin over the writes, and consumer reads enter the
chip FIFOs as they are taken (section Memory writer). Grouping would keep
ordering rules 3 and 4, because both hold for any single merge order, but it
must bound how long a requester of the other direction waits, and its effect
on the rates can only be judged with the consumer's read traffic. The rate
runs with the consumer (section Memory bandwidth) give that traffic, and their
figures are in the run record *Rates with read-back*.

Outside the power-up sequence, a controller issues at most one command in
every four memory cycles. The four cycles form a slot, and each cycle of the
slot is one pipeline stage of the command choice, so that every stage starts
from registers. The power-up commands keep only the part figures.

=====  ===============================================================================
Cycle  Work
=====  ===============================================================================
0      row compares of the current and the next request against the four open rows,
       bank and timer flags per bank, column readiness (timers, read room or write
       data, dependency hold)
1      what the current request may issue (access, precharge or activate), what the
       next request may issue in another bank, precharge all and refresh
2      the choice, a per-bank copy of the command for the timers and the bank state,
       and whether the next request moves up
3      the command leaves the controller's pin registers, and the bank state, the
       timers and the request registers change at the end of the cycle
=====  ===============================================================================

The current request has priority. The bank of the request behind it is
precharged or activated only in a slot in which the current request has no
command ready and its bank differs from the current one. A request moves up
only at the end of an issue cycle, so that no slot sees the current or the
next request change. Its first access can issue two slots later, once the
dependency hold, four cycles behind the request, has been read.

The next request is loaded from the chip's request FIFO. The chip block
registers the FIFO's valid once before the controller sees it, so that the
load and the next request's flag start from registers and not from the FIFO's
pointer compare. The controller's ready is a register that is never asserted
in two cycles running, so a request that was in the FIFO one cycle earlier and
has not been taken since is still there. The registered valid is cleared with
the read side of the FIFO, which a memory-domain reset resets while the
controller still drains. A request that finds the FIFO empty waits one cycle
longer before it is loaded. While requests wait in the FIFO, the next request
is loaded at the end of the issue cycle in which the one before it moves up,
so the command rate is set by the slots alone.

A write burst issues only when both its beats are in the controller, the
first in its beat register or the head of the beat prefetch and the second
in the prefetch. A whole-line write also waits until all four of its beats
have left the chip's write-beat FIFO for the prefetch, which holds six beats
in its correction stages and queue together. Six beats let the four of the
next line be taken while the last beat of the line in progress still waits,
so the rule costs a stream of whole-line writes no slot.

A timer reads ready three cycles ahead of the issue it allows, so a limit of T
cycles between two commands loads its timer with T − 3, and a limit of four
cycles or less is met by the slot alone. The limits between two issues are
the part figures below, and in addition:

==========================  ===========================================
Limit                       Cycles between the two commands
==========================  ===========================================
WRITE to PRECHARGE          8 + tWR = 10
READ to PRECHARGE           8
READ or WRITE to READ       8 (one burst)
WRITE to WRITE              8
READ to WRITE               8 + CAS latency + 1 = 12
AUTO REFRESH to ACTIVE      tRFC = 9
==========================  ===========================================

Rounded up to whole slots these give 12, 8, 8, 8, 12 and 12 cycles. Because
accesses are eight cycles apart, a whole line whose bank the look-ahead has
prepared follows the line before it without a gap. tRRD and tMRD must not
exceed four cycles, which the controller checks at elaboration.

Refresh falls due at the interval of the part figures. Once it is due, no new
line is started, the line in progress finishes, all banks are precharged and
AUTO REFRESH is issued. The due time is counted from the previous due time,
so refreshes keep their average spacing while each one may be late by the
time that the line in progress and the write recovery take. No refresh may
come more than 80 cycles after its due time, and no two refreshes more than
1,040 cycles apart.

The part figures below are assumed for a -7 grade part at 125 MHz and are
used by the controllers and the SDRAM models.

================  =========================================================
Figure            Value (memory clock cycles unless stated)
================  =========================================================
organisation      4 banks × 8,192 rows × 512 columns × 32 bits
CAS latency       3
tRCD, tRP         3, 3
tRAS, tRC         6, 8
tWR, tRRD, tMRD   2, 2, 2
tRFC              9
refresh           8,192 rows per 64 ms, one AUTO REFRESH every 960 cycles
                  (7.68 us, 62.9 ms for all rows)
power-up          200 us of NOP, PRECHARGE ALL, two AUTO REFRESH, LOAD MODE
                  0x033 (burst of 8, sequential, CAS latency 3, burst write)
================  =========================================================

The slot stages, the bank state, the timers, refresh and the write burst in
progress are reset only with the controller, which follows the memory domain.
An engine reset empties the chip's request and write-beat FIFOs and drops
every request that has not started. The request behind the current one is
dropped at once, and the current request at the end of the next issue cycle,
unless it is a write whose first burst has issued by then. The second burst
of such a line follows as usual from the beats held in the prefetch, and the
prefetch and the beat register are cleared once its last beat has left them.
A read is dropped even after its first burst, because its beats would reach
the consumer after the reset. Refresh and precharge go on through an engine
reset, so the refresh limits above hold at all times. The kept line's second
burst issues at most 12 memory cycles after the engine reset reaches the
controller, inside any engine reset of three engine cycles or more, so the
issued counts are still held in reset and do not count it. An assertion in
the controller checks this in simulation.

A memory reset stops the controller at once. It takes no request and issues
no command, except the second burst of a line write whose first burst has
issued, which follows as usual from the beats held in the prefetch. The
controller enters reset 20 cycles after the memory domain (the drain). A
first burst issues at most one cycle after the memory reset reaches the
controller, its second burst eight cycles later, and the last word of that
burst is on the pins in cycle 17, so CKE falls two cycles after it. With
CONTROL = 3 the engine reset takes the writer's replay log, and the line is
whole only because of this rule. An assertion in the controller checks that
no line is half written when the drain ends.

Address mapping
---------------

The writer works in 21-bit line addresses a (2 M lines, 128 MB). The chip is
a[0] ^ a[5] ^ a[10] ^ a[15] ^ a[20], and the line within the chip is a[20:1].

=================  =====================
SDRAM address      Chip line bits
=================  =====================
bank               6:5
row                19:7
column             {4:0, 0000}
=================  =====================

A line occupies columns +0 to +15, written as bursts at column +0 and +8.
Byte k of a line is in burst k / 32, beat (k mod 32) / 4, on DQ bits
8 × (k mod 4) + 7 down to 8 × (k mod 4). A write beat of the writer is a
quarter line (16 bytes, data bits 7:0 = the first byte) with 16 byte
enables.

Memory writer
-------------

The writer is a merge stage, a replay log, a fetch stage and a push stage in
a row. The merge stage takes the flush requests of the four slices and the
event writes in turn and makes every decision that concerns order: the place
of each write in the log, its predecessor and snapshot (ordering rule 3), and
the sent and merged counts. The log holds every write from its merge until
its chip reports it issued. The fetch stage reads the log in order, reads the
staging rows of each line and composes the line in one of two line slots,
while the push stage drives the beats and the request of the other slot into
the per-chip FIFOs at one beat per engine cycle. No stage after the merge
changes the order of the writes, so each chip receives its writes in log
order. Consumer reads pass through none of these stages. A read is held in a
read register and enters the request FIFO of its chip in a cycle in which the
push stage sends no request.

==========  ============================================================  ==========================
Stage       Work                                                          Rate
==========  ============================================================  ==========================
merge       round robin over the four flush heads and the event head,     one job in three cycles
            order table, sent and merged counts, release queues, log
            entries
log         64 writes in merge order, with the chip of each in flops      one write and one read
                                                                          per cycle
fetch       next-line register, staging reads, composition of a line or   one decision in three
            an event into a slot                                          cycles, while a slot is
                                                                          free
push        beats and request of each slot in turn, consumer reads in     one beat per cycle
            cycles without a write request
==========  ============================================================  ==========================

Merge stage
~~~~~~~~~~~

The candidates are the flush heads of the four slices and the event head,
which is a candidate only while the gate of ordering rule 5 lets it pass.
The gate is registered one cycle behind the event head. A round robin over
the five candidates chooses one each cycle, and the choice is registered. The
choice register reads zero in the two cycles after a grant, so the next grant
falls in cycle G+3 at the earliest, on a choice made from the heads of G+2,
and never uses a head that an earlier grant has taken. No grant is made
while fewer than four log entries are free (tail − head > 60, from a
registered compare) or while the order table is being cleared after an
engine reset (1,024 cycles). A memory reset does not stop the merge stage.

=====  ==============================================================================
Cycle  Work
=====  ==============================================================================
G      The registered choice is granted (flush_ready or event_write_ready). The flush
       request or event write is loaded into the job register, the chips of its
       lines are computed from their addresses, and the order table address (the cq)
       is registered.
G+1    The order table word of the cq is read.
G+2    The decoded word is registered as the predecessor (chip p, index i). The sent
       counts of the job's slice k are registered as sent[k][c], sent[k][c] + 1 and
       sent[k][c] + 2 for both chips, so that G+3 selects without adding.
G+3    The fields below are selected. For a flush, the order table, sent[k][c] and
       merged[k] are written and the release entry is pushed. The log entry of line
       0 or of the event is written. The next grant can be made in this cycle.
G+4    For a flush of two lines, the log entry of line 1 is written.
=====  ==============================================================================

A job writes the order table at the end of its cycle G+3, and the next job
reads the table in its own cycle G+1, which is the cycle after at the
earliest. A job therefore always reads the word of the job
before it, and the table needs no bypass. The sent counts of a job's slice
are final by its cycle G+1, because the job before it updates them at the
end of its own G+3.

=========  ==================  ==================================  =============================
Write      Chip                Sent index                          Predecessor fields
=========  ==================  ==================================  =============================
line 0     c0 of line0_addr    i0 = sent[k][c0] + 1                if p ≠ c0: depend, index i,
                                                                   snapshot sent[k][p]
line 1     c1 of line1_addr    i1 = sent[k][c0] + 2 if c1 = c0,    if c1 ≠ c0: depend, index i0,
                               otherwise sent[k][c1] + 1           snapshot i0
event      chip of line_addr   none, not counted                   if p ≠ chip: depend, index i,
                                                                   snapshot sent[k][p]
=========  ==================  ==================================  =============================

A flush then leaves sent[k][c] raised by its lines on chip c, merged[k]
raised by one, and the order table entry of its cq set to the chip and sent
index of its last line. An event write changes none of them. The slice k of
an event write is the slice of its cq. The sent counts count lines merged,
not lines pushed, but every line merged before a line L is pushed before L
and none merged after it is, so each index and snapshot equals the value
that ordering rule 3 defines at the push of L. The event gate of rule 5
compares the flush mark with merged[k], which advances at the end of G+3, so
an event is granted only after the order table holds the last line of every
flush it covers.

Replay log
~~~~~~~~~~

The log is a ring of 64 entries in block RAM with SECDED (106 data bits in
two code words, four EBRs). Entries are written at the tail by the merge
stage, read at the fetch pointer by the fetch stage and retired at the head.
The chip of each entry is also kept in a flop per entry, for the retire and
skip tests.

==============  ====  ===================================================
Field           Bits  Content
==============  ====  ===================================================
kind            1     line or event write
slice           2     slice k of the flush, or of the cq of the event
line            1     0 for the full or title line, 1 for the mini slot
depend          1     the predecessor is on the other chip
depend_index    16    sent index of the predecessor
snapshot        16    sent[k][c'] taken at the merge
payload         69    the flush request or the event write
==============  ====  ===================================================

The head entry retires when the fetch pointer has passed it and its chip has
issued one write more than the log has retired for that chip (written[c] ≠
retired[c]). Each chip issues its writes in push order, which is log order,
so the writes that a chip has reported are always its oldest entries in the
log, and a head entry of chip c has been issued exactly when written[c] ≠
retired[c]. The fetch pointer condition matters only during a replay walk,
where it keeps the head from passing entries not yet walked, whose places
the merge stage could otherwise write again.

Fetch stage
~~~~~~~~~~~

The next-line register holds the decoded log entry that is fetched next.
While it is empty, no log read is in flight, the fetch pointer differs from
the registered tail and no memory reset is pending, the fetch stage reads the
entry at the fetch pointer and advances the pointer. The decoded entry is
loaded into the register at the end of the following cycle. An entry
written at one edge is therefore read at a later edge only.

A decision takes the entry in the next-line register into the slot at the
fill index, which alternates between the two slots. It is made in a cycle D
in which the register is full, that slot is free and no memory reset is
pending. The slot is reserved at D, so the staging data always has a place
to land, and its descriptor (the request fields, the trailer, the kind of
line and the chip) is loaded from the entry. The staging read port of each
slice (section Staging read port) is driven from writer flops set at the end
of D.

=========================  ==========================  ===========================  ===============
Entry                      Staging reads               Landing                      Slot ready from
=========================  ==========================  ===========================  ===============
line 0 (full or title)     full row in D+1             D+3                          D+4
line 1 after its line 0    mini row in D+1             D+3                          D+4
line 1 alone               full row in D+1, mini row   full row D+3, mini row D+4   D+5
                           in D+2
event write                none                        D (composed from the entry)  D+1
=========================  ==========================  ===========================  ===============

stage_data is valid two cycles after stage_read is asserted and is used only
in that cycle. A landing pipe of flops carries the slot and the row of each
read from D to its landing, where the row is the OR of the four slices'
stage_data (section Staging read port). An assertion in simulation fails
staging reads of two slices in one cycle. At the landing the line is composed
into the slot as follows:

* a full entry: the record, bits 127:0 of the full row;
* a title: the title word, built from the full row;
* a mini slot: mini-entries 0 to 7, where mini-entry 0 is taken from the
  mini-0 register, mini-entries 1 to length − 1 from lanes 1 to 7 of the mini
  row, and the others are zero;
* an event write: the event entry (owner, kind, producer_index, cq), loaded at
  D.

The mini-0 register (56 bits) is loaded with mini-entry 0 of a run (tail,
byte_count and wqe_counter, the tail by the layout of the flush) whenever the
full row of a title or of a lone line 1 lands. The fetch stage records the
log index of the last decision that took a title, and a line 1 is taken as
following its line 0 when that index is the one just before its own.
Otherwise, which happens only when a replay walk has skipped the title, it
is a lone line 1 and reads the full row first. The record is cleared when a
memory reset halts the writer, because the title decided last before the
halt can belong to a later flush than a line 1 that the walk fetches again. A lone line 1 also uses the staging port in
D+2, which is free because decisions are at least three cycles apart. A slot holds 448 data bits (eight lanes
of 56 bits, of which a full entry, a title or an event uses bits 127:0) and
a descriptor of 75 bits.

Push stage
~~~~~~~~~~

The push stage sends the slot at the push index, which alternates like the
fill index, from the cycle in which the slot is ready. Its beats are those of
section Host memory lines. The trailer is formed from the descriptor in the
last beat.

===========  =====  ==========================================================
Write        Beats  Content
===========  =====  ==========================================================
full entry   4      beat 0 the record, beats 1 and 2 zero, beat 3 the trailer
title        4      beat 0 the title word, beats 1 and 2 zero, beat 3 the
                    trailer
mini slot    4      beat b mini-entries 2b and 2b + 1, beat 3 also the trailer
event write  2      beats 2h and 2h + 1 of half h = sub[1], the entry in beat
                    sub[0] of the half, tag 1 << sub
===========  =====  ==========================================================

A beat before the last is pushed when the FIFO of the chip takes it. The
request goes with the last beat, as a pair: request_valid follows beat_ready
and beat_valid follows request_ready, and both move in the same cycle. The
slot is then free, the push index moves on and the beat count returns to 0.
The request carries the fields of the log entry unchanged (chip line,
counted, slice, depend, depend_slice = slice, depend_index, depend_snapshot,
single, half, tag). The request and beat buses are shared by both chips, so
at most one request and one beat leave the writer per cycle.

Consumer reads
~~~~~~~~~~~~~~

The read register holds one read (line, single, half, tag and chip).
read_ready is asserted while reads are open, the restart pulse is low,
memory_up is high, no replay is wanted and the register is empty, all from
flops, and a read offered with read_ready is loaded into the register.
The register drives the request bus to its chip in any cycle in which the
push stage does not (no slot ready, a beat before the last, or a memory reset
pending), and it empties when the chip takes the request. A read therefore
needs no cycle of the merge, fetch or push stages, and the register takes a
read at most every second cycle. When reads close at a memory reset, a read
in the register is dropped, and the consumer asks for it again after the
restart pulse (section Consumer read port).

Reads are not ordered against the writes in the writer. A read is ordered
only against the write requests already pushed to its chip. A read and a
write of one line that has been merged but not yet pushed are in free order,
so the read can return the contents before the write, and the owner bit of
the line tells the two apart. A CQ line is read
only after the consumer has read back an event that covers it (section
Ordering of reads), and by ordering rule 5 that event was issued after the
line, so the line write has been issued before its read is taken. A poll can
pass an event write still in the writer and then finds the owner bit of the
earlier pass, as it would if it had been issued first. Reads are uncounted
and carry no predecessor, so a line can only wait for a line merged before
it, and the argument of ordering rule 4 is unchanged. A read at the head of
a chip FIFO waits only for read room, which the engine always frees, so a
read cannot hold a line for good.

Where order is decided
~~~~~~~~~~~~~~~~~~~~~~

* The grant in cycle G fixes the merge order of all writes, which is the log
  order, the push order and the order of the writes in each chip FIFO.
* Cycle G+3 fixes the predecessor, sent index and snapshot of each write and
  advances merged[k], from which the event gate of rule 5 is formed.
* The controllers hold a line by rule 3 and issue in FIFO order.
* Consumer reads enter a chip FIFO between writes at the push stage, in the
  order in which they were taken. A read follows every write pushed to its
  chip before it and nothing else, so its order against a merged write
  follows from the consumer, not from the writer.

Replay after a memory reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the writer sees the memory side go down (memory_up falls), it sets
replay_wanted. From that cycle the push stage drives no request and no beat,
both slots are freed, the landing pipe, the next-line register, any log read
in flight and the record of the last title decision are dropped, the push
and fill indices and the beat count return to 0, and reads close. The merge
stage goes on while the log has room.

In the first cycle in which memory_up is high again with replay_wanted set,
the writer captures written[c] of both chips as replay_written[c], sets
walk_position[c] to retired[c] and the fetch pointer to the log head, and
clears replay_wanted. No entry retires in that cycle, so that the captured
head and retired counts belong to the same entry. The written counts are final by then, because no write
is issued from the end of the controllers' drain to the end of their power-up
sequence, and the count senders run on through the reset. The fetch stage
then works as in normal operation with one more test. An entry of chip c is
skipped, without a log read, while replay_written[c] − walk_position[c]
(modulo 2\ :sup:`8`) lies between 1 and 127, and each skip adds one to
walk_position[c]. Every other entry is fetched, composed and pushed from its
log entry with its original predecessor index and snapshot, in log order.
The skipped entries are exactly the writes that each chip issued before the
reset, because each chip issues in log order. Entries that had never been
pushed are fetched like the others, and a write cut by the reset in the
middle of its beats is an unissued entry as well, so no job is saved and
resumed. Once a chip's issued entries have been passed, its difference stays
0 until the next capture, so the test needs no end of walk. A second memory
reset during the walk starts it again from the head.

Every line that the walk fetches still has its staging buffer, because a
buffer is released only when all its lines are issued. The sent counts, the
order table, merged[k] and the release queues are written only by the merge
stage, so a repeated write changes none of them. A line whose first burst
issued before the reset has its second burst issued in the drain and is
counted, so it is not written again.

Buffer release
~~~~~~~~~~~~~~

The writer returns each staging buffer to its slice once every line of the
buffer has been issued. The release queue of each slice holds, in merge
order, the buffer and the number of its lines on each chip, pushed in cycle
G+3. The four queues share one block RAM of 256 words of 10 data bits with
SECDED, 64 words per slice, and its correction and detection counters are
added to those of the memory unit. The head of each queue is held in a
register, which is refilled from the RAM in a fetch slot that visits the
four slices in turn. An entry is fetched only at an edge after the one that
wrote it, so the behaviour of the RAM on a read of the address being written
never matters. While releases are due, a slice releases a buffer at least
once in six cycles (8.3 M buffers/s). That is above the line rate of full
entries with read-back that the memory carries (5.47 M/s) and the buffer
rate of runs of eight at 20 M/s (2.5 M/s).

Storage
~~~~~~~

=====================  ==========================  =================  ========
Store                  Entries × bits              Kind               EBRs
=====================  ==========================  =================  ========
replay log             64 × (106 + 15)             EBR, SECDED        4
order table            1,024 × (17 + 6)            EBR, SECDED        2
release queues         256 × (10 + 5)              EBR, SECDED        1
log chip bits          64 × 1                      flops              0
next-line register     1 × 106                     flops              0
line slots             2 × (448 + 75)              flops              0
mini-0 register        1 × 56                      flops              0
landing pipe           4 × 7                       flops              0
read register          1 × 29                      flops              0
=====================  ==========================  =================  ========

The flops of the fetch and push stages replace the job, record, mini row and
saved job registers of a writer that takes one job at a time. Synthesized and
placed alone (``make ooc`` targets of the writer, run record *Rates with the
pipelined memory writer*), the writer takes 6,584 LUT4, 271 carry cells,
2,742 flip-flops and 7 EBRs, against 4,564 LUT4 and 1,772 flip-flops for the
writer that took one job at a time (run record *Units out of context on the
final RTL*). The estimate of about 500 of each before synthesis was low by a
factor of two to four, and how the growth divides between the stages was not
analysed. The writer reaches 72.96 to 74.52 MHz on three seeds against the
67 MHz asked of an engine-clock unit, and its worst path runs from the replay
log's block RAM through the SECDED decoder into the next-line register.

Cycles and rates
~~~~~~~~~~~~~~~~

The table gives the engine cycles of each job in steady state, while the
per-chip FIFOs take every beat and request offered. The stages work in
parallel, and the push stage, at one beat per cycle, sets the rate.

=========================  ==========  ======  ===========  ============================
Job                        Push stage  Merge   Request bus  Notes
=========================  ==========  ======  ===========  ============================
flush of one line          4           3       1
flush of two lines         8           3       2
event write                2 to 4      3       1            up to 2 idle push cycles
                                                            when a line follows it
consumer read              0           0       1            read register, one read in
                                                            two cycles at most
=========================  ==========  ======  ===========  ============================

A line is decided in the cycle after the line two places before it has
pushed its last beat, and is ready four cycles later, when the line before
it has pushed its four beats, so lines follow each other without a gap. A line
that follows an event write is decided when the line before the event has
finished, four cycles before it is ready, while the event takes two, which
gives the idle cycles in the table. The rates below count each event write
as 4 push cycles and take the polls at their limit of 781 k/s (section
Consumer polling and checking).

==============================  ===================================  =================  =====================
Traffic                         Push stage                           Merge stage        Request bus
==============================  ===================================  =================  =====================
full entries at 5 M/s, one      5 M × 4 + 0.31 M × 4 = 21.3 M        5.31 M × 3         5.31 M + 5 M reads
event per 16, read back         cycles/s, 42.5% of 50 M              = 15.9 M, 32%      + 0.78 M = 11.1 M, 22%
runs of eight at 20 M/s, one    2.5 M × 8 + 0.63 M × 4 = 22.5 M,     3.13 M × 3         5.63 M + 5 M reads
event per 32, read back         45%                                  = 9.4 M, 19%       + 0.78 M = 11.4 M, 23%
runs of eight at 50 M/s in a    6.25 M × 8 = 50 M, 100%              6.25 M × 3         12.5 M, 25%
burst                                                                = 18.8 M, 38%
==============================  ===================================  =================  =====================

With read-back, the writer alone would carry full entries up to 50 M / 4.25
= 11.8 M/s and runs of eight up to 50 M / 1.125 = 44 M/s, so at the rates of
the requirements it leaves more than half of the engine cycles of each stage
free, and the memory, whose loads of 650 to 680 MB/s against 700 MB/s are
given under Memory bandwidth, sets the limit. The writer does not change the
bytes of any request, so those loads hold. Reads enter the chip FIFOs as
they are taken, so a chip sees a read between two line writes more often
than with a merge that took reads in turn. The cost of that is the row
"whole lines, writes and reads in turn" of the controller figures (86.0% data
cycles), above the 70% efficiency of the budget.

A burst at the link rate in runs of eight asks for 12.5 M lines/s, which the
push stage carries at 100% but the memory cannot (10.9 M lines/s at
700 MB/s with no reads). The memory therefore sets the rate at which staging
fills during a burst and drains after it, as given under Staging, and the
writer drains at the rate the memory takes. For one slice alone the release
rate of 8.3 M buffers/s bounds the drain of full entries, which is above the
memory's rate with read-back.

The example gives the cycles of a one-line flush A, an event write E and a
two-line flush B (lines B0 and B1) offered together to an idle writer with
empty FIFOs. E covers flushes merged before A.

=====  ====================  =====================  ====================  ==========================
Write  Grant, log write      Log read, next-line    Decision, slot        Beats pushed
                             register full
=====  ====================  =====================  ====================  ==========================
A      0, 3                  4, 6                   6, slot 0             10 to 13
E      3, 6                  7, 9                   9, slot 1             14 and 15
B0     6, 9                  10, 12                 14, slot 0            18 to 21
B1     6, 10                 15, 17                 17, slot 1            22 to 25
=====  ====================  =====================  ====================  ==========================

B0 waits for slot 0 until A has finished at cycle 13, and cycles 16 and 17
are idle. B1 is decided at 17, when E has freed slot 1, reads the mini row in
18, lands it in 20 with mini-entry 0 from the mini-0 register loaded at
the landing of B0 in 17, and follows B0 without a gap.

Consumer read port
------------------

The consumer reads host memory through the memory unit on the engine clock.
Directions are seen from the memory unit.

=====================  =========  ============================================================
Signal                 Direction  Meaning
=====================  =========  ============================================================
read_valid             in         a read request is offered
read_ready             out        the request is taken in this cycle
read_line[20:0]        in         line address
read_single            in         1: one burst (32 bytes), 0: the whole line
read_half              in         with read_single, 0: bytes 0 to 31, 1: bytes 32 to 63
read_tag[3:0]          in         tag of the request, one per outstanding read
read_data_valid        out        one beat of 16 bytes
read_data[127:0]       out        bytes 16b to 16b + 15 of the line
read_data_tag[3:0]     out        tag of the read
read_data_beat[1:0]    out        beat index b in the line
memory_restart         out        one-cycle pulse when reads are taken again
=====================  =========  ============================================================

A whole read returns beats 0 to 3 and a single read of half h returns beats
2h and 2h + 1, in beat order. Reads to one chip complete in request order, and
reads to different chips complete in any order. The data beats have no flow
control, and the consumer takes one beat per cycle. The memory unit grants a
read only while read_valid is asserted in the granting cycle.

A controller starts a read burst only while the read-data FIFO (16 beats) has
room for its two beats. Its flag is true while the FIFO fill, the beats
promised by bursts already started and a margin of 7 beats add up to at most
16. The controllers sit beside their pins at the sides of the device and the
flag is formed in the memory unit between them, so every signal of the loop
is registered at both ends: each controller's burst flag and the FIFO fill
are registered before the sum, the flag is registered, and each chip block
registers it once more before its controller reads it. A burst chosen in
cycle k is in the flag from cycle k + 4, and a choice in cycle c reads the
flag of cycle c - 4. A controller chooses at most one read in eight cycles,
so its own last burst is always seen and at most one burst of each chip, or
four beats, is unaccounted. The margin holds those four beats, the two of the
burst being chosen, and one beat for the fill, which is a cycle old and can
miss the beat written in that cycle while the promised count has already
dropped it. The fill is taken from the write side of the FIFO, where the read
pointer arrives late, which can only overstate it. In simulation the memory
unit stops with an error if a beat meets a full register in front of the
FIFO outside a memory-domain reset, or if such a register is still full
when the FIFO's write side leaves reset. The beats of both chips wait in one
register per chip in front of the FIFO, which writes one beat per memory
cycle, while a chip
delivers at most one beat in four memory cycles. The FIFO is read at one beat
per engine cycle, and the beat leaves the memory unit from an engine clock
register.

The memory unit takes reads only between a restart pulse and the next
memory-domain reset. memory_restart is asserted for one cycle when the memory
side is out of reset, both controllers have finished their power-up sequence
and the engine side has seen both. This happens once after every engine reset
and once after every memory-domain reset, however short. read_ready is low
before the first pulse after an engine reset, from at most five engine
cycles after the memory domain enters reset until the next pulse, and in the
cycle of every pulse.

A read taken before a restart pulse that has not returned all its beats
before the pulse returns no beat after it. The consumer drops the partial
beats of such a read and asks for it again after the pulse. The rule holds
because a memory-domain reset empties every place where a read or its beats
can wait: the per-chip request FIFOs, the request registers and capture
pipeline of each controller, the beat registers in front of the read-data
FIFO and the FIFO itself. A read that the writer holds when it sees the reset
is dropped rather than resumed after the replay of logged writes, and no read
is taken again before the pulse.

The read-data FIFO enters reset with the memory domain, but the controllers
enter reset 20 memory cycles later, and a burst started before the reset
still returns its beats in that time. Such a beat meets a beat register that
the FIFO no longer empties and replaces the beat waiting there. Both belong
to reads that the reset loses. The beat registers are cleared when the
controllers enter reset and stay clear until they leave it, in the cycle in
which the FIFO's write side leaves reset too. A memory soft reset is held
for far longer than 20 cycles, and a reset of both domains clears the capture
pipelines and the beat registers at once with the engine reset, so no beat of
a lost read is written into the FIFO.

Host-side consumer
==================

The consumer stands in for host software. It runs on the engine clock and
sees only what software could see: host memory through the read port of the
memory unit, the doorbells it returns, and the CQ and EQ configurations as
they pass from the register block to the slices and the event unit. It polls
the event queues, reads the CQ lines that each completion event covers,
rebuilds the 128-bit completions from full entries, titles and mini slots,
checks the stream of each queue, and returns CQ and EQ doorbells. It is
disabled after reset and is started by register. Its registers and the
checks it makes are given in *olenek-cqe interface*, section Host-side
consumer.

The unit has three parts. The poller scans the EQs, reads the half line that
holds the next entry of an EQ and places new entries in an event buffer of
eight. The issuer takes one event at a time, looks up the queue and requests
the lines of the event in ring order. The checker takes the lines back in the
same order, expands and checks them, and at the end of each event writes the
state of the queue back and rings the CQ doorbell. Events pass from the
issuer to the checker through a queue of four, so the issuer can request the
lines of the next event while the checker works on the current one.

===========================  ===========================================================
Part                         Content
===========================  ===========================================================
poller                       64-entry scan, two poll slots (tags 8 and 9), EQ ring and
                             progress tables, wake flags, event buffer, EQ doorbell
                             register
issuer                       queue lookup, range check, line tags 0 to 7 with their line
                             addresses and ring positions, read request register
checker                      event queue, line sequencer, expansion pipeline, CRC,
                             write-back, CQ doorbell register
per-queue memories           ring, position and totals of 1,024 CQs, enable bits
===========================  ===========================================================

Polling
-------

A poll is a single-burst read of the half line that holds entry c of the EQ,
where c is the consumer index of the EQ. Of the two entries returned, the one
at c is taken when its owner bit is that of pass c (the inverse of bit n+2 of
c for an EQ of 2\ :sup:`n` lines) and its epoch equals the epoch of the EQ's
last configure, and the other one is then taken under the same rule against
c+1. An entry that fails either test is taken as not yet written. The poller
keeps the epoch of each EQ in its EQ ring table and gives it to a poll slot
when the poll starts. Because each beat is compared with the current
consumer index of the EQ, a poll repeated after a memory restart cannot take
an entry twice.

The scan visits one EQ number per engine cycle, so a round of all 64 takes at
least 64 cycles. Each EQ has a backoff level from 0 to 6. A poll that takes an
entry sets the level to 0, and one that takes none raises it by one, up to
CONSUMER_BACKOFF and up to n − 3 for the smallest ring (2\ :sup:`n` lines)
configured onto the EQ since the engine reset. The second bound is derived
under Sizes and margins, section Consumer polling and checking. It is kept per
EQ in flip-flops, lowered by each CQ configure and raised only by an engine
reset, and it applies to the scan at once. An EQ at level L is polled in one
round out of 2\ :sup:`L`, with the phase set by its number so that idle EQs do
not poll in the same round. At most one poll per EQ and two in all are
outstanding, and the poll gap of CONSUMER_RATE is kept between polls. Two poll
slots take 2 M polls/s at a read latency of 50 engine cycles, three times the
event rate of the budget at 20 M/s even at one entry per poll.

A CQ doorbell with the arm bit set wakes the EQ that its event was taken from.
The event carries its EQ number from the poll through the issuer and the
checker's event queue to the doorbell. A woken EQ is scanned as if at level 0,
and its next poll starts from level 0, so that poll raises the level to 1 at
most. The wake flag (one per EQ) is cleared when that poll is allocated. A
queue armed by the doorbell writes its next event only after the arm, and the
polls made while its previous event was read and checked find no entry, so
without the wake the level would have climbed during that time and the next
event would wait for it. The loop that this closes is derived under Sizes and
margins, section Consumer polling and checking.

Lines, expansion and checks
---------------------------

For a completion event the issuer reads the ring and position words of the
queue and computes the lines to read as the producer index of the event minus
the consumer index of the queue, modulo 2\ :sup:`13`. An event whose
generation differs from the one that the ring word holds from the queue's last
configure belongs to an earlier ring. It is counted with the events of
disabled queues and nothing else is done for it. An event that reports
more lines than the ring holds is counted as a range error. Otherwise the
lines are requested one per free tag, in ring order, as whole-line reads.

The consumer passes over an event of an earlier generation, of a queue that
is not enabled, or of kind ring full, and adds its count to
CONSUMER_DISCARDED (32 bits, wrapping, cleared with the other counters). It
learns of a CQ configure or disable from the register block in the cycle
after the event unit has applied it, and cancels the work of that queue in
the next cycle:

* an event in the issuer's read or decide cycle is dropped, and its count is
  added to CONSUMER_DISCARDED;
* each job of the queue in the checker is marked cancelled. Its remaining
  lines are read and dropped, and when it leaves the checker its count less
  the completions already checked for it is added to CONSUMER_DISCARDED;
* a CQ doorbell of the queue that waits in the checker is dropped, and a job
  that finishes in the cycle of the cancel sends none.

The register block takes no consumer doorbell from the moment it sends the
command to the slice until the third cycle after it has passed the
configuration to the consumer, so no doorbell for the old ring reaches the
slice after the configure.

The checker reads for each line first the trailer (beat 3) and then word 0,
and decides in a third cycle. A full entry gives one completion. A title is
held and the next line must be its mini slot, whose count must equal the run
length. A run is then emitted one completion per cycle. The expansion
pipeline has three stages: the beat, the rebuilt record, and the stream check
with the count and the CRC terms.

The trailer of every line must carry the layout that the queue's ring word
holds from its last configure, or the line counts as a layout error. A full
entry is expanded to the record it holds. A mini-entry is expanded to a
record with source, opcode, status and flow from the title, cq from the
event, and wqe_counter, byte_count and the tail from the mini-entry. The
tail becomes checksum in layout 0 and flow_hash in layout 1. In both layouts
the field that the layout does not carry and the reserved bits are set to 0,
for full entries as well, so the count and CRC of a queue do not depend on
how its completions were grouped into runs.

The CRC over 128 bits is split in two linear parts. The term of the record is
computed in the stage after the record register, and only the 32-bit register
update, F(crc) xor term, stays in the loop. Each bit of the update is a flat
XOR of at most 21 inputs (three LUT levels), and each bit of the record term
one of 55 to 69 inputs, which has its own pipeline stage. Written as the
unrolled bit-serial register, the same function was mapped to a chain of over
twenty LUT levels.

A line error is counted only in a cycle in which no completion is checked, so
that at most one error is counted per cycle and the first error is defined. A
line or run with an error is dropped, and a title with an error takes its
mini slot with it.

Ordering of reads
-----------------

The consumer reads a CQ line only after it has read back an event whose
producer index lies beyond the line. By ordering rule 5 the event is written
only after both chips have issued the lines that it covers. The line read is
offered after the event read has returned, when the line write has already
been issued, so the read enters the FIFO of its chip after the write and
returns the written line. The writer does not order a read against a write
that it has merged but not yet pushed (ordering rule 4), which this rule
never needs. Line reads for the next event of a queue start
only after the checker has written back the previous event of that queue.
With rearm set, the event unit writes no further event of a CQ until the
doorbell of the consumer has armed it again, so at most one event per CQ is
in the consumer.

Because reads to different chips return in any order, the checker takes the
lines of the tag ring in request order, so the stream check sees them in ring
order.

Memory restart and resets
-------------------------

Every read keeps its tag until all its beats have arrived. The state of a tag
is free, waiting to issue, in the request register, accepted, or complete. At
memory_restart each accepted tag that has not completed returns to waiting to
issue, with its received beats cleared, and is requested again with its
stored line. A request held in the request register stays there.

An engine reset clears the consumer. The queue enable bits (1,024 bits in LUT
RAM) are cleared in the first 64 cycles, which end long before a slice takes
its first configure (256 cycles). The position and totals memories are set to
their configure values in 1,024 cycles. A configure seen during that sweep
writes the same values, so the order of the two does not matter. The ring
memory is not swept, because a queue is read only when its enable bit is set,
and a configure writes its ring. The EQ enable bits are flip-flops and clear
at once.

Completion accounting
---------------------

Let A be the number of completions that the slices accept, that is the
completions sent less those counted as dropped in SLICE_STATUS. Once traffic
has stopped, no CQ has unsignaled completions, no event is pending in the
event unit, the writer is idle, the consumer has taken every event entry
written and is idle with CONSUMER_ERRORS at 0, and

  A = CONSUMER_COMPLETIONS + CONSUMER_DISCARDED + EVENT_DISCARDED

modulo 2\ :sup:`32`, with A counted from the last engine reset. A consumer
clear zeroes CONSUMER_COMPLETIONS and CONSUMER_DISCARDED but not
EVENT_DISCARDED. For a clear made after traffic has stopped, with no
unsignaled completion or pending event, the writer idle and every event entry
written taken by the consumer, A is counted from the clear and the value of
EVENT_DISCARDED at the clear is subtracted. Two conditions apply: no EQ is
configured while it holds entries that the consumer has not taken, and no CQ is armed by a register doorbell after an
event of its current generation was dropped for a full or disabled EQ. A
disable of every CQ after the traffic leaves no unsignaled completion and no
pending event, because each disable sends the final event of its queue and
drops its pending event.

The equation holds because each accepted completion is counted in exactly one
of the three counters.

1. Unsignaled counts the completion until the next event request of its CQ,
   which carries it in its count. Every request carries an exact count,
   because an event is due at 255. A configure or disable sends a request as
   well, so no completion stays uncounted when a configure clears unsignaled.
2. In the event unit a request is written (rules 1 and 3), joins the pending
   event and its count (rule 2), or is dropped with its count added to
   EVENT_DISCARDED, for a full or disabled EQ or as the pending event of a
   configure or disable (rule 6). Nothing else removes a pending event,
   except an engine reset, which clears the counters as well.
3. A written entry carries the epoch of its EQ and lies at the next index
   that the consumer polls, so the consumer takes it exactly once while the
   EQ is not configured again.
4. The consumer passes over an event of an earlier generation, of a disabled
   queue or of kind ring full and counts its count in CONSUMER_DISCARDED.
   Otherwise it checks the lines from the queue's consumer index up to the
   event's producer index. Those lines hold exactly the count completions of
   the event, because every request closes the runs that it covers before it
   is sent, and every earlier event of the same generation was checked (the
   second condition above keeps a dropped event from being reported again by
   a later one). A job that a configure cancels adds its count less the
   completions already checked, which CONSUMER_COMPLETIONS holds.

Events in flight inside the consumer when a configure passes it are covered
by point 4. The consumer learns of the configure in the cycle after the event
unit has decided the configure request, and an event of the new generation
can only be written after that decision and then has to pass the writer,
the SDRAM and a poll, so every event that the consumer holds at that moment
is of the old generation. An event in the event buffer is passed over when
it is issued, because its generation is no longer that of the ring word. An
event in the issuer's read or decide cycle and the jobs of the queue in the
checker are cancelled and counted. The final event of the configure, if
written, reaches the consumer later and is passed over.

Memories
--------

==========================  ==================  ================  =====
Memory                      Words × bits        Kind              EBRs
==========================  ==================  ================  =====
ring (base, size, layout,   1,024 × (29 + 7)    EBR, SECDED       2
generation)
position (consumer index,   1,024 × (29 + 6)    EBR, SECDED       2
expected WQE counter)
totals (count, CRC)         1,024 × (64 + 8)    EBR, SECDED       4
queue enable bits           64 × 16             LUT RAM           0
line buffer                 32 × 128            LUT RAM           0
EQ ring, EQ progress        64 × 41, 64 × 17    LUT RAM           0
event buffer                8 × 55              LUT RAM           0
tag line and position       8 × 21, 8 × 13      LUT RAM           0
==========================  ==================  ================  =====

The three EBR memories take the 8 EBRs of the budget of the unit. Their
single-bit corrections and double-bit detections are summed into the counters
of the consumer in ECC_SINGLE and ECC_DOUBLE. The LUT RAM tables have no
check bits.

A host read of QUEUE_COUNT, QUEUE_CRC or QUEUE_STATE reads the position and
totals of the selected queue. Where a configure, a writeback or a sweep step
writes that queue in the same cycle, the block RAM would return an undefined
word, so the read waits for the next cycle without such a write; each of those
writes takes one cycle. In simulation the consumer stops with an error if a
host read waits more than 16 cycles.

Trace capture
=============

The trace records engine events on the engine clock into 8,192 entries of 64
data bits and 8 check bits, and the host reads them on the bridge clock by
trace-read commands. The unit (``cqe_trace``) has an engine side
(``cqe_trace_capture``), the storage, and a bridge side
(``cqe_trace_reader``). The entry formats, the registers and the read rules
are given in *olenek-cqe interface*, sections Trace registers, Trace entries
and Trace reads.

Capture
-------

The engine core offers sixteen sources to the trace, each valid for one cycle
per handshake: the completion taken by a slice, the flush and the event
request of each of the four slices, the event write, the slice operation, the
arm, the consumer error, the buffer releases, the memory restart, and a time
mark that the trace makes itself every 65,536 cycles. The capture path has
three stages.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
T0     Every source is registered with its 44 entry field bits, masked by the kind
       select, together with bits 15:0 of the 48-bit cycle count.
T1     Queue filter, priority choice, trigger match, write decision, pointer and
       entry count update, stop. The chosen entry is registered with its index.
T2     SECDED coding and the write into the bank of the index.
=====  ===========================================================================

The tap is registered in T0 before any decision, so the trace adds no logic
to the handshake paths of the engine. The trigger is matched for each source
in parallel and selected with the grant, which keeps the comparators off the
priority chain. At most one entry is written per cycle. In every cycle in
which an entry is written, the other candidates of that cycle are counted in
TRACE_LOST one cycle later, off the T1 path. The trigger cycle and the cycle
that stops the trace are such cycles, so the candidates that lose the priority
there are counted. Candidates of a cycle in which nothing is written (the
trace stopped, or waiting for its trigger with start_on_trigger set) are not
counted. At
50 M entries/s the trace fills in 164 us, so a long capture needs the kind
select or the queue filter, or a trigger with a post count.

The write pointer counts entries modulo 16,384, one bit more than the index,
so that a read can tell the whole buffer (8,192 entries behind the pointer)
from an empty one. A clear resets the entry count and the flags but never the
pointer, because the pointer crosses as a Gray code and must only step by
one. Only an engine reset returns the pointer to 0.

Storage
-------

The 8,192 × 72 bits are four banks of 2,048 words, one dual-clock memory
wrapper each, written on the engine clock and read on the bridge clock. Each
bank maps to eight DP16KD blocks in 2,048 × 9 mode, so the trace takes the
32 EBRs of its budget. The wrappers store plain 72-bit words without SECDED
of their own. The check bits are made in T2 from the entry, and the reader
checks them in its own pipeline. A single wrapper of 8,192 words would unroll
its initialization loop past the elaboration limit of the Yosys front end,
and its decoder would follow the block RAM output in the same bridge cycle.

Read path
---------

The reader takes one trace read at a time from the bridge. It forms
D = (P − S) modulo 16,384 from its copy P of the pointer and the start
pointer S of the command, answers with the entry count, and then reads the
entries one at a time through five bridge cycles.

=====  =========================================================================
Cycle  Work
=====  =========================================================================
R0     Read enable and index to all four banks.
R1     The four bank words are held in the EBR output registers.
R2     The bank of the index is selected and registered.
R3     The check bits are recomputed and the syndrome is registered.
R4     The single-bit error is located and corrected, the entry and its two
       error flags are registered and offered to the bridge.
=====  =========================================================================

A read of a running trace returns each entry as the bank holds it when the
reader reaches it, which after a wrap can be a later entry of the same index.
The entry with pointer p + 8,192 is written into the bank one engine cycle
after the pointer steps past p + 8,192, so an entry whose pointer lies within
8,192 of a pointer read from TRACE_STATUS after the read is the entry of its
own pointer. The rules for the host are given in *olenek-cqe interface*,
section Trace reads. A bridge read that meets the engine write of the same
index returns an undefined word, whose check bits can then add to the reader's
correction counters and so to ECC_SINGLE and ECC_DOUBLE without any fault in
the memory.

The trace banks are placed as DP16KD blocks with REGMODE_B OUTREG, because
Yosys does not infer the EBR output register. Its clock-to-output time is
0.81 ns, against 5.05 ns for a read without it, so the bank select of R2 has
nearly the whole bridge cycle. The test for a nonzero syndrome is registered
in R3 next to the syndrome, and the correction counters take the flags of an
entry one cycle after the entry is registered, so each counter enable comes
from a flop through one LUT. An entry leaves the reader about seven cycles
after the previous one was taken, while the bridge needs 15 cycles to send
its five words, so the reader never limits the readout. The whole trace is
40,960 words and takes 1.23 ms at 33.3 M words/s, in 33 commands.

Crossings and resets
--------------------

The pointer crosses to the bridge clock through a 14-bit Gray count sender
and receiver, and it steps by one per engine cycle at most (ordering rule 6).
An entry is written one engine cycle before the Gray word that makes it
visible, so a read never overtakes its write. The engine side raises an
engine-up level four cycles after its reset ends, and the reader uses a
pointer sample only in a cycle where the synchronized level is high. The
sample is taken one cycle after the level, so a Gray word caught while an
engine reset clears the sender is never used. The correction counters of the
reader return to the engine clock for the ECC sums through a handshake
snapshot.

An engine reset returns the settings, pointer, counts and flags of the engine
side to their reset values, and the stored entries are no longer reachable.
The bridge side is held in reset by the bridge reset and by CONTROL bit 4,
through a reset synchronizer on the bridge clock. While it is in reset, trace
reads answer with no entries. Capture goes on through it.

After the bridge side leaves reset, its pointer copy and the engine-up level
each pass a two-stage synchronizer and a holding register, which all start
from 0. Counting bridge edges from the first one at which the reader is out of
reset, the reader takes its first request at edge 2, and that request reads
the held pointer and level before they are valid and is answered with no
entries. A request taken at edge 3 or later is answered with entries. After a
bridge reset the reader leaves reset three bridge cycles after the rest of the
bridge domain, whose first word moves at the fourth edge after its own release,
with at least three cycles between words. A command of two words therefore
reaches the reader at its edge 5 at the earliest, and every trace read after a
bridge reset is answered with entries. After CONTROL bit 4 is cleared, the
reader leaves reset three bridge cycles after the edge at which CONTROL
changes, so a trace read taken fewer than six bridge cycles after that edge is
answered with no entries.
SECDED errors
=============

A SECDED word with one wrong bit is corrected, and a word with two is
flagged as a double error. A word with a double error is never passed on as
good data. Depending on the memory, the line built from it is marked as
poisoned, the word is discarded, a safe value takes its place, or the unit
that reads it stops. The outcome for every memory is given in the table
below, and what a host sees in *olenek-cqe interface*, section SECDED
errors.

Counting
--------

A count is made per read of a word. A word is what one read of one memory
returns: one address of a memory wrapper, one lane of the staging memory, or
one record of the record FIFO. A read adds at most one to the single-bit
counter and one to the double-bit counter of its unit, however many code
words of the word are in error, so a word with a corrected code word and a
code word with a double error is counted in both.

Only a read whose word is used is counted. The staging lanes that a row read
decodes but that its line does not take are not counted (section Staging
read port). A context read that a newer context replaces in S2 or S3 is not
counted, and this covers every read that meets the S4 write of its queue. An arm-state read that meets the decision write of its CQ and
a deadline read that meets a write of its entry are not counted either.

A second read of the same word counts again, because no memory is
scrubbed. A context word and a deadline with a double error are written again
by the operation that read them, so a double error there is counted once. A
staging row that the writer reads again, for a lone line 1 or in a replay
walk after a memory reset, is counted again, and so is a trace entry that
more than one trace read returns.

Outcomes
--------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Memory
     - Word with a double error
     - Effect on the queue and the engine
   * - record FIFO
     - The record is discarded at the output of the FIFO and not dispatched.
       The read pointer passes it, so its credit is returned.
     - The completion is lost. The consumer reports the next completion of
       its queue as a gap.
   * - context
     - S1 registers the word as a queue in the error state with no open run
       and unsignaled at 0, and S4 writes it back so. The other fields are
       kept as read.
     - The open run is lost, and its buffer with it until an engine reset.
       Its opening is dropped from the order by the next reclaim of it.
       Completions are dropped and counted in SLICE_STATUS until the queue
       is configured. No flush, event or ring-full error is made.
   * - deadline table
     - Taken as a deadline that has passed. The scanner offers a timer
       operation, which writes the entry again.
     - The event of the queue can come early, never late.
   * - opening order
     - The entry is dropped when it reaches the head, as the opening of a
       closed run.
     - Its run is not reclaimed. It is closed by its own completions, its
       moderation or a configure.
   * - staging lanes
     - Every line built from the lane is written with its poison bit set
       (section Poisoned lines).
     - The consumer counts a poisoned line and passes over its completions.
   * - flush FIFO
     - The request is offered to the writer with flush_uncorrectable set and
       merged as a discarded flush (section Discarded flush requests).
     - Its lines are not written, and its buffer is lost until an engine
       reset.
   * - event FIFO
     - The request is discarded at the output register of the FIFO.
     - No event is written, and the arm state of the CQ is unchanged. The
       next event of the CQ reports the lines. A configure or disable of the
       slice that waits for the event unit when the request is discarded ends
       at once, because its own request may be the one lost. The register
       block answers the command and gives the consumer the CQ as disabled,
       so the consumer passes over and counts the CQ's events until it is
       configured again. A configure whose request still reaches the event
       unit changes the arm state there as usual, and the register block,
       which compares the CQ of every applied command with its own, ignores
       the late report.
   * - replay log
     - The writer makes no decision on the entry, so nothing after it is
       fetched or pushed.
     - Writes stop until an engine reset, and the slices stall once their
       buffers are used up. A memory reset walks the log again and stops at
       the same entry.
   * - order table
     - The predecessor is taken to be the last line of the job's slice merged
       to the other chip (index and snapshot both sent[k][c']).
     - The write waits until that chip has issued every earlier line of the
       slice, so order is kept.
   * - release queues
     - The head entry is loaded but never released, so the releases of that
       slice stop.
     - The slice stalls once its buffers are used up, until an engine reset.
   * - arm state, CQ to EQ map, EQ tables
     - Used as read.
     - Listed under Known weaknesses.
   * - consumer ring, position and totals
     - Used as read.
     - The checks report whatever follows. Listed under Known weaknesses.
   * - write-beat FIFO of each chip
     - The beat is written as read.
     - Listed under Known weaknesses.
   * - trace
     - The entry is returned with its uncorrectable flag.
     - None. The host discards the entry.

A double error can hit any field of a request or a record, so the outcomes
above use no field of the word except where the table says so.

Poisoned lines
--------------

A line is poisoned when a staging lane that it is built from has a double
error. The writer sets bit 63 of word 6 of the line, the poison bit, and
writes the rest as decoded, with the double error left in place. The trailer
comes from the flush request, not from staging, so the owner bit, kind,
layout and count of a poisoned line are right, and the line takes its ring
position and its place in the sent, issued and merged counts like any other.
Ordering rules 3 to 5, the replay log and the release of the buffer therefore
work unchanged.

The full entry row holds the record in lanes 0 and 1, from which the writer
builds the full entry, the title and mini-entry 0. A double error in either
lane poisons the full entry, or the title and also the mini slot of its run.
A double error in lane 1 to L − 1 of the mini row of a run of length L
poisons the mini slot. The writer records the poison of mini-entry 0 with the
mini-0 register, so a lone line 1 that reads its full row again gets it from
that read.

The consumer takes the poison bit after the owner, line kind, layout and
count checks and ahead of the queue check, and counts a poisoned line as
error kind 11. It does not expand the line. It advances the expected WQE
counter of the queue by the completions that the line holds, which is 1 for a
full entry and the count of the trailer for a title or a mini slot, so the
next completion is not reported as a gap. A poisoned title is counted once,
and the mini slot after it is passed over unchecked, as after a title with
any other error. The completions of a poisoned line are not added to
CONSUMER_COMPLETIONS, QUEUE_COUNT or QUEUE_CRC.

Marking the line was chosen over putting the queue into its error state for
two reasons. The error state would need a path from the writer back into the
slice pipeline, whose decision loop sets the engine clock, and it would lose
every later completion of the queue instead of those of one run.

Discarded flush requests
------------------------

A flush request with a double error can name any buffer, length, layout and
line address, so none of its fields is used. The flush FIFO offers it with
flush_uncorrectable set, and the merge stage grants it in its turn like any
flush. In cycle G+3 the writer advances merged[k] and does nothing else. It
writes no log entry, no order table entry and no release entry, and leaves
the sent counts as they are.

* The event gate of ordering rule 5 compares flush marks with merged[k],
  which counts the discarded flush, so the events that cover it are not held.
* No write of it enters the log or a chip, so the sent, issued, written and
  retired counts stay equal for every chip, and a replay walk has nothing of
  it to repeat.
* The order table keeps the last line written for the queue, so a later line
  of the queue waits on a line that is issued.

Its lines are not written, and they keep the contents of the previous pass of
the ring, whose owner bit is that of the previous pass. The consumer reports
each of them as an owner error (kind 3) when an event covers them, and the
next completion of the queue as a gap. The buffer that the request named is
not released, so the slice has one buffer fewer (SLICE_STATUS free_buffers)
until an engine reset.

Tests
-----

The top-level scenarios secded_staging_double and secded_fifos_double place
double errors in check bits of the staging lanes and of the flush and event
FIFOs of slice 1, and check the poisoned lines, the lines and events that are
not written, the lost buffers, the consumer's errors, counts and CRCs and
ECC_DOUBLE. The slice unit testbench checks the lane mask of the counts, the
marked flush request, the discarded event request, the deadline taken as
passed and written again, and the dropped opening, and catches a planted
fault of each. The consumer unit testbench checks a poisoned full entry,
title and mini slot.

Eight more top-level scenarios flip data bits and keep flips across reads.
secded_staging_data_double poisons a title and its mini slot, a mini slot
alone and a full entry with the flipped bits left in place, and keeps a double
error in a mini row lane that runs of up to three never use, which is decoded
on every read and never counted. secded_fifos_data_double discards a flush
request with a double error in its line address and an event request with one
in its producer index. secded_context_single reads a context with a single
error in each code word four times in a burst and counts it once,
secded_context_double puts a queue with an open run into the error state, and
secded_deadline_single counts a kept single error in a deadline on every scan.
secded_deadline_double brings an event forward from a deadline 200 us ahead,
and secded_order_single and secded_order_double check which runs are reclaimed
after an error in the oldest opening. Each checks ECC_SINGLE and ECC_DOUBLE
exactly and fails on a disturbance of the slice in ``make sim-check-breaks``
(run record *SECDED outcome scenarios*). The outcomes in the record FIFO, the
replay log, the order table and the release queues have no test, nor has a
staging row read again for a lone line 1 or in a replay walk.

Clocks, crossings and resets
============================

The clocks and PLL settings, every clock crossing with its cell and bound,
and the reset domains with their sources and the effect of each reset alone
are given in *olenek-cqe clock and reset plan*, which is part of this
specification.

Pins and banks
==============

The pins, banks, I/O standards and bank voltages are given in *olenek-cqe pin
and bank plan*, which is generated from the constraint file and checked
against the device database.

Timing budgets
==============

Figures marked (a) are assumed board or part figures and must be checked
against the board and the data sheets before the board is built. Figures
marked (r) are the FPGA's own delays at its pins, taken from the routed
committed seed of a whole-design run by ``make io-timing``. The other figures
follow from the design.

FPGA figures
------------

nextpnr-ecp5 0.11.1 does not time the pad side of an I/O cell register. Its
report gives a fixed 0.5 ns clock to out where an I/O cell register feeds the
fabric and a fixed 0.1 ns setup where the fabric feeds one, but no path from
the register to its pad or from the pad to the register, and no path at all
for an ODDRX1F with constant data (the forwarded clocks). A pad driven or read
by a fabric register appears as a path to or from ``<async>``, with routing
but no pad buffer delay. The global clock network is modelled as 0 ns from the
global buffer to every register, and the clock network is in none of the
reports. This is shown on the I/O case in the run record *I/O timing from
nextpnr and the I/O case*.

The (r) figures are therefore made of the following parts, which
fpga/io_timing.py prints per interface and pin group.

===============================================  ===============================================
Part                                             Source
===============================================  ===============================================
register of each pin, its clock and I/O type     routed netlist
I/O cell register and pad buffer delays          Project Trellis timing database, speed grade 7
fabric register to or from a pad                 nextpnr's arrival, plus the buffer delay
clock route to each I/O cell register            routed netlist, with no delay
clk_sdram phase as placed                        PLL parameters of the routed netlist
===============================================  ===============================================

The Trellis database gives each pad buffer by I/O standard only, without its
drive strength or slew rate. Clock-to-pad figures start at the global or edge
clock buffer, and pad-to-register figures end there. The clock network from
the buffer to the I/O cells is therefore an assumed figure (a) in every
budget.

The (r) figures are those of the committed seed 1 of run M of the run record
*Ninth full-size place and route, release 1.0* (commit 304c648), printed by
``make io-timing``. Every I/O cell register and pad buffer of the design has the
figure that the same cell has in the I/O case, because both come from the same
cells of the timing database; only the fabric paths differ. The SDRAM and USB
checks are worked out with them beside the assumed figures.

LVDS receive
------------

Each lane runs at 500 Mb/s with a forwarded clock centred in the eye, into
IDDRX2F on the edge clock, with no input delay adjustment.

================================================  =========  ===
Item                                              ps
================================================  =========  ===
unit interval                                     2,000
transmitter clock to data skew, ±150              −300       (a)
jitter at the receiver, peak to peak              −200       (a)
board skew of a lane to its clock, ±50            −100       (a)
IDDRX2F setup and hold, centred, 320 + 320        −640       (a)
margin                                            760
================================================  =========  ===

The setup and hold figures are those given for a centred GDDRX2 receive
interface at 400 MHz in the technical note *ECP5 and ECP5-5G High-Speed I/O
Interface*, section on receive centred interfaces. They are given at the pins,
so they include the edge clock path from the clock pin to the IDDRX2F. Skew
between lanes larger than one bit is not part of this budget. It is absorbed
by word alignment and deskew (up to four symbols).

==========================================  ==================  =====
FPGA figure                                 I/O case            run M
==========================================  ==================  =====
LVDS buffer, pad to IDDRX2F, every lane     0.465 to 0.467 ns   0.465 to 0.467 ns
LVDS buffer of the forwarded clock          0.465 to 0.467 ns   0.465 to 0.467 ns
IDDRX2F setup, hold at the edge clock       0.365, 0.055 ns     0.365, 0.055 ns
edge clock network to the IDDRX2F           not modelled
==========================================  ==================  =====

The lane and clock buffers differ by 2 ps at most, and the register window of
0.42 ns lies within the 640 ps of the technical note. The budget keeps the
technical note's figure, because it also covers the edge clock insertion,
which no tool used here models.

Return link
-----------

The two data lanes and the forwarded clock leave through ODDRX1F on the memory
clock at 250 Mb/s, edge aligned. The stimulus board delays its received clock
by half a unit interval (2 ns) to sample in the centre (a).

================================================  =========  ===
Item                                              ps
================================================  =========  ===
unit interval                                     4,000
output skew between the three pairs, ±200         −400       (a)
jitter of the memory clock, peak to peak          −150       (a)
board skew, ±100                                  −200       (a)
stimulus board clock delay error, ±250            −500       (a)
stimulus board receiver setup and hold            −600       (a)
margin                                            2,150
================================================  =========  ===

==========================================  ==================  =====
FPGA figure                                 I/O case            run M
==========================================  ==================  =====
ODDRX1F and LVDS buffer, lanes and clock    1.872 to 1.878 ns   1.872 to 1.878 ns
clock network to the three I/O cells        not modelled
==========================================  ==================  =====

The three pairs use the same cells, whose delays differ by 6 ps at most, so
the assumed output skew of ±200 ps stands for the skew of the clock network
between their I/O cells.

SDRAM
-----

Commands, addresses, masks and write data leave registers in the I/O cells on
clk_mem, and the SDRAM clock leaves an ODDRX1F on clk_sdram, φ after clk_mem.
Read data is sampled by a fabric flip-flop on clk_capture, θ after clk_mem,
in the logic tile nearest its pad, and passed to a clk_mem flip-flop in the
next tile inward (32 pairs per chip). The input register of the I/O cell is
not used, because an I/O cell has one clock for its input, output and
tristate registers. Times are counted from the clk_mem edge at the PLL output.

==========================================  =================  ======================
Figure                                      Value              Run B, seed 1
==========================================  =================  ======================
clock network to every register             2.5 to 3.5 ns (a)  not modelled
I/O output register to pin                                     3.012 to 3.542 ns (r)
ODDRX1F of the SDRAM clock to pin                              2.764 to 3.298 ns (r)
board flight, each way                      0.4 to 0.6 ns (a)
SDRAM tAC, tOH                              5.4, 2.7 ns (a)
SDRAM tIS, tIH                              1.5, 0.8 ns (a)
pin to capture flip-flop, per pin (P)                          1.406 to 2.609 ns (r)
capture flip-flop setup, hold                                  0, 0.269 ns
clk_sdram phase φ as placed                 4.75 ns            4.75 ns
clk_capture phase θ as placed               2.75 ns            2.75 ns
==========================================  =================  ======================

Run B is that of the run record *Read capture on a clock of its own*
(commit 5c07673 for the RTL, floorplan of commit 59ce87c). P is the LVCMOS33 input buffer (0.956 to 1.055 ns) and
nextpnr's route from the pad to the capture flip-flop. The flip-flop figures
are those of the M input of SLOGICB in the Trellis database, because
nextpnr's report gives the setup only (0 ns) and no hold.

The SDRAM clock edge reaches the part at E = φ + 5.664 to φ + 7.398 ns (clock
network, ODDRX1F and buffer, flight), and a command or write word launched on
memory edge 0 at 5.912 to 7.642 ns. The part takes it on the following edge,
so its setup margin is (φ + 5.664) − 7.642 − 1.5 = φ − 3.478 ns and its hold
margin is (8 + 5.912) − (φ + 7.398) − 0.8 = 5.714 − φ ns.

The READ command leaves its I/O register on memory edge 0, two memory cycles
after the controller issues it, and the part takes it on edge E. With CAS
latency 3 the first word is driven tAC after the second part edge after that
one and held until tOH after the third. At the capture flip-flop of a pin it
is therefore valid from E + 16 + 5.4 + 0.6 + P at the latest until
E + 24 + 2.7 + 0.4 + P at the earliest. The clk_capture edge θ after memory
edge 4 reaches the flip-flop at 32 + θ + 2.5 to 32 + θ + 3.5 ns, which gives

=====================================  =======================  ==============
Check                                  Arithmetic               Margin, run B
=====================================  =======================  ==============
read setup at the capture flip-flop    θ − φ + 5.102 − P        0.493 ns
read hold at the capture flip-flop     φ − θ − 3.005 + P        0.402 ns
command and write setup at the SDRAM   φ − 3.478                1.272 ns
command and write hold at the SDRAM    5.714 − φ                0.964 ns
=====================================  =======================  ==============

with the largest P of the 64 pins in the setup margin and the smallest in the
hold margin. Every assumed figure is taken at the end of its range that
shrinks the margin, and the clock network is counted independently for each
clock, so the checks hold over the whole range of every assumed figure. The
two read margins add up to 2.097 ns less the spread of P over the pins, which
is 1.203 ns in run B (1.406 ns at sdram_b_dq[0], 2.609 ns at sdram_b_dq[7]).
Both smallest margins are those of SDRAM B, whose four pads of a row share a
capture tile. SDRAM A has 0.940 and 0.804 ns.

The phases are set in steps of 0.25 ns, one eighth of the 2 ns VCO period, by
the top-level parameters SDRAM_PHASE_EIGHTHS (19, φ = 4.75 ns) and
CAPTURE_PHASE_EIGHTHS (11, θ = 2.75 ns). φ = 4.75 ns keeps the command checks
of release 1.0 (the step of 4.5 ns gives 1.022 and 1.214 ns, a smallest
margin larger by 0.06 ns, and was not taken so that the SDRAM clock stays as
released). The read checks depend on θ − φ only, and θ = 2.75 ns is the step with the
largest smallest margin on the routes of run B. The step of 2.5 ns gives 0.243
and 0.652 ns (run A, whose routed configuration differs from run B's only in
the phase of CLKOS3), and the step of 3.0 ns 0.743 and 0.152 ns. The PLL settings are given in
*olenek-cqe clock and reset plan*, section PLL settings.

Run V (commit 46e0b64, run record *Thirteenth full-size place and route*)
routes the read pads of its committed seed 1 with P from 1.406 to 2.819 ns.
Its read margins are 0.184 ns (setup, sdram_b_dq[29]) and 0.402 ns (hold,
sdram_b_dq[0]) for SDRAM B and 0.718 and 0.804 ns for SDRAM A, and the
command and write margins are those of run B. Its simulation delay range is
3.970 to 8.317 ns, inside the window of 3.30 to
8.60 ns given under Simulation below, while the late end that the
testbench applies stays at run B's 8.107 ns.

``make io-timing`` works out the four checks for every pin of both chips from
the routed committed seed, with the assumed figures above, and fails on a
negative margin. fpga/check_io_registers.py checks on the routed netlist that
every data pad has its output and tristate registers in its I/O cell and a
capture flip-flop on the global clk_capture in the tile beside it, with its
clk_mem flip-flop in the next tile.

Transfer to the memory clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_mem flip-flop takes the word on memory edge 5, 8 − θ after the capture
edge, and the controller takes it one cycle later (CAPTURE_DELAY = 5, memory
clocks from the READ leaving its I/O register to the clk_mem edge that takes
the first word). The two clocks come from one PLL, so the transfer is a
related-clock path rather than a synchronized crossing. Its clocks run on two
global networks of 2.5 to 3.5 ns each (a), whose skew is up to 1.0 ns. The
path from the capture flip-flop's clock to the clk_mem flip-flop's input,
clock to Q included, must therefore be at most 8 − θ − 1.0 − 0 = 4.25 ns and at
least 1.0 + 0.269 − θ = −1.481 ns. fpga/timing_summary.py checks both bounds
on every seed (the clock and reset plan, section Crossings). In run B the
64 paths take 0.968 to 1.332 ns, nextpnr's clock to Q of 0.46 ns included.

Simulation
~~~~~~~~~~

The simulation has no clock network, pad or board delay, so the SDRAM models
of the top-level testbench and the controller testbench delay read data by
D = (SDRAM clock network, ODDRX1F and buffer, two flights, P) − (capture
clock network). With the figures above D runs from 2.564 + P to 5.498 + P,
3.970 to 8.107 ns over the pins of run B. The models take the middle of
that range by default, and ``+sdram_read_end=early`` or ``late`` takes either
end (cqe_tb_sdram_pkg). A model drives tAC 5.4 ns and tOH 2.7 ns after its
clock with inverted data in between, so in simulation the first word is valid
at the capture flip-flop from φ + 21.4 + D to φ + 26.7 + D after the READ
leaves, against the capture edge at 32 + θ = 34.75 ns. The right word is then
taken for D from 3.30 to 8.60 ns, which contains the budget's range with the
read setup margin to spare at the late end and the read hold margin plus the
flip-flop hold at the early end. The words of a burst follow at memory edges
6 to 12 in the controller. Single and whole reads use the same capture.

USB FIFO bridge
---------------

The bridge runs at 100 MHz on clk_bridge, which PLL 2 makes from usb_clk.
The FIFO device drives its outputs 1.0 to 7.0 ns after usb_clk and needs
1.0 ns setup and 0 ns hold (a). The board adds 0.2 ns each way (a), and each
PLL 2 output lies within ±0.3 ns of its set phase (a). The clock network from
the global buffer to the I/O cells is taken as 2.5 to 3.5 ns (a), as for the
SDRAM.

==========================================  ==================  =================  ==================
FPGA figure                                 I/O case            run M              commit 92b9fda
==========================================  ==================  =================  ==================
data and strobe registers to pin            3.012 to 3.542 ns   3.012 to 3.542 ns  3.012 to 3.542 ns
tristate enable (fabric) to pin             4.607 to 5.345 ns   3.674 to 6.264 ns  3.726 to 5.780 ns
pin to input register                       0.956 to 1.055 ns   0.956 to 1.055 ns  0.956 to 1.055 ns
input register setup, hold                  0.378, 0.285 ns     0.378, 0.285 ns    0.378, 0.285 ns
usb_clk pin to the PLL 2 reference input    1.206 to 1.305 ns                      1.206 to 1.305 ns
PLL 2 feedback route, CLKOP to CLKFB        0.674 to 0.793 ns                      0.674 to 0.793 ns
clock network to the I/O cells              not modelled
==========================================  ==================  =================  ==================

The figures of commit 92b9fda come from its routed seed 1 (run record *Bridge
clock phase from PLL 2*). The committed seed of run V (commit 46e0b64) gives
the same figures for the registers, the pins and both PLL 2 routes, and its
tristate enable takes 3.636 to 5.969 ns, so the checks below are those of
run V as well. The reference input figure is the LVCMOS33 buffer
(0.956 to 1.055 ns) and nextpnr's fixed 0.25 ns from the pad to the PLL. The
bridge pin registers are placed in the I/O cells. The tristate enable stays
in the fabric and changes one cycle before the FIFO device may drive, so its
path has a spare cycle. The 4.24 ns given for it in the run record *Pin plan
and host port run* is nextpnr's arrival at the pad cell, without the
buffer's 2.158 to 2.783 ns.

PLL 2 takes its feedback from CLKOP ahead of the global buffer, and nextpnr
routes it to CLKFB through the fabric. The PLL aligns CLKFB with its
reference input, so CLKOP leaves the PLL 1.206 − 0.793 = 0.413 to
1.305 − 0.674 = 0.631 ns after usb_clk at the pin. A clock on CLKOP would
reach the pin registers one clock network later, 2.9 to 4.1 ns after
usb_clk. clk_bridge is therefore taken from CLKOS, set BRIDGE_PHASE_STEPS = 4
VCO periods (6.667 ns, 240°) after CLKOP, which places each of its edges
3.333 ns ahead of the next CLKOP edge. The settings are given in *olenek-cqe
clock and reset plan*, section PLL settings. With N the clock network, the
register clock is

  L = 0.413 to 0.631 ns − 3.333 ns + N ± 0.3 ns = −0.720 to 1.098 ns

after usb_clk at the pin, for N from 2.5 to 3.5 ns. With L the checks are

==================================  ===========================================  ===============  ==========
Check                               Arithmetic                                   Margin           Worst case
==================================  ===========================================  ===============  ==========
FPGA input setup                    10 − 7.0 − 0.2 − 1.055 − 0.378 + L           1.367 ns + L     0.647 ns
FPGA input hold                     1.0 + 0.2 + 0.956 − 0.285 − L                1.871 ns − L     0.773 ns
FIFO device input setup             10 − L − 3.542 − 0.2 − 1.0                   5.258 ns − L     4.160 ns
FIFO device input hold              L + 3.012 + 0.2 − 0                          3.212 ns + L     2.492 ns
==================================  ===========================================  ===============  ==========

Every check holds for L from −1.367 to 1.871 ns, which the range of L
leaves with 0.647 ns at the setup end and 0.773 ns at the hold end. The
clock network can therefore lie anywhere from 1.85 to 4.27 ns. A CPHASE step
moves L by 1.667 ns, which leaves either FPGA input check negative (3 steps
give −2.387 to −0.569 ns, 5 steps 0.946 to 2.764 ns). An FPHASE step of
0.208 ns, one way or the other, leaves 0.565 or 0.438 ns, so 4 steps with
FPHASE 0 give the largest smallest margin. In release 1.0, clk_bridge was
CLKOP itself, L was 2.9 to 4.1 ns, and FPGA input hold failed by 1.0 to
2.3 ns.

The testbench has no pad, board or clock network delay, so it reproduces
the cycle relation of the port, not its margins. The testbench clock cell
delays usb_clk into the design so that clk_bridge reaches the bridge
L = 0.19 ns after the host model's usb_clk (plusarg usb_clock_offset_ps,
the middle of the range above), and the host model drives its outputs D
after usb_clk (plusarg usb_output_delay_ps, 2.0 ns by default). Because the
host model samples the design's outputs 1 ps before its clock edge, every
word moves in its own cycle when L, taken modulo the 10 ns period, is less
than D. The host scenarios are run with D = 1.0 ns (names ending in
_fifo_early) and D = 7.0 ns (_fifo_late), and the top-level testbench fails
a scenario in which a clk_bridge edge is more than 2 ps away from L.

Sizes and margins
=================

Link rate
---------

Twenty lanes at 500 Mb/s with 8b/10b carry 8 Gb/s, or 62.5 M positions of 16
bytes per second. One position in 20 is a header, which leaves 59.4 M
records/s against the 50 M/s that the engine accepts.

Record FIFO and credit window
-----------------------------

The credit window is 512 records, equal to the record FIFO depth (512 × 128
bits with SECDED, four EBRs). With a round trip of 2 us (a) from the moment
dispatch reads a record to the moment the stimulus board sees the new limit,
59.4 M/s × 2 us = 119 records are in flight, plus one uncommitted group of 19.
That is 138 of 512, so the link runs at full rate for any round trip up to
(512 − 19) / 59.4 M/s = 8.3 us. When the engine stalls, the FIFO absorbs the
whole window.

Lane FIFO and deskew
--------------------

Lane-to-lane skew is up to four symbols, from the unaligned start of the
stimulus board's serializers. The two sides have independent SCLKs and each
lane FIFO adds up to one symbol of uncertainty in its pointer crossing, so the
receiver may see up to six. A lane holds when the marker reaches its head
register, and its flag reaches the window count two memory cycles later,
through the side register and the middle register, for every lane alike. The
window counts 15 memory cycles from the first hold that the middle sees, and
it accepts a lane up to 16 memory cycles (128 ns, 6.4 symbol times) behind
the first. The bounds below take seven symbols. A false alignment would need
a marker of another period within the window, but markers of adjacent
periods are at least 16 − 7 = 9 symbols apart. Because 7 < 9, alignment
cannot alias.

After alignment the fill that decides a read is four memory cycles old when
the sides act on it: one cycle in the lane count register, one in the side
flag, one in the read register of the middle and one in the command register
of the side. Reads are at least two cycles apart, so at most two reads fall
in those four cycles, and three symbols at the sample leave at least one for
the read. A symbol arrives every 2.5 memory cycles, so at most two arrive in
the same four cycles, and the latest lane holds at most 3 + 2 = 5 symbols in
its FIFO and head register when a slot is read. The earliest lane holds up to
seven more than the latest. The pointer crossing hides the symbols written
in the last six cycles at most (the two registers of the Gray sender, up to
one cycle of phase, the two synchronizer flops and the registered conversion
of the write pointer), which is up to three symbols. A lane therefore holds
at most 5 + 7 + 3 = 15 symbols, one of them in the head register, so its FIFO
of 16 holds at most 14 and keeps a margin of two. The registered conversion
makes the count lower than the fill, never higher, so it does not weaken the
check that three symbols are there. Reads at most every other cycle give 0.5
slots per memory cycle against 0.4 arriving.

Staging
-------

Each slice has 64 buffers of 128 bytes (8 KB). A buffer holds one run, so a
slice stages 64 runs, which is 64 completions as full entries or up to 512 in
runs of eight, in any mix of queues. Completions to one queue at 50 M/s in
runs of eight fill a slice at 50 − 21.9 = 28.1 M/s more than the memory
drains, so its room for 512 completions lasts 18 us, or 910 completions,
before the record FIFO starts to fill.

Memory bandwidth
----------------

The peak is 2 chips × 125 MHz × 4 bytes = 1,000 MB/s, and 70% efficiency
gives 700 MB/s. Refresh takes 9 of every 960 cycles (0.9%) and is inside the
30% loss. The consumer reads back every line that is written.

====================================  ==============================  ==========
Traffic                               Arithmetic                      Rate
====================================  ==============================  ==========
full entries                          700 MB/s / (64 B + 64 B)        5.47 M/s
runs of eight                         700 MB/s / (256 B / 8)          21.9 M/s
events, at 5 M/s, one per 32          156 k/s × (32 B + 32 B)         10 MB/s
events, at 20 M/s, one per 32         625 k/s × (32 B + 32 B)         40 MB/s
load at 5 M/s                         640 + 10 MB/s                   650 MB/s
load at 20 M/s                        640 + 40 MB/s                   680 MB/s
====================================  ==============================  ==========

The requirements give 5 M/s and 20 M/s, while 700 MB/s at 128 and 32 bytes per
completion gives 5.47 M/s and 21.9 M/s. The stated rates are the targets, and
the 60 MB/s (8.6%) that they leave over carries the events. An event is
written as one burst of 32 bytes and read back by the consumer as one burst,
64 bytes of bus time, as the architecture charges. At one event per 32
completions the load is 650 MB/s at 5 M/s and 680 MB/s at 20 M/s.

The rate runs of ``make sim-long`` measure these loads with the consumer
reading back every line. rate_full_entries sends full entries at 5 M/s round
robin over 1,024 queues with rings of 32 lines at aligned bases and one event
per 16 completions. rate_runs_of_eight sends runs of eight at 20 M/s over 64
queues with one event per 32 completions. rate_staging_burst sends bursts at
the link rate that are drained and read back, and rate_hot_queue raises the
rate into one queue step by step until it is no longer sustained. Each run
reports the bus time of entry writes, event writes, CQ line reads and EQ
polls apart, as described in *olenek-cqe design review*, section
Consumer-side top-level scenarios. Both layouts have the same line sizes, so
the rates hold for any mix of them. In rate_full_entries, rate_runs_of_eight
and rate_staging_burst every other queue is of layout 1. The first two report
the completions, ring writes and ring reads of each layout as well, and fail
unless both layouts carry completions in the measured window. For the figures
see the run records *Rates with read-back*, *Rates with the pipelined memory
writer* and *Flow-hash layout in the top-level scenarios and the rate runs*.
The first rate runs, without a consumer, are in the run record *First
top-level simulation*.

The controller testbench measures how much of the bus time a stream of one
kind of request uses, with every request on a new row of its bank (a row miss
each time) and the banks taken in turn. The run record *Memory clock, third
closure out of context* gives the figures of the streams of one direction.

========================================  ===========
Stream                                    Data cycles
========================================  ===========
whole-line writes                         96.0%
whole-line reads                          97.1%
single-burst writes                       65.0%
single-burst reads                        65.0%
whole lines, writes and reads in turn     86.0%
single bursts, writes and reads in turn   65.4%
========================================  ===========

A whole line leaves two slots between its accesses for the precharge and
activate of the next line, so row misses cost nothing while the banks differ.
A single burst leaves one slot, so a row miss that needs both a precharge and
an activate costs four cycles per burst. A READ followed by a WRITE costs the
four cycles of bus turnaround, which the merge does not avoid by grouping.
Events are 40 MB/s of the 680 MB/s at 20 M/s, so at 65% they take about 6% of
the bus time of both chips.

Consumer polling and checking
-----------------------------

An event read back by a poll that takes one entry costs one 32-byte burst, as
charged above. A poll that takes two entries costs 16 bytes per event on the
read side. Polls that find no new entry add to the load.

=========================================  ======================================  ============
Item                                       Arithmetic                              Figure
=========================================  ======================================  ============
CQ line reads, runs of eight               20 M/s × 128 B / 8                      320 MB/s
empty polls, one idle EQ at level 6        32 B / (64 rounds × 64 cycles × 20 ns)  0.39 MB/s
empty polls, 64 idle EQs at level 6        64 × 0.39 MB/s                          25 MB/s
empty polls, one idle EQ at level 0        32 B / (64 cycles × 20 ns)              25 MB/s
all polls, poll gap g cycles               32 B × 50 MHz / g                       25 MB/s at
                                                                                   g = 64
=========================================  ======================================  ============

The empty polls of a few idle EQs add less than 2 MB/s. With all 64 EQs
enabled and idle they reach 25 MB/s, and a poll gap bounds them further. A
busy EQ stays at level 0 and is polled about once per round, which takes up
to 1.56 M entries/s (two per poll every 64 cycles), so one EQ keeps up with
625 k events/s. For the rate runs at 20 M/s a poll gap of 64 cycles bounds
all polls to 781 k/s and 25 MB/s, above the event rate, and a busy EQ is
polled once in every round of at least 64 cycles.

The backoff level of an EQ is bounded by the smallest ring configured onto
it. At the stated rates the lines of a queue reach host memory at no more
than 5.47 M lines/s. Full entries at 5 M/s are 5 M lines/s, runs of eight at
20 M/s are two lines per eight completions, also 5 M lines/s, and a burst at
50 M/s lands in staging and leaves it at the memory's rate of 5.47 M lines/s
with read-back (section Memory bandwidth). A ring of 2\ :sup:`n` lines
therefore takes at least 2\ :sup:`n` / 5.47 M lines/s =
2\ :sup:`n` × 0.183 us to fill, 1.46 us for the smallest ring of 8 lines. An
EQ at level L is polled once in 2\ :sup:`L` rounds of 64 cycles, so an event
waits up to 2\ :sup:`L` × 1.28 us for its poll. With L = n − 3 that wait is
2\ :sup:`n` × 0.16 us, within the fill time for every ring size, and at
L = n − 2 it is 2\ :sup:`n` × 0.32 us, beyond it. The level of an EQ is
therefore capped at n − 3 for its smallest ring: 0 for 8 lines, 3 for 64
lines and 6, the top of CONSUMER_BACKOFF (82 us), from 512 lines up.

The cap bounds only the wait that the backoff adds. The event write, the
poll read and the line reads take about one memory latency each, 150 engine
cycles or 3 us at the 50 cycles of the budget, so a ring of 8 lines that
takes the whole line rate of one queue still fills. A ring counts a line when
the slice closes it, so a burst that puts more lines into one queue than its
ring holds fills the ring in staging, before any line is written. A round is
also longer than 64 cycles while the scan waits for a poll slot or the poll
gap. An idle EQ at level 0 costs 25 MB/s of polls, as much as 64 idle EQs at
level 6, and the poll gap bounds the sum.

The checker takes four cycles per full entry and three per title, three plus
one per completion for a mini slot, and ten between the last completion of
one event and the first line of the next. An event of 32 completions in runs
of eight (eight lines) takes 4 × 14 + 10 = 66 cycles, or 24.2 M
completions/s against 20 M/s. An event of 32 full entries takes
4 × 32 + 10 = 138 cycles, or 11.6 M/s against 5 M/s. Eight line reads
outstanding sustain 5 M lines/s, the line rate of both cases, up to a read
latency of 80 engine cycles (1.6 us).

One queue with rearm set takes its events one at a time. Let λ be its line
rate and r the rate at which the consumer reads and checks its lines, both in
lines per engine cycle, and G the gap from a doorbell to the first line read
of the next event. An event then covers N = λ(G + N / r) lines, so
N = λG / (1 − λ / r), and they are read and checked in N / r = λG / (r − λ)
cycles.

Runs of eight at 20 M/s give λ = 0.1 (5 M lines/s). The checker takes 7 cycles
per line of such runs, and each of the eight tags was held for about 62 cycles
from its allocation to its release in the rate run of one hot queue at 20 M/s
(run record *Rates with the pipelined memory writer*), so r is about 0.13, N
is about 0.44 G and the reading takes about 3.4 G. Each poll of the EQ in that
time finds no entry, because the next event can only follow the arm. Without
the wake of section Polling the level climbs through those polls, and the next
event waits for a poll at that level, on average about half the reading time.
G then grows by a factor of about λ / (2(r − λ)) from one event to the next,
1.7 at 20 M/s, until the level reaches its cap of 6. At that level the wait
averages 2,048 cycles, which gives N of about 960 lines, and the ring holds
those lines and the ones written while they are read, about 1,900 in all,
more than its 1,024. Without the wake one queue is sustained on average only
below λ = 2r / 3, about 17 M/s, and above that whether its ring fills depends
on the phase of the scan.

With the wake G is the doorbell's way to the event unit, the event write and
the one or two polls that follow, none of which depends on N. G was 2.5 us
(123 cycles) in the same run, which gives N of about 55 lines (65 were
measured), and the loop holds for every λ below r, about 26 M/s. One queue is
then limited by the memory, at 21.9 M/s with read-back (section Memory
bandwidth).

Block RAM and logic
-------------------

The table gives the budget per unit. The LUT figures are the requirements'
estimates and are targets until a full-size synthesis run reports them.

==========================================  =====  ======  ========  =======
Unit                                        Count  LUTs    EBRs      Total
                                                   each    each      EBRs
==========================================  =====  ======  ========  =======
link receive, deskew, 8b/10b, credits       1      4,500   4         4
dispatch and order tracking                 1      2,500   4         4
queue slice                                 4      7,000   30        120
event unit and arm state                    1      2,500   6         6
memory writer, two SDRAM controllers        1      4,200   12        12
host-side consumer                          1      3,000   8         8
trace capture                               1      2,000   32        32
register bus, bridge, wrappers, resets      1      2,500   2         2
total                                              49,200            188
==========================================  =====  ======  ========  =======

A slice needs 30 EBRs, not the 18 of the requirements' unit table: 16 for
staging (8 lanes × 128 words of 72 bits, two EBRs of 36 bits per lane), 4 for
the contexts (256 × 144 bits) and 10 for its FIFOs and tables. The plan held
those in LUT RAM and budgeted the slice at 20 EBRs, but with the SECDED codes
the LUT RAM brought the packed design to 88% of the logic cells, at which the
router did not finish (design review, second review, case 17). The
requirements' total of 140 EBRs follows from 18 per slice. With 30 per slice
the budget is 188 of the 208 EBRs of the device (90%), and synthesis uses 187,
because the event unit takes 4 of its 6 and the memory unit 15 against 12.
The trace alone needs 8,192 × 72 bits = 32 EBRs. The logic estimate is 49,200
of 83,640 LUTs (59%). No multipliers are used.

The memories of the queue slice and the event unit are listed below. Sizes
are entries times data and check bits. SECDED code words carry at most 64
data bits. The block RAM wrapper splits a wider entry into words of 64 bits
and the rest, the LUT RAM wrapper into words of equal width.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 14 24

   * - Memory
     - Unit
     - Size
     - Kind
     - Protection
   * - context
     - slice
     - 256 × (128 + 16)
     - EBR, 4
     - SECDED, counted
   * - staging, eight lanes
     - slice
     - 8 × 128 × (64 + 8)
     - EBR, 16
     - SECDED, counted
   * - flush FIFO, two banks
     - slice
     - 2 × 32 × (65 + 11)
     - EBR, 4
     - SECDED, counted
   * - event FIFO, two banks
     - slice
     - 2 × 16 × (57 + 7)
     - EBR, 4
     - SECDED, counted
   * - deadline table
     - slice
     - 256 × (17 + 6)
     - EBR, 1
     - SECDED, counted
   * - opening order
     - slice
     - 128 × (18 + 6)
     - EBR, 1
     - SECDED, counted
   * - free mask, open bits, generations, ready buffers
     - slice
     - 64 × 1, 64 × 1, 64 × 4, 3 × 6
     - flip-flops
     - none
   * - arm state with the CQ to EQ map and generations
     - event unit
     - 1,024 × (63 + 8)
     - EBR, 4
     - SECDED, counted
   * - EQ base, size and epoch
     - event unit
     - 64 × (41 + 7)
     - LUT RAM
     - SECDED, counted
   * - EQ epoch
     - register block
     - 64 × (16 + 6)
     - LUT RAM
     - SECDED, counted
   * - EQ producer index, EQ consumer index
     - event unit
     - 2 × 64 × (14 + 6)
     - LUT RAM
     - SECDED, counted
   * - pending-arm table
     - event unit
     - 16 × 64 × 2 and 16 live bits
     - LUT RAM
     - none, flip-flops in the chip
   * - arm FIFO, output FIFO, EQ enables
     - event unit
     - 4 × 11, 5 × 75, 64 × 1
     - flip-flops
     - none

The pending-arm table has no check bits because it would be flip-flops in
the chip. An arm writes two bits of one lane, and a code word over a row or a
lane could follow such a write only by reading the word first, in the cycle
of the arm, while the read port of the same cycle serves the row being taken.

The single-bit and double-bit flags of every memory of a unit are registered
and added into the saturating counters of the unit (ecc_single and
ecc_double), by the rules of section SECDED errors. A FIFO entry is counted
when it is fetched from its bank, a deadline on every scan unless the read met
a write, an opening when it is fetched as the head of the order, and the EQ
tables when an event is written or dropped.

One slice placed and routed alone (run record *Queue slice out of context,
tables in block RAM*) takes 32 EBRs, 7,550 LUT4s and 8,264 logic cells,
above the estimate of 7,000 LUTs. It reaches 67.76 to 69.93 MHz on four
seeds against the 50 MHz engine clock. The event unit placed and routed alone
in the same run record takes 4 EBRs of its budget of 6 and 2,890 LUT4s or
3,920 logic cells against 2,500, and reaches 74.24 to 81.65 MHz on four
seeds. Most of the growth over the first closure comes from the SECDED codes
of the LUT RAM memories and from the pending-arm table. In the memory unit
each per-chip part takes 4 EBRs and the writer 7: four for the replay log,
two for the order table and one for the release queues (run record *Memory
writer, third closure out of context*), so the unit takes 15 EBRs against its
budget of 12. The per-chip block placed and routed alone, with the output
register of the block RAM in its write-beat FIFO, takes 1,858 LUT4s and
reaches 179.82 to 201.29 MHz on three seeds against the 167 MHz asked of a
memory-clock block (run record *Memory clock, third closure out of
context*). The memory-clock part of the link, receiver and return link
together (run record *Link memory clock, fourth closure out of context*),
takes 4 EBRs, 3,852 LUT4s, 608 carry cells, 60 LUT RAM cells and 5,269
flip-flops, and reaches 162.68 to 180.64 MHz on three seeds. The SCLK logic
adds 159 LUT4s per lane (run record *Link receiver, memory domain out of
context*), so the link exceeds its estimate of 4,500 LUTs.

The consumer placed and routed alone (run record *Host-side consumer
out-of-context timing, first closure*, version 5) takes 8 EBRs, as budgeted,
and 4,165 LUT4s, 309 carry cells, 145 LUT RAM cells and 2,269 flip-flops, or
5,811 logic cells, against the estimate of 3,000 LUTs. In a synthesis that
kept the hierarchy (version 2), the SECDED encoders and decoders of its three
memories took 472 LUT4s and the read multiplexers of the LUT RAM tables about
320. The unit reaches 72.64 to 73.66 MHz out of context on three seeds, and
its worst paths run from an EBR through the SECDED decoder of the wrapper into
the first register.

The trace placed and routed alone (run record *Trace capture out-of-context
timing, first closure*) takes its 32 EBRs, as budgeted, and 1,661 LUT4s, 136
carry cells and 1,698 flip-flops, or 1,995 logic cells, against the estimate
of 2,000. On three seeds it reaches 76.94 to 79.25 MHz on the engine clock
and 162.87 to 166.83 MHz on the bridge clock. In the synthesis of the whole
design it takes 1,640 LUT4s and its 32 EBRs.

The first place and route of the whole design (run record *First full-size
place and route*, seed 1, before the replay log and the second closure of the
memory unit) takes 42,661 LUT4s, 54,988 of the 83,640 logic cells (65%) and 98
of the 208 EBRs, without the consumer and the trace. It meets the engine clock
at 52.03 MHz and the bridge clock at 159.87 MHz, and it misses the memory
clock at 64.03 MHz and the two link SCLKs at 117.54 and 118.37 MHz.

The second place and route of the whole design (run record *Second full-size
place and route, four seeds*, also without the consumer and the trace) takes
44,268 LUT4s, 57,722 logic cells (69%) and 102 EBRs. On all four seeds it
meets every clock but the memory clock, the engine clock at 51.57 to
55.72 MHz, while the memory clock reaches 81.87 to 89.29 MHz.

The third place and route (run record *Third full-size place and route, four
seeds*) is the first with the consumer and the trace. It takes 57,243 LUT4s,
73,887 logic cells (88%) and 143 EBRs. Placement legalised on all four seeds
with the two SDRAM regions, but at this logic use routing runs several times
slower than in the second run, and no seed had finished routing when the
record was written. Its placement estimates are the only figures of this
design: 44.19 to 52.42 MHz for the engine clock and 62.20 to 86.80 MHz for the
memory clock.

The fourth place and route (run record *Fourth full-size place and route,
four seeds*) has the slice tables in block RAM and takes 55,808 LUT4s, 66,364
logic cells (79%) and 187 EBRs. Seed 4 finished routing after 196 minutes and
meets the engine clock at 57.99 MHz, the bridge clock at 148.81 MHz and the
left SCLK at 145.05 MHz. It misses the memory clock at 99.34 MHz and the
right SCLK at 114.06 MHz. The other three seeds had not finished routing when
the record was written.

The fifth place and route (run record *Fifth full-size place and route,
slice regions, four seeds*) adds a floorplan region for each slice and was
run on two netlists: run A with the register crossing's engine-side copy and
the collision masks, and run B, which also
registers the register block's access and sums the ECC counters over two
registered levels. Run B takes 55,679 LUT4s, 66,469 logic cells (79%) and 187
EBRs. Three of its seeds routed, meeting the engine clock at 52.06 to 55.34
MHz; the fourth was stopped while routing. Every crossing is within its bound, no hold violation is
reported, and the memory clock misses on every seed, at 106.62 to 119.59 MHz
over both runs.

The sixth place and route (run record *Sixth full-size place and route,
clean checkouts, read room hops*) repeated run B's netlist from a clean
checkout as run C, with identical figures on the seeds that run B had
routed, and placed and routed run D, which registers the read room loop at
both ends and decodes SECDED corrections from shared flags. Run D takes
55,858 LUT4s, 66,672 logic cells (79%) and 187 EBRs. Its committed seed
meets the engine clock at 53.88 MHz and reaches 122.85 MHz on the memory
clock, which still misses 125 MHz; seed 4 misses the engine clock at 49.19
MHz on the event-request handshake into a slice. Every crossing is within its
bound and no hold violation is reported. The RTL of this specification adds
to run D the consumer's queue read wait, the PHY's soft reset register, the
configure generation and the consumer's backoff cap per EQ, which were not
placed and routed in run D.

In the ninth place and route (run record *Ninth full-size place and route,
release 1.0*, run M, commit 304c648) every clock meets on all four seeds: the
engine clock at 53.61 to 55.63 MHz and the memory clock at 129.65 to 142.88
MHz, with no hold violation and every crossing within its bound. The design
takes 68,499 logic cells (81%), 40,772 flip-flops and 187 EBRs. The memory
clock had been limited by the reset inverters and by flops merged between
the two chip blocks and the two link sides (*olenek-cqe clock and reset
plan*, section Reset nets on the FPGA).

The tenth place and route (run record *Tenth full-size place and route,
second release*, run P, commit 5637640) carried the second release before
the repairs of the run record *Resets, crossings and meeting points*. Seeds
1, 2 and 4 met every clock with hold, the engine clock at 56.10 to 56.76 MHz
and the memory clock at 132.52 to 142.49 MHz, and seed 3 slowed in routing
and was stopped. The design takes 69,345 logic cells (83%),
42,515 flip-flops and 187 EBRs.

The eleventh place and route (run record *Eleventh full-size place and
route, second release*, run Q, commit 79958ca) met every clock with hold on
all four seeds, the engine clock at 51.92 to 55.24 MHz and the memory clock
at 129.68 to 151.61 MHz, with 69,630 LUT4 sites (83%).

The twelfth place and route (run record *Twelfth full-size place and route*,
run U, commit 1a648f6) met every clock with hold on all four seeds, the engine
clock at 51.92 to 56.27 MHz and the memory clock at 126.57 to 135.63 MHz, with
69,082 LUT4 sites (82%).

The thirteenth place and route (run record *Thirteenth full-size place and
route*, run V, commit 46e0b64) carries the RTL of this specification. All four
seeds meet every clock with hold, the engine clock at 55.32 to 62.39 MHz and
the memory clock at 154.20 to 164.50 MHz, every crossing and the capture
transfer are within their bounds, and every check of the SDRAM and USB budgets
holds at the routed figures of seed 1. The design takes 68,888 LUT4 sites
(82%) and 187 EBRs.

Changes from the architecture
=============================

The design differs from the architecture in the points below. The review
findings behind several of them are listed in *olenek-cqe design review*.

1. The context is 128 data bits instead of 144. The ring base moved into the
   context, the CQ to EQ map and the arm state moved into the event unit, the
   deadline moved into a table of its own, and the sequence number of the last
   flushed line was dropped. The context still takes four EBRs per slice with
   its check bits.
2. The line number that a slice gave each flushed line is replaced by the
   writer's order table with sent and issued counts per slice and chip and a
   window test. A stale stored index can then only delay a line, never hold
   it forever.
3. SDRAM read data is sampled by a fabric flip-flop on a capture clock of
   its own (clk_capture, PLL 1 CLKOS3, θ after the memory clock) beside each
   data pad and passed to a memory-clock flip-flop in the next logic tile
   inward, where the architecture puts both flip-flops in one tile. nextpnr
   allows one clock among the flip-flops of a logic tile, so the pair could
   not be placed that way. The transfer is a related-clock path with its own
   upper and lower bounds in the timing summary, not a synchronized
   crossing.
4. The memory soft reset is applied on a clock edge, and the link derives
   from it a hold that leads its own reset. Asynchronous assertion is kept
   for the full reset only, so that held counters cannot be caught in
   mid-update. The issued counts are reset with the engine domain only.
5. The ring-full check counts the lines of the open run, and reclaim is
   triggered by free plus closed buffers rather than free buffers alone.
6. The slice pipeline has five stages instead of four, because the context
   RAM read takes a stage of its own. The context leaving the write stage is
   therefore held for two cycles instead of one.
7. The read pointer of the record FIFO is kept through an engine reset, so
   that the credit limit never steps back.
8. The writer repeats outstanding writes after a memory reset from a replay
   log of the writes it has merged and its chips have not yet issued, rather
   than from the staging buffers, so that event writes are repeated as well.
   Consumer reads are not repeated by the writer. The memory unit gives a restart pulse, and the
   consumer asks again for every read not finished before it.
9. SECDED corrections and detections are counted per unit rather than per
   memory. The flags of every memory of a unit are added into one pair of
   counters.
10. The deadline table, the opening order and the flush and event FIFOs of
    each slice are in block RAM rather than LUT RAM, and the slice takes 30
    EBRs instead of 20. With SECDED the LUT RAM packed the whole design to
    88% of the logic cells, at which the router did not finish.
11. The merge point of ordering rule 4 takes the flushes and the event
    writes only. Consumer reads enter the chip FIFOs at the push stage of the
    writer, and the writer fetches the staging rows of the next line while it
    pushes a line, so that a line takes four engine cycles instead of eight
    (section Memory writer).

Known weaknesses
================

The points below depart from the requirements or leave a case open. Each is
kept with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Effect and reason
   * - The pending-arm table of the event unit has no SECDED.
     - It stands for flip-flops of the chip, which carry no code. A bit
       error there can lose or invent one arm.
   * - The generation of a CQ has 6 bits.
     - An event of CQ c is taken for a current one, and checked against the
       new ring, when it was written under a generation that c has again
       after exactly a multiple of 64 configures and disables of c, and it is
       still unread in its EQ or waiting in the consumer's event buffer.
       Configures of other CQs and engine resets do not advance the
       generation of c. Six bits keep the arm-state word, with the CQ to EQ
       map and the pending event's count, within the four EBRs of 72 bits.
   * - The epoch of an EQ has 16 bits.
     - An entry left in host memory by an earlier configuration of an EQ
       reads as current when exactly a multiple of 65,536 configures of that
       EQ lie between the one under which it was written and the EQ's last,
       and its owner bit is that of the pass at its index.
   * - The count of a pending event has 16 bits.
     - A pending event that stands for more than 65,535 completions reports
       its count modulo 2\ :sup:`16`. A disarmed CQ fills its ring first
       unless the host returns ring space by register doorbells without
       reading events, since a ring of 4,096 lines holds at most 16,384
       completions.
   * - Completion accounting has two conditions (section Completion
       accounting).
     - Entries of an EQ that is configured again before the consumer took
       them are in none of the counters. An event dropped for a full or
       disabled EQ is counted in EVENT_DISCARDED, and if the host then arms
       the CQ by register, the next event covers the same lines, so those
       completions are counted twice.
   * - A CQ configure or disable waits in the register block while an arm of
       its CQ, or any arm in the same row of the pending-arm table, is on its
       way, and its register access waits until the event unit has applied
       it.
     - While the event unit is held (an EQ configuration pending, its output
       FIFO full behind the writer), the register access of the configure
       and every slice operation behind it wait, and so do consumer
       doorbells. Completions are not held. During the sweep after an engine
       reset the configure request is taken, but a configure of a CQ in a row
       with a waiting arm waits for the end of the sweep.
   * - The writer does not group reads and writes.
     - Every change of direction on a chip costs a bus turnaround. Its cost
       with the consumer's reads is measured by rate_full_entries and
       rate_runs_of_eight (run record *Rates with the pipelined memory
       writer*), which reach 5.01 and 20.01 M/s with 655.0 and 670.9 MB/s
       of the 700 MB/s.
   * - The memory clock missed 125 MHz in every full-size place and route
       before the ninth. In the second, the path from clk_engine to clk_mem
       through the issued-count reset synchronizer exceeded its bound of
       8 ns.
     - The figures are given under Block RAM and logic and in *olenek-cqe
       clock and reset plan*, section Crossings.
       The worst memory-clock paths are routing between blocks placed far
       apart. The per-chip part of the memory unit has since reached 179.82
       to 201.29 MHz out of context (run record *Memory clock, third closure
       out of context*), the deskew of the link has been split by side
       (section Training and deskew), the crossing path is shorter with the
       memory unit placed alone, and the blocks of each chip are kept in a
       region. In the fifth whole-design run the memory clock reaches
       115.46 MHz on the committed seed and 119.59 MHz at best, with most of
       its worst path in routing, and all 64 SDRAM data pads have their
       registers in their I/O cells in the routed design. Run M meets it on all four seeds
       since the reset nets run without inverters and the chip blocks and
       link sides are synthesized apart.
   * - Some memory-clock paths of the link keep five or six LUT levels, and
       the link alone misses the 167 MHz asked of a memory-clock block out
       of context on one seed of three.
     - The mapper takes the deepest cone of the netlist as its delay target,
       which out of context is the SECDED decoder of the record FIFO on the
       engine clock (six and seven levels), and deepens other cones up to it
       where that saves LUTs. The lane FIFO read side, the record memory
       encoder, the read count conversion, the return link lookup, the
       deskew search and the group's slot take are now cut by registers
       (run record *Link memory clock, fourth closure out of context*). The
       group's error decision and sequence compare still reach five and six
       levels. In run M these paths meet the 125 MHz of the whole design
       on every seed, and the link alone misses 167 MHz on two seeds of
       three (159.62 and 165.48 MHz).
   * - The two request FIFOs (16 entries of 65 bits each) and the read-data
       FIFO (16 entries of 134 bits) of the memory unit have no SECDED, and
       synthesis maps their flop arrays to LUT RAM.
     - In the chip they are flip-flops. A dual-clock FIFO of 16 entries is a
       register array with Gray-coded pointers, and its read side takes the
       word at its pointer in the same cycle, which an SRAM macro does not
       provide. Flops are not coded in the chip either, so the FPGA mapping
       adds no weakness.
   * - The LUT RAM tables of the consumer (line buffer, EQ tables, event
       buffer, tag tables and queue enable bits) have no SECDED.
     - A bit error there is neither corrected nor counted. The line buffer
       is written once per cycle without flow control and the EQ tables are
       written and read in the same cycle, which the EBR budget of eight
       does not leave room for.
   * - A ring of 8 lines into which one queue writes at the full line rate
       fills before the consumer returns its doorbell.
     - The poll wait is within the fill time of every ring size (section
       Consumer polling and checking), but the event write, the poll and
       line reads and the doorbell take about 3 us more, against 1.46 us for
       8 lines at 5.47 M lines/s.
   * - An EQ doorbell that the consumer hands over in the cycle of an EQ
       configure reaches the event unit while that configuration is pending.
     - The configuration clears the consumer index anyway, so the doorbell
       has no effect, but the simulation check of the event unit reports it.
   * - The read capture flip-flop of an SDRAM data pad and the memory-clock
       flip-flop behind it sit in neighbouring logic tiles, not in one.
     - nextpnr 0.11.1 allows one clock among the flip-flops of a tile. The
       transfer takes one extra tile hop of routing, which the timing
       summary bounds on every seed with the routed delays.
   * - The read capture and command checks of the SDRAM budget and the
       bounds of the capture transfer rest on an assumed clock network of
       2.5 to 3.5 ns for every global clock, and so on an assumed skew of
       up to 1.0 ns between clk_capture and clk_mem.
     - nextpnr models the global network as 0 ns, and no tool used here
       gives its delay. The budget counts the range independently for
       each clock, which is pessimistic if the networks track each other.
   * - The pad route of each read data pin, and with it the read margins,
       is worked out by ``make io-timing`` on the committed seed only.
     - The other seeds are checked for the capture transfer bounds, not for
       the pad routes. Their capture flip-flops are constrained to the same
       tiles, so their pad routes differ only in the router's choice of
       wires.
   * - The setup and hold of the capture flip-flop come from the Trellis
       database (SLOGICB, M input: 0 and 0.269 ns), not from nextpnr.
     - nextpnr's report gives a setup of 0 ns and no hold for the path from
       the pad.
   * - The consumer takes more logic than its estimate.
     - The figures are given under Block RAM and logic. The unit is sized by
       its function.
   * - The configure request, the per-CQ generation and count, the EQ epoch
       and the discard counters add 1,980 LUT4 (3.4%) to synthesis.
     - Commit 0a41f2f synthesizes to 59,928 LUT4 and 187 EBRs, against
       57,948 LUT4 in run M: slices and core 29,604 (+664), event unit 3,934
       (+733), consumer 5,304 (+280), register block 1,104 (+199), memory
       unit 10,534 (+115). The whole design has not been placed and routed
       with them, and earlier netlists near 88% of the logic cells did not
       route.
   * - Each slice is held in a floorplan region, a quarter of the middle of
       the device.
     - Handshakes between the event unit and dispatch in the middle and the
       slices in their quarters cross up to a quarter of the device. The
       event request handshake into a slice's event FIFO was the worst
       engine path of the fifth run (18.07 ns, of which 15.65 ns routing, on
       the committed seed) and of seed 4 of the sixth run's run D (20.33 ns,
       of which 17.91 ns routing). The event unit registers that handshake
       at both ends (section Arm state and event writes), which has not been
       placed and routed in the whole design.
   * - Each copy of a reset synchronizer's last stage that the netlist
       rewrite makes samples the middle stage on its own.
     - A middle stage still unresolved at the end of its cycle can be
       resolved differently by the source and its copies, so that their
       groups of loads leave reset one cycle apart. This needs the first and
       middle stages together to stay metastable for two cycles, the event
       that a single last stage would turn into a late or early release of
       every load. The copies exist because one reset net of 7,494 loads
       stalled the router (*olenek-cqe clock and reset plan*, section Reset
       nets on the FPGA).
   * - The proof of the reset rewrite (``make reset-equiv``) treats all
       clocks as one step, makes asynchronous resets act within the cycle
       and keeps block RAM, LUT RAM, PLL, clock, I/O and tristate cells as
       black boxes.
     - It proves the logic and the clock net of every flop, not the timing
       of reset release, which rests on nextpnr. A black box is taken to
       behave alike in both netlists when its name, parameters and inputs
       agree, which holds because the rewrite changes none of them. Without
       induction, a copy or a flop behind one inverter that has a clock
       enable would be left unproven and fail the target. The proof runs outside CI on the whole
       design, and the out-of-context netlists of ``make ooc`` are rewritten
       without a proof.
   * - The phase of clk_bridge at the bridge pin registers rests on the
       assumed clock network delay and PLL 2 phase error.
     - The USB input checks hold for a clock network from 1.85 to 4.27 ns
       (section Timing budgets, USB FIFO bridge), but no tool used here
       models the network or the PLL, and a board outside that range fails
       setup or hold on the bridge inputs with nothing reported. The
       testbenches have no I/O delay, so they check the cycle relation of
       the port at one offset (0.19 ns) and the margins only by the
       arithmetic, and an offset below zero, which the budget allows down
       to −1.367 ns, fails in them.
   * - The PLL 2 feedback route through the fabric (0.674 to 0.793 ns on
       seed 1 of commit 92b9fda) enters the bridge clock offset directly.
     - nextpnr routes it afresh on every run and seed. ``make io-timing``
       prints the offset for the committed seed only, so the other seeds of
       ``make pnr-seeds`` are not checked against the USB budget.

   * - A double error in the arm state, the CQ to EQ map or the EQ tables of
       the event unit is counted, and the word is used as read.
     - An event can be written with a wrong producer index, kind, generation
       or EQ entry, or lost, and a CQ can be left armed or disarmed wrongly.
       Taking such an arm-state word as disarmed with no pending event, and
       dropping an event whose map or EQ word has a double error, would keep
       every written event right. It is not built.
   * - A double error in the write-beat FIFO of a chip is counted, and the
       beat is written as read.
     - The line is written as if it were good. The beat is checked on the
       memory clock after the FIFO, where the poison bit of word 6 has
       already left with beat 3 when the error is in that beat, and the
       memory clock has the least margin of the design.
   * - A double error in the consumer's ring, position or totals memory is
       counted, and the word is used as read.
     - The consumer stands in for host software. Its checks report the
       errors that follow, and a wrong consumer index can reach the slice in
       a doorbell.
   * - A discarded flush request and a context with a double error each leave
       a staging buffer unreleased until an engine reset.
     - Reclaim starts above 56 open runs, so once eight buffers of a slice
       are lost the slice can use up its buffers with no reclaim due and stop
       taking completions.
   * - A double error in the replay log or a release queue stops the writer
       or the releases of a slice until an engine reset.
     - Neither has a safe value to take: a log entry holds the place and
       order of a write, and a release entry the lines that its buffer
       waits for. The host sees ECC_DOUBLE rise and traffic stop, but the
       counters do not say which memory was hit.
   * - An event request discarded for a double error is not made again.
     - Its lines are reported only by the next event of the CQ, so a CQ that
       takes no further completion never reports them. Its unsignaled count
       was already cleared.
   * - A context with a double error puts its queue into the error state
       without a ring-full event.
     - The host learns of it only from ECC_DOUBLE and the dropped count of
       SLICE_STATUS, which do not name the queue.
   * - A single error in a deadline entry is corrected and counted on every
       scan until the entry is written again.
     - The scanner reads every entry each 5.12 us, so one flipped bit in the
       entry of an idle queue adds about 195,000 counts a second and
       saturates the slice's 16-bit single-bit counter in about 0.34 s.
       ECC_SINGLE then no longer shows other single errors of that slice.
       The scenario secded_deadline_single counts six reads of such an entry
       in 30 us.

Floorplan
=========

The placement regions and what they constrain are given in *olenek-cqe
floorplan*.

Protocol models
===============

The link protocol and the slice pipeline with the writer's ordering and the
event unit are model-checked. The models, what they leave out and the
decisions their writing required are described in *Protocol models*. The
rules listed there in the section Rules added by the models are part of this
specification and are stated above under Link and under Ordering and
visibility.
