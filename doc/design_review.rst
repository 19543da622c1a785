========================
olenek-cqe design review
========================

The architecture was reviewed before any RTL was written, by working concrete
cases through it: rates, buffer depths, clock crossings, resources and pins.
Each finding of a review is a case that fails in the plan as first written,
and each fix is part of the specification. No requirement was eased.

The last column names what covers each case. Scenarios in lower case with
underscores are those of the top-level testbench in tb/top/, run in short
form by ``make sim`` in CI. ``make sim-long`` runs the rate runs outside CI,
which are dr04_burst_one_queue, dr07_staging_burst and stalls at greater
length and dr08_aligned_rings, reclaim_after_burst and the four rate runs
with the consumer (rate\_), which run only there. The scenarios named
consumer\_ run the whole device with the consumer reading back every
completion, and they are described under Consumer-side top-level scenarios.
The scenarios named host\_ reach the device only through its pins, with
every register access made by the bridge host model, and their results are
given under Host-side top-level scenarios. The scenarios named secded\_
inject SECDED errors through the memories' hierarchy, and those named
configure\_ configure queues in mid-traffic. A name that ends in @early or
@late runs its scenario with the SDRAM read data at that end of its window,
and one that ends in _fifo_early or _fifo_late runs it with the USB FIFO
outputs 1.0 or 7.0 ns after usb_clk. The 81 scenarios of ``make sim`` and the
self-test passed on commit 79958ca in ``make test``. The protocol models are
checked by ``make model``, and each mutant named below is a planted fault that
``make model-mutants`` must see fail. tb_slice, tb_event_unit,
tb_link_receiver, tb_link_record_fifo and tb_cqe_memory are the unit
testbenches of the queue slice, the event unit, the link receiver, the record
FIFO and the memory unit, and a planted fault named with one of them is a
change to a copy of the RTL on which that testbench must fail.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-01
     - Four operations in a row on one slice for queues q, r, s, q. The
       second q reads its context while the first q is writing it, gets the
       old word, and no bypass source still holds the new one. The producer
       index is stale and an entry is overwritten.
     - high
     - The context leaving the write stage is kept in hold registers as
       further bypass sources, and the model of the pipeline returns the old
       word on a read during a write.
     - pipeline model, mutant pipeline_third_bypass, dr01_four_queues,
       tb_slice (fails unless every bypass source has been used)
   * - DR-02
     - The commit pointer advances by up to 19 in one step and crosses as a
       Gray code with several bits changing, so the engine can sample a value
       that was never the count. An issued count that jumps can let an event
       out before its lines.
     - high
     - Every Gray-coded count steps by at most one per source cycle towards
       its target (ordering rule 6).
     - assertion in rtl/wrap/cqe_count_send.sv, active in every scenario, and the
       crossing list in *olenek-cqe clock and reset plan*, section
       Crossings
   * - DR-03
     - Lane 19 lags by three symbols and training starts just after lane 0
       has passed its marker. The lanes align a whole marker period apart and
       never recover, or a lane FIFO overflows.
     - high
     - The lane FIFOs are emptied on entry to training, the search starts
       once every lane has word lock, and all lanes must hold the marker
       within the deskew window of the first.
     - dr03_training_phases (16 start phases with skews of 0 to 4 symbols,
       then a clock stop on each side), reset_link_left, reset_link_right,
       host_reset_access (a link reset of each side), consumer_reset_links
       (a link reset of each side with read beats owed to the consumer)
   * - DR-04
     - Forty queues in turn on one slice. With 32 slots bound to queues the
       33rd queue stalls the slice and dispatch until a moderation timer
       fires, and one busy queue can stage only 16 completions.
     - high
     - Staging is a pool of 64 buffers, a queue may have any number of closed
       runs waiting, and the oldest open runs are reclaimed when buffers run
       low.
     - dr04_forty_queues, dr04_burst_one_queue
   * - DR-05
     - First completions to two queues in consecutive cycles both see the
       same free slot at admission and both take it.
     - high
     - Buffers are allocated in the decision stage from a free mask that sees
       the allocation of the operation ahead.
     - pipeline model, dr05_first_completions
   * - DR-06
     - The eighth completion of a run needs mini-entry 7 and the title in
       the same staging lane in one cycle. Building the title from slot state
       instead reads fields that the next run has already replaced.
     - high
     - Staging keeps the first completion as a full entry, and the writer
       builds the title and mini-entry 0 from it and the final length in the
       flush request.
     - runs_one_to_eight, runs_broken
   * - DR-07
     - Staging is full and a completion stalls after admission, while the
       release that would free a buffer waits behind it in the pipeline. The
       slice deadlocks, and releases that use pipeline slots cap runs of eight
       to one queue at 44 M/s.
     - high
     - Releases enter the free mask directly. A completion is admitted only
       while free buffers exceed the completions in flight, so it never
       stalls after admission.
     - dr07_staging_burst, stalls and the rate run dr04_burst_one_queue
       (``make sim-long``)
   * - DR-08
     - Rings of 256 lines at aligned bases with round-robin traffic put every
       line of a round on one chip. With lines ordered per slice only one
       chip works at a time, about 2.7 M/s against 5 M/s.
     - high
     - The chip is a hash of line address bits, and a line waits only for the
       previous line of its own queue (ordering rules 2 and 3).
     - rate runs dr08_aligned_rings and dr04_burst_one_queue
       (``make sim-long``). The first figures, without a consumer, are in the
       run record *First top-level simulation*. With the consumer the case is
       run by rate_full_entries (section Consumer-side top-level scenarios),
       which reaches 4.91 M/s with the one-job writer (run record *Rates with
       read-back*) and 5.01 M/s with the pipelined writer (run record *Rates
       with the pipelined memory writer*).
   * - DR-09
     - A memory-domain reset in mid-traffic empties the record FIFO and
       clears the link counters. Acknowledged records are lost, each replay
       looks like a sequence error, and events wait on issued counts that
       restarted at zero.
     - high
     - The link counters and committed records are held through a
       memory-domain reset, the issued counts are reset only with the engine
       domain, and the writer repeats every write that its chip had not
       issued.
     - reset_memory, tb_cqe_memory (configuration memory), run record
       *Memory-domain reset with replay of unissued writes*,
       host_reset_access (LINK_COMMITTED and LANE_LOCK read through a memory
       reset), consumer_reset_memory (reads repeated after memory_restart)
   * - DR-10
     - A two-bit error turns one sequence byte of a header into another valid
       character, which 8b/10b does not flag. Good records are discarded,
       shifted ones committed, and after the replay records are lost and
       repeated.
     - high
     - The header CRC also covers the previous header, and a group commits
       only when the next header carries the expected sequence number.
     - dr10_header_error, link_error_replay, link model, mutant
       link_commit_unchecked
   * - DR-11
     - The memory budget gave all 700 MB/s to entries. With one event per run
       of eight at 20 M/s the load reaches 720 MB/s.
     - medium
     - Events have their own row in the budget at 64 bytes each. An event is
       written as one burst with only the beat of its entry enabled and read
       back by the consumer as one burst. At one event per 32 completions the
       load is 650 MB/s at 5 M/s and 680 MB/s at 20 M/s, of 700 MB/s.
     - tb_cqe_memory (every event is written by exactly one burst of the half
       that holds its entry, and event entries are read back as single
       bursts, planted fault event_whole_line). The rate runs
       rate_runs_of_eight and rate_full_entries (``make sim-long``) report
       the bus time of entry writes, event writes, CQ line reads and EQ
       polls apart (section Consumer-side top-level scenarios). For their
       figures see the run records *Rates with read-back* and *Rates with
       the pipelined memory writer*.
   * - DR-12
     - A slice needs 16 EBRs of staging, 4 for context words and a deadline
       table with its own read port, 21 against the 18 estimated.
     - medium
     - The deadline table is in LUT RAM, the slice is budgeted at 20 EBRs and
       the total at 148 of 208.
     - per-unit statistics of ``make synth``. Each slice takes 20 EBRs in
       the run record *First full-size place and route*.

Second review
=============

A second review of the plan found cases 1 to 6 by reading the plan and the
requirements. Each case was given a directed test and a planted fault that
the test must catch, and the results are in the run record *Second review
cases*. Cases 7 to 17 were found later, by the unit testbenches, the
place-and-route runs and the host-side scenarios, case 18 from the
behaviour of the block RAM, case 19 from the sixth full-size place and
route, cases 20 and 21 from the consumer standing in for host
software, cases 22 to 25 from the trace and timer scenarios of the host
side, and cases 27 to 29 from the place-and-route runs of the release (run
records *Reset nets without inverter LUTs, and flops merged across the two
copies of a block* and *Ninth full-size place and route, release 1.0*). Each
has a directed test,
and a planted fault where one is named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Test or run
   * - 1
     - The stored line number of an idle queue ages past half the counter
       range, and a modular compare then holds that queue's next line
       forever.
     - high
     - Fixed. The controller holds a line only while the other chip's issued
       count is behind the snapshot of the sent count taken with the line, so
       a stale index can only delay a line until the other chip has issued
       the lines merged before it.
     - pipeline model, mutant pipeline_plain_window, tb_cqe_memory
       (configurations small and aged)
   * - 2
     - The ring-full check ignores the open run, so a run that is later
       compressed overwrites a line the consumer has not read.
     - high
     - Fixed. The lines of the open run count as used in the check.
     - tb_slice (ring full with an open run), ring_full_open_run
   * - 3
     - After a burst, reclaim driven by free buffers alone keeps breaking
       runs, and throughput stays near 5 M/s.
     - medium
     - Fixed. Reclaim is triggered by free plus closed buffers waiting for
       the writer.
     - reclaim_after_burst (long run), mean run 8.00 at 19.97 M/s after the
       burst, against 2.92 with the fault
   * - 4
     - A memory-domain reset empties the request FIFOs and loses event writes
       and consumer reads.
     - high
     - Fixed. The writer logs every line and event write it merges and
       repeats those not issued after a memory-domain reset. Consumer reads
       are not logged. The memory unit drops every read in flight, including
       one in the writer's read register, takes no read until a one-cycle restart pulse,
       and a read not finished before the pulse returns nothing after it.
       The consumer then asks again for each such read.
     - reset_memory_events, reset_memory, tb_cqe_memory (configuration
       memory, whose third reset falls while a read has returned part of its
       beats, planted fault reads_never_close), consumer_reset_memory (a
       memory reset with 28 read beats owed, every read repeated after the
       restart pulse)
   * - 5
     - An asynchronous assertion of the memory-domain soft reset can catch
       the held link counters in mid-update.
     - high
     - Fixed. The memory soft reset is applied on a clock edge, and the link
       raises its hold before its own reset. Only the full reset asserts
       asynchronously.
     - reset_memory_sweep (32 resets over all 16 slots of a group),
       reset_memory, host_reset_access (LINK_COMMITTED read right after the
       release of a memory reset)
   * - 6
     - The path from the SDRAM capture clock to the memory clock was not
       timed.
     - medium
     - Fixed at the cause in release 1.0, where read data was captured on
       the memory clock in the I/O cells and the clk_sdram phase placed the
       eye. The second release captures read data on clk_capture again, in
       the fabric beside each pad, and times the transfer to the memory clock
       as a related-clock path (finding DR-14).
     - specification, section Timing budgets, SDRAM, the run record *SDRAM
       pad registers in the I/O cells* and fpga/check_io_registers.py on the
       routed netlist. It has not been run on a routed whole design with
       the consumer, which keeps the read capture registers. In simulation
       the consumer\_ scenarios read every line back through the capture,
       with the read delay of the specification, section Timing budgets,
       SDRAM, in the SDRAM models.
   * - 7
     - An engine reset is followed by 1,024 cycles in which the event unit
       clears its arm state and takes no arm. The slices complete doorbells
       with the arm bit meanwhile (status 0), and their arms fill the arm
       FIFO of four entries. The fifth is dropped, and an event for that CQ
       stays pending for good. The same happens with arms to many CQs back to
       back while the output FIFO of the event unit is full.
     - high
     - Fixed at the cause. Every arm is written into a pending-arm table, one
       waiting bit and one repeat bit per CQ, in the cycle it arrives, and
       the table is moved row by row into the arm FIFO, which can therefore
       never overflow. Arms during the clear take effect after it. Two arms
       that wait together act as two arms in a row.
     - tb_event_unit (66 arms during the clear, the first in the first cycle
       after reset and the last in its last cycle, an arm to each of the
       1,024 CQs in consecutive cycles followed by one event each, pending
       events for all 1,024 CQs and then their arms with the writer stalled,
       a repeated arm with the arm FIFO full, every arm at the port traced to
       its operation), planted faults arm_into_dead_row, arm_beside_take and
       repeat_arm_lost, host_arms (48 queues configured and armed behind the
       release of an engine reset), host_arms_all (1,024 arm doorbells back
       to back, each releasing a pending event)
   * - 8
     - A bit flip in the flush FIFO, event FIFO, deadline table or opening
       order of a slice, or in the EQ tables of the event unit, which were
       LUT RAM without check bits, sends a flush to a wrong line or an event
       with a wrong producer index, or loses a deadline, and is neither
       corrected nor counted.
     - medium
     - Fixed. Each of these memories is a LUT RAM wrapper with SECDED, and
       its flags are added to the correction counters of its unit. The FIFOs
       decode their head entry into an output register, and the EQ tables
       are used one stage after they are read, so the decoders do not
       lengthen the engine clock paths. The pending-arm table stays without
       code because it stands for flip-flops of the chip. The slice
       memories later moved into block RAM with the same code (case 17).
     - tb_slice (single errors planted in a waiting flush entry and event
       entry, a live deadline and an opening, double errors in check bits,
       each counted with the data still right), tb_event_unit (single errors
       in the EQ base and producer index, a double error in the consumer
       index), planted faults fifo_flags_dropped, table_flags_dropped,
       fifo_one_bank, fifo_count_never_drops and no_producer_forward
   * - 9
     - The four-way staging select of the writer follows the SECDED decoders
       of the staging EBRs in the same cycle. In the whole design this path
       sets the engine clock, with 0.61 to 2.05 ns of slack at 50 MHz over
       four seeds.
     - medium
     - Fixed in the slice. The decoded staging row and its error flags are
       registered once more, and the writer waits the extra cycle. The slice
       decodes the staging code words itself, with the syndrome in two
       one-hot groups, so that the path from the EBR to that register fits
       the cycle.
     - tb_slice (both rows of every buffer read back to back, each checked in
       the cycle it is valid, a single and a double error planted in a
       staging row, planted fault stage_unregistered), the staging model of
       tb_cqe_memory, run record *Engine units out of context, second
       closure*
   * - 10
     - The deskew decision reads the heads and fills of all 20 lane FIFOs in
       one cycle and drives every read pointer back, across the device from
       the left lanes to the right. In the whole design the memory clock
       reaches 85.68 MHz on the committed seed against 125 MHz, with paths of
       6 to 7 LUT levels and over 9 ns of routing.
     - high
     - Fixed. Each side keeps its lane FIFO read ends, a head register per
       lane, its flags and its slot half. Only registered side flags travel
       to the middle, and the state and read command of the middle are
       registered again in each side.
     - run record *Link memory clock, third closure out of context*,
       tb_link_receiver (12 seeds), the link trial of the unit test of the
       stimulus board model
   * - 11
     - With the extra register on the way back, a side still shows the
       markers of a released search for one cycle, and its flags take two
       more cycles to reach the middle. A search that read the flags at once
       would see all lanes held from the old markers and align on them.
     - high
     - Fixed. The middle ignores the flags for three cycles after a drain or
       a release, which is exactly the delay, so the window stays 16 memory
       cycles and alignment still cannot alias.
     - tb_link_receiver (training at random start phases with skews of 0 to
       4 symbols, at most four releases), dr03_training_phases
   * - 12
     - The fill that decides a slot read is four cycles old when the sides
       act on it. With a read every cycle, four reads could fall in that time
       and a lane with three symbols would run dry, so the lanes would be
       read out of step.
     - high
     - Fixed. Reads are at least two cycles apart, so three symbols at the
       sample cover the two reads in flight. The latest lane then holds at
       most five symbols at a read and a lane FIFO at most 14 of 16, with
       the write pointer converted in a register of its own (13 of 16
       before).
     - tb_link_receiver, the link trial of the unit test of the stimulus
       board model
   * - 13
     - The engine reset asserted at any cycle of the way of a record out of
       the record FIFO (memory read, output buffer load, valid, handshake)
       could move the engine-side pointers, which are kept through that
       reset, and lose or repeat a record.
     - medium
     - No fault found. The soft engine reset is asserted on an engine clock
       edge, and the output valid is cleared at once through the
       asynchronous reset of its gate flop, so no handshake completes while
       the consumer of the FIFO is in reset. The pointers, the output buffer
       and the read pointer crossing are reset only by the full reset and
       see no change of the handshake inside a cycle. The path from the
       engine reset through the asynchronous clear of that flop to the
       pointers has a whole engine cycle, and whether the place-and-route
       timer covers it has not been checked.
     - tb_link_record_fifo (48 resets on a clock edge and 16 between edges,
       after each of the four steps at delays of 0 to 3 cycles and for 1 to
       3 cycles, 4,000 records checked for loss and repeats on four seeds,
       planted faults gate cleared on a clock edge and pointers reset by the
       engine reset), host_engine_reset_records (24 engine resets in bursts
       of records, each record read before the reset or dropped after it
       exactly once)
   * - 14
     - Acting on a group check error in the same cycle puts the whole
       decision (code, misplaced character, header sequence, replay, credit)
       and the mode change into one path of over four LUT levels.
     - medium
     - Fixed. The error is registered and acted on a cycle later, as given
       in the specification, section Commit and replay.
     - tb_link_receiver (CRC, code and sequence errors, replays, memory
       reset), the link trial of the unit test of the stimulus board model
   * - 15
     - A link reset or a clock stop empties the lanes of a side while its
       registered flags still show three symbols, so a slot read can find an
       empty head register. A simulation assertion stopped there in a link
       reset of host_reset_access.
     - medium
     - Fixed. A read that finds an empty head gives the empty lanes the
       error bit of the decoder, so the slot is a code error, the link
       retrains and the stimulus board replays the uncommitted group.
     - host_reset_access (a link reset of each side with register reads
       during and right after it), reset_link_left, reset_link_right
   * - 16
     - LANE_LOCK reads 0 during a memory reset, although the interface
       stated that it keeps its value through one.
     - low
     - None in the design. The memory reset restarts the link PHY (edge
       clock stop, divider reset), so the lanes lose word lock until it
       ends. The interface states that LANE_LOCK reads 0 during a memory
       reset. Its copy of the word lock is synchronized with the full-reset
       hold, like the link counters, so it follows the lanes at once.
     - host_reset_access (LANE_LOCK 0 during a memory reset and 0xfffff
       after it)
   * - 17
     - With the slice FIFOs, deadline tables and opening orders in LUT RAM
       with SECDED, the whole design packs to 88% of the logic cells, and
       router1 had not finished any of four seeds after 95 minutes of
       routing.
     - high
     - Fixed. These memories moved into block RAM, 10 EBRs per slice, which
       brings the packed design to 79% of the logic cells and 187 of 208
       EBRs. The FIFOs gained a fetch stage and the opening order a decode
       stage, both described in the specification.
     - tb_slice (4 seeds, planted faults fifo_flags_dropped,
       fifo_count_never_drops and fifo_one_bank), every scenario of ``make
       sim``, run record *Fourth full-size place and route, four seeds*
       (79% of the logic cells, seed 4 routed in 196 minutes)
   * - 18
     - A block RAM read that meets a write to the same address on the other
       port returns an undefined word. The deadline scanner reads one entry
       per cycle while completions and timer operations write the table, the
       opening order is read at an entry that a full list overwrites, the
       slice's context RAM is read in S0 while S4 writes the same queue, and
       the event unit's arm state is read in the cycle in which the decision
       stage writes the same CQ. In the last two the bypass replaces the
       word, but its SECDED flags were counted.
     - medium
     - Fixed. A scanner read that meets a write to its entry is dropped and
       the entry is read on the next pass. The write either clears the
       deadline or sets a new one, so no due deadline is delayed. The
       opening order does not read while a full list takes an insert. The
       context and arm-state reads keep the bypassed word, and a compare of
       the read and write addresses and enables, each as registered one
       stage later, keeps their SECDED flags out of the counters without a
       compare on the admission or the select of the CQ. A host read of the
       consumer's queue position and totals waits while that queue is being
       written.
     - ``make sim-collision``: the 38 CI scenarios with memory models that
       return a double error wherever a read meets a write to its address.
       All 38 pass. With the two flag masks removed, smoke,
       dr04_burst_one_queue and consumer_readback fail on 6, 508 and 363
       double-bit detections (run record *Block RAM read and write
       collisions in simulation*). On the RTL with the compares one stage
       later, removing the masks fails the same three on 6, 508 and 352 and
       host_engine_reset_records on 124 (run record *Registered event
       request handshake and later collision compares*). Without the wait
       of the host read,
       consumer_corruption failed on 2 double-bit detections on the RTL of
       commit b014412, whose memory timing let a host read of queue 330
       meet its writeback.
   * - 19
     - The event unit formed each slice's event_ready from its selection in
       the same cycle (same-CQ compare against the head of the arm FIFO,
       round robin, admission and room), and the slice's event FIFO used it
       in its fetch and count logic. From the slice's output register to the
       middle of the device and back into the slice's quarter, the path had
       eight LUT levels, and on seed 4 of run D of the sixth full-size run it
       missed the engine clock at 49.19 MHz (20.33 ns, 17.91 ns of routing).
     - high
     - Fixed in the event unit. event_ready comes from a flip-flop that is
       high while the slice's skid entry is empty, and each slice has a
       holding and a skid entry in flip-flops, from which alone the
       selection takes. Both wires start and end at flip-flops, as given in
       the specification, section Arm state and event writes. Nothing in the
       engine relied on the slice event FIFOs being empty.
     - tb_event_unit and tb_slice (the event request port as given in the
       specification), every scenario of ``make sim``, ``make ooc`` of the
       event unit and the slice (run record *Registered event request
       handshake and later collision compares*). The whole design has not
       been placed and routed with it.
   * - 20
     - A CQ is configured afresh while it is armed, while an event is
       pending, with entries staged, or in the ring-full error state, after
       one of its events was written and not yet taken. The configure kept
       the arm bit and the pending event, so an armed CQ wrote its next event
       without a host arm, the host's arm wrote the pending event with its
       old producer index, and a ring-full event pending from the old ring
       left the queue stopped in the consumer. The consumer checked the
       events of the old ring against the new one and counted errors.
     - medium
     - Fixed. A configure disarms the CQ and drops its pending event. Each
       configure gets a configure generation (modulo 64) that the event unit
       keeps in the CQ to EQ map and in every arm-state word, and an arm
       state of another generation counts as disarmed with nothing pending.
       Events carry the generation in bits 15:10, and the consumer passes
       over events of an earlier one. A slice admits a configure only once
       its earlier event requests have gone to the event unit.
     - consumer_reconfigure (the four states on four queues, the consumer
       stalled across the configures), host_requests_meet (a pending event
       dropped and an armed queue disarmed by a configure)
   * - 21
     - An idle EQ backs off to level 6 and is polled every 82 us. A burst at
       the link rate into queues with rings of 8 lines on that EQ fills
       every ring before the first poll, and each full ring stops its queue
       until it is configured again.
     - medium
     - Fixed. The backoff level of each EQ is capped at n − 3 for the
       smallest ring of 2\ :sup:`n` lines configured onto it, which keeps
       the poll wait within the time the ring takes to fill at 5.47 M
       lines/s (specification, section Consumer polling and checking). The
       cap covers the poll wait alone, and a ring of 8 lines that one queue
       fills at the full line rate still fills.
     - consumer_idle_burst (eight rings of 8 lines on an EQ idle for
       120 us, a burst of four full entries per queue right behind a poll of
       that EQ, then one completion per queue every 4 us)
   * - 22
     - A host reads the trace while capture runs and has wrapped. The
       interface said only that an entry can be overwritten between the
       pointer sample and its read and is then returned with its new
       content, so the host could not tell which returned entries are those
       of their pointers.
     - medium
     - Fixed in *olenek-cqe interface*, section Trace reads, without an RTL
       change. An entry whose pointer lies within 8,192 of the pointer of a
       TRACE_STATUS read made after the response is the entry of that
       pointer, because the entry 8,192 later is written one engine cycle
       after the pointer passes it. Any other entry is that entry or a later
       one of the same index, with its own pointer in word 4.
     - host_trace_wrap_read (nine reads of 255 entries while completions
       overwrite them). A copy whose TRACE_STATUS reports the pointer 64
       behind fails it.
   * - 23
     - A bridge read of a trace index meets the engine write of the same
       index in one cycle. The block RAM returns an undefined word, and its
       check bits can add to the reader's correction counters, which go into
       ECC_SINGLE and ECC_DOUBLE, with no fault in any memory.
     - low
     - Not fixed. The specification, section Read path, states it, and such
       an entry falls under the second rule of case 22, which the host
       drops. Keeping these reads out of the counters would need the reader
       to know the engine's write index.
     - None that reaches it. host_trace_wrap_read saw no flagged entry in
       2,295, and under ``make sim-collision`` one of its reads met a write
       of the same address in bank 1 while it read another bank, which the
       reader leaves unused.
   * - 24
     - The specification gave the timer event only as an event request
       within one scan and the pipeline (5.3 us) while the slice FIFOs have
       room, and host_timer_moderation measured it where the event unit
       takes the request, with 400 ns for each request ahead that no
       document stated. Nothing bounded when the event reaches host memory.
     - low
     - Fixed in the specification, section Timer bound: the event is written
       at most 6.60 us after the deadline, plus 608 ns for each event
       written ahead of it, 40 ns for each doorbell and 224 ns for each
       further refresh interval, with the consumer off. The scenario checks
       every event write at the SDRAM pins against it.
     - host_timer_moderation (22 event writes and 26 requests). Copies whose
       scanner advances by two entries or only in every other cycle fail it
       (8 events missing, and 3 bounds exceeded).
   * - 25
     - A handshake of the trigger kind meets one of higher priority in the
       same cycle. Only the written entry is compared, so it does not
       trigger, while the interface said the trigger entry is chosen among
       those offered for writing.
     - low
     - The behaviour is kept, and *olenek-cqe interface*, section Trace
       entries, now says that only the entry that wins the priority can
       trigger.
     - None at the top level, because such a meeting cannot be aligned from
       the pins.
   * - 26
     - With the writer stopped, an event request of an unarmed CQ leaves its
       slice's event FIFO and waits in the event unit's holding entry behind
       a full output FIFO. The host configures the CQ onto another EQ. The
       slice saw its FIFO empty and took the configure, the map entry was
       written, and the request was decided under the new map and
       generation once the writer resumed. It became pending there, and the
       host's arm after the configure wrote it to the new EQ with its old
       producer index 1 (tb_configure_hold, writer stopped).
     - medium
     - Fixed. The event unit drives event_held for each slice from its
       holding entry's valid flip-flop, and the slice admits a configure
       only while a register loaded from its next event FIFO count,
       event_held and a handover in the same cycle is low. A request taken
       by the event unit in cycle a lets the configure in from cycle a + 2,
       and its map write lands in cycle a + 3 or later, when the request
       has been decided under the old map. The register keeps the wire from
       the event unit off slice admission. Other forms of the same function
       made abc9 abort on the slice alone.
     - tb_configure_hold (both cases pass, and the writer-stopped case fails
       on the previous RTL on the configure taken while the request waited
       and on the old event written after it), tb_slice (a configure offered
       right behind an event that a model of the event unit holds for 20
       cycles, checked on every configure; planted fault
       configure_wait_lag, the register without the handover, is caught),
       tb_event_unit (event_held checked against the requests waiting;
       planted fault held_from_skid is caught)
   * - 27
     - Every flop reset written active low reached its loads through a LUT4
       inverter in each module, because Yosys maps only active-high resets.
       The reset of the link's held registers ran from its synchronizer to
       one inverter and on to 388 flops across 84 columns, 9.41 ns against
       the 8 ns of clk_mem, the latest memory-clock endpoint of run H.
     - high
     - Fixed. Every flop that makes a reset holds it active high, and after
       synthesis fpga/reset_polarity.py moves the remaining inverters into
       the flops' LSR multiplexers. In run M no reset input is among the
       worst paths, and clk_mem meets on all four seeds.
     - ``make reset-polarity-check`` (a rewrite that leaves the multiplexer
       unflipped is caught), ``make sim-gate`` on the rewritten netlist,
       assertions on link_reset and controller_reset (each failed on a
       disturbed copy), run M
   * - 28
     - With the memory unit and the link synthesized as whole units, Yosys
       merged flops that compute the same value in both SDRAM chip blocks or
       both link sides. One flop drove the CKE registers of both SDRAMs at
       opposite device edges (8.56 ns in run H), and the side flag meant to
       keep each side's read decision local was shared by both sides.
     - medium
     - Fixed. The chip blocks and link sides keep their hierarchy through
       synthesis, so no flop of one copy is shared with the other.
     - run M; the listing of shared flops in the run record was made once
       with a script that is not committed, so it is not a repeatable check
   * - 29
     - With every inverter removed, the engine reset became one net of
       7,494 loads from a single flop, and router1 slowed by an order of
       magnitude once about 40,000 arcs were left (run L, stopped).
     - high
     - Fixed. The loads that shared an inverter, split by the first two
       levels of their names, get a copy of the source flop each (26
       copies, largest reset net 1,916 loads). Run M routed its four seeds
       in 16 to 31 minutes.
     - run M; ``make reset-polarity-check`` (its case contains a copy)

Memory writer redesign
======================

The pipelined memory writer (specification, section Memory writer) was
reviewed as text before its RTL was written, against the requirements and the
sections on ordering, host memory, the consumer, resets and sizes. Two faults
were found. The cases that passed cover the order table and sent counts
without a bypass, the event gate, the log room, deadlock with reads at the
head of a chip FIFO, every point at which a memory reset can meet a write,
the lone line 1 of a walk, the second memory reset during a walk, the engine
reset, the buffer release rate, the storage and the rates of the section,
recomputed cycle by cycle. The unit cases of tb_cqe_memory named below had
not been run when this table was written. The rate runs had, and their
figures are in the run record *Rates with the pipelined memory writer*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - A flush of one line at address a is granted in cycle 0 on an idle
       writer, and a read of line a is offered in cycle 1. The read register
       takes it and puts it into the chip FIFO in cycle 2, while the write
       reaches the FIFO with its last beat in cycle 13. The chip returns the
       old contents, although ordering rule 4 and the interface said that a
       read taken after a write was merged returns the written data.
     - medium
     - Fixed in the text. The merge point of rule 4 takes the flushes and
       event writes only, and reads enter a chip FIFO at the push stage. A
       read is ordered only against writes already pushed to its chip, and a
       read and a write of one line that is merged but not yet pushed are in
       free order. The overview, Ordering of reads, the interface's Host
       memory section and case 4 of the second review say the same. The
       consumer reads a line only after an event that covers it, so it is
       not affected.
     - tb_cqe_memory cases read_after_grant and reads_pass_pushed_writes,
       the rate runs (``make sim-long``)
   * - F2
     - Log B0 (title of cq 12, chip 0), B1 (its mini slot, chip 1), T0
       (title of cq 40). B0 is issued, B1 is pushed but not issued, T0 is
       decided and loads mini-entry 0 of cq 40, and the memory domain resets.
       The walk skips B0 and fetches B1, and a writer that only remembers
       that the last decision was a title composes B1 with the mini-entry 0
       of cq 40.
     - low
     - Fixed. The fetch stage records the log index of the last title
       decision, takes a line 1 as following its title only when that index
       is the one before its own, and clears the record when a memory reset
       halts the writer.
     - tb_cqe_memory cases replay_title_skipped, reset_unpushed and
       line_after_event

Second release
==============

The plan for the second release (the flow-hash layout per queue, sound
configures in mid-traffic, the SDRAM read capture and the USB bridge clock
closed, and the reset rewrite proved) was reviewed as text against the
requirements and the documents of release 1.0, working cases through
ordinary operation, mode changes and budgets. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-13
     - The host configures CQ 0 to 1023 in order, then again in the same
       order to move every queue to layout 1. With configure generations
       counted modulo 64 over all CQs, each CQ gets its old generation back,
       so an unpolled event of the old ring looks current. The consumer
       reads positions that were never written, counts layout errors, rings
       a doorbell past the producer, and the CQ enters its error state. A
       pending event survives the configure, an engine reset followed by
       configuring in power-up order makes stale EQ entries look current,
       and the completions that a configure closes are reported only by
       events that the consumer passes over.
     - high
     - Fixed. Each configure or disable gives its CQ that CQ's own
       generation plus one, kept with the CQ to EQ map in the arm-state word
       through resets. The command travels through the slice's event FIFO
       behind every earlier request, carries the final event of the old
       configuration and drops the pending event, and the register block
       holds it while an arm of its CQ is in flight. Event entries carry the
       EQ epoch, the count of the EQ's configures kept through resets, which
       the consumer compares with the owner bit, and the number of
       completions they report. EVENT_DISCARDED and CONSUMER_DISCARDED count
       the completions of dropped and passed-over events, so completions
       sent equal those checked plus those counted as discarded.
     - configure_all_twice (every CQ twice in order, layouts switched,
       events unpolled, 17,356 completions accounted for),
       configure_each_state, configure_after_engine_reset,
       consumer_reconfigure; each of the first three fails on release 1.0
       and on its row of ``make sim-check-breaks``; tb_event_unit, tb_slice,
       tb_configure_hold; runs/configure-scenarios.md
   * - DR-14
     - Fabric capture at θ = 2.75 ns leaves 5.25 ns to the memory-clock
       register. The two global networks are each assumed 2.5 to 3.5 ns and
       nextpnr models neither, so up to 1.0 ns comes off. The crossing table
       bounds every pair at the shorter period, 8 ns, so a capture register
       far from its memory-clock register would pass every check and read
       wrong data, and nothing checks hold on the pair.
     - high
     - Fixed. Each capture register is placed beside its pad and its
       memory-clock register in the next logic tile inward, both outside the
       SDRAM region, by fixed sites of the floorplan script. nextpnr admits
       one clock per logic tile, so the two registers cannot share a tile.
       The pair is a related-clock transfer with a maximum bound (4.25 ns)
       and a minimum bound (−1.481 ns) in the timing summary, which refuses
       any other pair that involves the capture clock.
     - ``make timing-summary-check`` (six related-clock cases fail),
       the timing summary of every seed of ``make pnr-seeds``, ``make
       io-timing`` (read, command and write margins of all 64 pins, fails on
       a negative one); runs/sdram-capture-fabric.md
   * - DR-15
     - A rule that the reset copies sample the synchronizer's last stage
       would release their loads one cycle after the groups left on that
       stage, and a comparison of the rewrite before and after would differ
       in the first cycle after every reset pulse.
     - medium
     - Fixed as built. fpga/reset_polarity.py refuses any copy that is not
       an exact duplicate of its source, and more settling would be a
       further stage of the reset synchronizer in the RTL (*olenek-cqe clock
       and reset plan*, section Reset nets on the FPGA).
     - ``make reset-equiv`` (the whole netlist after the rewrite proved
       equal to the netlist before it; an unflipped rewrite and a copy moved
       one stage on are caught), ``make reset-polarity-check`` (the same on
       the check case in CI); runs/reset-rewrite-proof.md

Consumer-side top-level scenarios
=================================

The consumer\_ scenarios run the whole device with the consumer enabled and
rearm set, so every completion is read back, expanded and checked in the
device. The stimulus numbers the completions of each queue from 0 in the WQE
counter field and keeps the count and the CRC-32 of each queue's expanded
stream, as the consumer keeps them. A scenario passes when
CONSUMER_COMPLETIONS reaches the number of completions sent, each queue's
CONSUMER_QUEUE_COUNT, CONSUMER_QUEUE_CRC and CONSUMER_QUEUE_STATE equal the
count, CRC and producer index of the stimulus, CONSUMER_ERRORS is 0 and
CONSUMER_EVENTS equals the events written. The common checks of the
top-level testbench run as well (ring contents against the reference model,
line order, SDRAM timing and the slice counters).

Which events are written depends on when the consumer arms each queue, so
with the consumer running the event check takes each EQ's entries in index
order. Every index must be written once with the owner bit of its pass, and
each queue's events must form a subsequence of its due events that ends with
the last one. At the end of a scenario each queue gets the completions that
bring it to its moderation count, so that an event covers every completion
sent.

============================  ==============================================================
Model                         Behaviour for the consumer
============================  ==============================================================
stimulus                      WQE counters numbered per queue from its configure, count and
                              CRC per queue
SDRAM model                   read log per burst, single-burst (BL8) reads and writes with
                              word masks, a read or write burst cut short is a violation, a
                              planted read corruption, read data delayed within the range of
                              the specification, section Timing budgets, SDRAM, and in CI
                              also at either end of it
reference model               no ring-full prediction for rings whose consumer is in the
                              device, all due events kept, event check for a consumer that
                              re-arms, events of a queue configured again checked against
                              the ring written at the time
harness                       register accesses made by one process, the release of a soft
                              reset followed by any command in the same stream
============================  ==============================================================

Without the read delay the models drove read data early, the controller
captured the invalid value of the model and every read returned inverted
data. No scenario had read the SDRAM before the consumer.

The self-test (selftest) adds a single-burst write with two words masked and
its read-back, the read log, a planted corruption that is read once only, a
read burst cut by PRECHARGE, a write burst cut by READ, the check value of
the stream CRC (0x340BC6D9 for "123456789", no final inversion), and the
event check on one correct event log and four wrong ones. It fails when a
planted violation is not flagged or a legal sequence is.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Scenario
     - Coverage
   * - consumer_readback
     - 12 queues over four slices, both layouts, moderation 1 to 32, a burst
       at the link rate into rings of 256 and 512 lines, then 300 paced
       completions into rings of 8 and 16 lines taken round several times,
       EQs of 16 and 32 entries that wrap, CONSUMER_BACKOFF 0
   * - consumer_ring_fill
     - a ring of 16 lines filled exactly with the consumer stalled, checked
       by the reference model, which keeps the consumer index here, and no
       read made while stalled, then read back once the stall is cleared,
       filled again from the consumer's doorbell index and stalled again
       during the second read-back, with the count held at 96 of 128
   * - consumer_corruption
     - the SDRAM model inverts, on the way out, WQE counter bit 1 of one
       queue's first full entry and a byte count bit of another queue's
       first mini slot. The consumer counts 2 errors, the first a gap
       (kind 1) on the first queue, both queues' CRCs differ from the
       stimulus, and two clean queues match
   * - consumer_reset_engine
     - engine reset with 28 read beats owed to the consumer. The first write
       after the release enables the consumer (taken with status 0,
       CONSUMER_CONTROL reads 0xd during the sweep), the counters read 0, and
       a second set of 8 queues is read back
   * - consumer_reset_memory
     - memory reset with 28 beats owed. STATUS read straight after the
       release gives 0x3 (SDRAMs not ready), the committed count is kept,
       reads are repeated after memory_restart, and 3,080 completions are
       read back
   * - consumer_reset_links
     - left, then right link reset with 12 and 11 beats owed. LANE_LOCK read
       straight after each release gives 0xffc00 and 0x003ff, so the other
       side keeps lock, the link retrains, and 3,080 completions are read
       back
   * - consumer_reset_bridge
     - trace entries captured, then CONTROL[4]. A trace read in the reset
       returns 0 entries and the ones after the release return entries. A
       bridge reset by stopping usb_clk with beats owed, after which CONTROL
       reads 0 and the first command reads CONSUMER_COMPLETIONS, and 3,080
       completions are read back
   * - consumer_reconfigure
     - four queues, one per slice, configured afresh with the consumer
       stalled: one armed and idle, one with an event written and another
       pending, one with four lines written and a run staged, one with a
       ring of 8 lines in the ring-full state. No event is written by the
       arms of the pending and ring-full queues, an event due in each queue
       is written only for the two armed since, the consumer passes over the
       2 events written before the configures, and 176 completions are read
       back without an error (case 19)
   * - consumer_idle_burst
     - eight queues with rings of 8 lines on EQ 1, idle for 120 us at
       CONSUMER_BACKOFF 6, then a burst of 32 full entries at the link rate
       right behind a poll of EQ 1 and 96 more at one per queue every 4 us.
       No ring fills and all 128 completions are read back (case 20)

The rate runs with the consumer are in ``make sim-long`` (+scale=16). A rate
is taken between the times at which a quarter and three quarters of the
completions were written, from the write logs of the SDRAM models. The bus
time in the same window counts 32 bytes per burst, split by address into
entry writes, event writes, CQ line reads and EQ polls, against 700 MB/s.
For the figures and results see the run records *Rates with read-back* and,
for the pipelined memory writer, *Rates with the pipelined memory writer*.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Scenario
     - Traffic
   * - rate_full_entries
     - full entries at 5 M/s round robin over 1,024 queues, rings of 32 lines
       at aligned bases, one event per 16 completions (DR-08), 65,536
       completions
   * - rate_runs_of_eight
     - runs of eight at 20 M/s over 64 queues, one event per 32 completions
       (DR-11), 32,768 completions
   * - rate_staging_burst
     - 8 bursts of 1,536 completions in runs of eight at the link rate over 64
       queues, each drained and read back
   * - rate_hot_queue
     - one queue with a ring of 1,024 lines, runs of eight in paced steps of
       16,384 completions from 8 M/s upwards. The queue is configured afresh
       for each step, and the run stops at the first step that is not
       sustained, that is, with a ring full, a completion not read back or
       lines written below 95% of the offered rate

The per-queue count, CRC, state and consumer index checks,
CONSUMER_COMPLETIONS, the events count and the planted-corruption count have
been seen to fail on a tree whose consumer was a stub and on one whose read
data was inverted. consumer_corruption with ``+plant_no_corruption`` fails
on the missing error, the kind and queue of the first error and both CRC
comparisons. consumer_ring_fill with ``+plant_no_stall`` fails on the reads
made while stalled and on the count moving during the second stall. The
ring-full counters failed in consumer_readback while its small rings were
fed during the burst, and the read-pace check failed in rate_full_entries.
The checks of the reset scenarios (status of the first access, STATUS and
LANE_LOCK after the release, reads in flight at the reset, retraining, trace
counts, CONTROL after the bridge reset) have not been seen to fail.

The checks of consumer_reconfigure and consumer_idle_burst were run against
disturbed copies. On the RTL of commit f992535, from before the configure
generation and the backoff cap, consumer_reconfigure fails on the events
written after the arms and with two queues armed, the read-back, the queue
counts and CRCs, 5 consumer errors (the first an owner error on cq 358), the
2 old events not passed over and 2 ring-full events reaching the consumer,
and consumer_idle_burst fails with all eight rings full and 2 of 16
completions read back per queue. The idle burst fails the same way on the
configure generation with the old backoff alone. On a copy whose event unit
does not write the generation into the arm state, consumer_reconfigure also
fails on the event count after arming all four queues. ``+plant_idle_queues``
(no traffic before the configures) fails the checks of the staged run, the
ring-full error and the events written while stalled, and ``+plant_no_poll``
(consumer disabled) fails the wait for the poll of EQ 1. host_requests_meet
fails on the RTL of commit f992535 (4 mismatches) and with ``+host_plant``
(the old pending event expected). The configure wait in slice admission is
not exercised by any scenario in a way that fails without it. The unit
testbenches of row 22 exercise it.

Host-side top-level scenarios
=============================

The host\_ scenarios drive the pins of ``cqe_top`` through the bridge host
model, the stimulus board model and the SDRAM models, and end with the common
checks of the top-level testbench (ring contents, events, write order,
counters, SDRAM timing and the protocol errors of the models). The bridge
host model fails on any transfer outside the bridge port protocol of
*olenek-cqe interface* and on every framing error, a missing or malformed read
status word included. Its own unit testbench (tb/unit/bridge_host) passes
against a device written there to the letter of the protocol and fails on
each of eleven planted faults of that device. With the argument
``+host_plant`` one expectation of each scenario is made wrong, and every
scenario then fails.

Every host\_ scenario passed on the tree of 20 December 2026, 22:33 UTC
(commit 4ef56a5 with the LANE_LOCK expectation changed), and again on commit
940636a, where host_requests_meet and host_arms expect a configure to disarm
its CQ. The counts in the Result column are those of an earlier run on commit
4ac563a, in which host_reset_access and host_arms failed as described below.
host_trace_consumer was added later and passed on commit ad7eea3, with its
own counts below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Scenario
     - Coverage
     - Result
   * - host_protocol
     - 600 records with both FIFO flags of the bridge stalling at 40%, and 60
       rounds of ID reads and configuration writes with read-back
     - pass
   * - host_registers
     - every register after bring-up, read in long and single-word commands,
       read-back of RW fields and reserved bits, write-only and read-only
       registers, every unlisted address from 0x0000 to 0x00ff, aliases
       above it, commands of count 0 and unknown ops
     - pass
   * - host_requests_meet
     - the ordered outcomes of *olenek-cqe interface*, section Requests that
       meet: reconfigure and disable with an open run, a pending event dropped
       and an armed queue disarmed by a configure, an EQ that fills and is
       freed by an EQ doorbell
     - pass
   * - host_reset_access
     - register access during and right after engine, memory, link and
       bridge resets, and reset values after an engine reset (cases 15 and
       16, DR-03, DR-09, case 5 of the second review)
     - pass. It first failed because it expected LANE_LOCK to keep its
       value through the memory reset (case 16), and then stopped in the
       first link reset on the empty lane head (case 15).
   * - host_arms
     - 48 queues configured and armed in one command stream behind the
       release of an engine reset, 14 of the arms issued within the
       1,024-cycle clear (case 7). Before a configure disarmed its CQ the
       stream held the arms alone, ahead of the configures.
     - pass. It first failed because the scenario did not put the engine
       into reset before its release, so no arm was issued within the
       1,024-cycle clear. No arm was lost, and all 48 events were written.
   * - host_arms_all
     - 1,024 pending events, then 1,024 arm doorbells back to back (case 7)
     - pass, 1,024 events written
   * - host_engine_reset_records
     - 24 engine resets in bursts of records with 0 to 90% idle time, the
       state of the record FIFO output handshake at each reset binned
       (case 13)
     - pass, 11 resets during a record handshake
   * - host_timer_moderation
     - time moderation on four queues, a count event followed by a timer
       event, an expiry on a disarmed queue, 16 queues of one slice expiring
       in one scan, each event write at the SDRAM pins against the
       specification, section Timer bound. The scenario takes
       t\ :sub:`A` as the time the stimulus sees the credit of the first
       completion return, which is later, and counts n from the write log
       of the EQ.
     - pass, 26 requests and 22 writes. The writes came at most 4.45 us
       after the deadline against 6.60 us with none ahead, and the last of
       the sixteen 6.31 us after against 16.17 us.
   * - host_trace
     - completions captured from a trigger in mid-traffic until the trace
       wraps, then all 8,192 entries read through the pins in 33 trace reads
       and compared field by field with the records in stimulus order
     - pass, no entry different
   * - host_trace_kinds
     - each kind alone in a run of its own, against the stimulus and the
       reference model: operations (doorbells with the staged ring fields,
       a configure and a disable), arms in the order written, flushes and
       event requests in run order for each queue, event writes at
       consecutive EQ entries with the CQ that memory holds, one release
       for each run of each slice, the completions of one queue through the
       queue filter, and the memory restart of one memory reset
     - pass, every entry equal
   * - host_trace_triggers
     - start and stop on an arm of one queue, a trigger kind left out of the
       select, stop nine entries after a completion, entries before an
       operation trigger with three after, start and stop on the first
       flush, event request and event write of one queue, stop when full
       with all 8,192 entries read
     - pass
   * - host_trace_lost
     - completions and flushes captured together, with and without the
       queue filter: every flush written, the completion entries in stimulus
       order, and entries plus TRACE_LOST equal to the completions, the
       filtered queues counting nothing
     - pass, 60 and 251 entries lost
   * - host_trace_wrap_read
     - nine reads of 255 entries at 300 to 2,700 entries inside the oldest,
       while completions overwrite them, against the rules of case 22
     - pass, 1,600 entries under the first rule, 427 others unchanged and
       268 overwritten
   * - host_trace_time
     - time marks with consecutive counts between two TRACE_TIME reads, and
       a start and stop on a time mark with every kind selected, in 3 ms of
       simulated time
     - pass
   * - host_trace_consumer
     - with the consumer running: a release trigger behind the eight
       completions of one run, with eight completions after it, a memory
       restart trigger behind eight completions and again with every kind
       but the time mark selected, the consumer errors of two queues whose
       first full entry reads a planted wrong WQE counter, with the first
       error of the second queue as the trigger, and a consumer error
       trigger with every kind but the time mark selected. Kind, fields,
       order, entry count, TRACE_TRIGGER_POINTER and TRACE_LOST are checked.
     - pass, two consumer errors on each corrupted queue and every entry
       equal

The trace scenarios use the pins, the stimulus, the SDRAM models and the
reference model only. Each check of host_trace_kinds, host_trace_triggers,
host_trace_lost, host_trace_time, host_trace_wrap_read, host_trace_consumer
and host_timer_moderation was also run against copies of the trace capture,
the consumer or the slice timer with disturbances, several to a copy, and
failed with the messages of its own disturbance. The copies are not kept. Each scenario also
fails with ``+host_plant``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Disturbance in the copy
     - Check that failed
   * - trigger compare inverted (kind not equal)
     - host_trace_triggers: the arm trigger caught another entry, a kind left
       out of the select triggered, the completion trigger wrote nothing,
       and the stop-when-full run reported a trigger
   * - consumer index and log2_size of the operation kind chosen the wrong
       way round
     - host_trace_kinds: all 7 operation entries
   * - arm queue one higher
     - host_trace_kinds: the 4 arms; host_trace_triggers: the arm trigger
       never fired
   * - owner bit of the flush inverted
     - host_trace_kinds: every flush of the four queues
   * - producer index of the event request one higher
     - host_trace_kinds: every event request
   * - entry within the EQ line inverted in the event write
     - host_trace_kinds: all 12 event writes
   * - release bits of the four slices in reverse order
     - host_trace_kinds: the release counts of all four slices, and
       host_trace_consumer: the release of slice 1 read as slice 2
   * - release never matching the trigger
     - host_trace_consumer: 18 entries where 17 were due, and no trigger
       pointer
   * - memory restart never matching the trigger
     - host_trace_consumer: no trigger in either restart run
   * - memory restart entry with field bit 0 set
     - host_trace_consumer: both restart entries
   * - memory restart selected by the release bit of TRACE_SELECT
     - host_trace_consumer: 8 entries and no trigger where the restart was
       due
   * - kind of the consumer error entry with bit 0 inverted
     - host_trace_consumer: the three consumer error entries and the trigger
       entry of the second run
   * - consumer error queue with bit 0 inverted
     - host_trace_consumer: every consumer error entry, and the queue-match
       trigger on cq 850 never fired
   * - consumer error taken as a kind without a queue in the trigger match
     - host_trace_consumer: the trigger on cq 850 never fired, 4 entries
       where 3 were due
   * - TRACE_SELECT bit of the consumer error inverted
     - host_trace_consumer: no consumer error entry in either run
   * - trigger pointer one entry late
     - host_trace_consumer: all three TRACE_TRIGGER_POINTER checks
   * - every written entry also counted in TRACE_LOST
     - host_trace_consumer: TRACE_LOST 3 after the consumer errors alone
   * - CONSUMER_ERRORS never counting, in a copy of the consumer
     - host_trace_consumer: no consumer error counted on any of the three
       corrupted queues
   * - completion queue with bit 0 inverted
     - host_trace_kinds: no completion of cq 306 through the filter;
       host_trace_triggers: every completion entry
   * - memory restart never captured
     - host_trace_kinds: no restart entry after the memory reset
   * - time mark one cycle late
     - host_trace_time: time field 1 in the marks and in the trigger entry
   * - post count one short
     - host_trace_triggers: 9 and 12 entries where 10 and 13 were due
   * - stop when full one entry early
     - host_trace_triggers: 8,191 entries
   * - TRACE_LOST also counting entries of queues that the filter leaves out
     - host_trace_lost: 199 lost against 60 missing completions
   * - TRACE_STATUS pointer 64 entries behind
     - host_trace_wrap_read: entries that match neither their pointer nor
       the entry 8,192 later
   * - scanner advancing by two entries
     - host_timer_moderation: 8 of the 16 queues of one slice never
       requested an event
   * - scanner advancing in every other cycle only
     - host_timer_moderation: two request bounds and one write bound
       exceeded

The host-side scenarios leave out the following. The first engine cycle after
an engine reset cannot be reached from the pins, and arms during the clear of
the event unit are covered only by tb_event_unit. Requests that meet in one
cycle (a doorbell and a completion, a re-arm and a moderation event) cannot
be aligned from the pins, so only their ordered outcomes are checked. The
trace scenarios leave out a trigger that loses the priority in its cycle,
the saturation of TRACE_LOST and a reset of the bridge side of the trace
during a trace read.
The priority is checked only between a flush and a completion.

SECDED error-injection scenarios
================================

The secded\_ scenarios flip stored bits of block RAM words of the slices
between the write of a word and its read, and check that the data reaching
the host is right and that ECC_SINGLE and ECC_DOUBLE rise by exactly the
number of flipped words read. The testbench watches the write port of a
memory wrapper, and at the falling edge after the first matching write it
inverts the chosen bits of the stored word (array ``storage`` of
``cqe_mem_dual``). It then counts the reads of that address at the wrapper's
read port and puts the word back after the first one. The expected counts are
these reads, and a scenario fails if a planted flip was never applied, was
overwritten before its read or was not read.

A double error goes into the two Hamming check bits whose syndrome is the
position of the data bit that the single error flips. The specification says
only that a double error is detected and counted, and gives no outcome for
the data, so the scenarios take the word to pass uncorrected. The entries
then reach the host unchanged, and a decoder that corrects a double error
corrupts the same field as an uncorrected single error.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Scenario
     - Injection
   * - secded_staging_single
     - one queue per slice, a run of eight and a run of three. In each slice,
       lane 0 of the first full entry row (record bit 14, opcode bit 2, which
       the title carries) and lane 3 of the first mini row (mini-entry 3,
       byte count bit 2). 8 words, ECC_SINGLE 8
   * - secded_staging_double
     - as above, check bits 2 and 4 and check bits 3 and 4 of the lane word.
       8 words, ECC_DOUBLE 8
   * - secded_fifos_single
     - slice 1, two queues with runs of two and an event per run. The first
       entry of each bank of the flush FIFO (bit 26, line 0 address bit 3)
       and of the event FIFO (bit 18, producer index bit 2). 4 words,
       ECC_SINGLE 4
   * - secded_fifos_double
     - as above, check bits 0 and 5 of the flush request and 3 and 4 of the
       event request. 4 words, ECC_DOUBLE 4

Each scenario takes 6 to 10 s of wall time and 240 to 255 us of simulated
time, so all four are in the CI list. The checks were run against two
disturbed copies of the RTL of commit 772643b and with
``+secded_no_injection``, which keeps every watch from firing.

====================================  ==========================================================
Disturbance                           Result
====================================  ==========================================================
decoder corrects a data bit only      all four fail. Staging: title opcode and mini-entry 3
when the overall parity holds (no     byte count wrong in every slice, four CRCs differ. FIFOs:
single correction, double errors      line 0 of cq 300 never written, 12 of 16 completions
corrected)                            read back, 6 consumer errors
stage, flush and event double flags   both double scenarios fail (0 double-bit detections, 8
not counted in the slice              and 4 flipped words read), both single scenarios pass
``+secded_no_injection``              all four fail (0 of 8 and 0 of 4 planted flips applied)
====================================  ==========================================================

A single flag that is not counted was not tried as a disturbance. The
scenarios leave out the context, deadline and opening-order memories, flips
in the second code word of a flush request, two flipped lanes in one staging
row, and a stale staging lane that keeps its flip when a buffer is reused.
