Protocol models
===============

Two Murphi models cover the two protocols that the engine depends on for
ordering. The link model holds the messages between the stimulus board and the
receiver, with every loss and retraining path. The pipeline model holds one
queue slice cycle by cycle, the writer with its replay log and its two per-chip
request queues, the event unit with its arm state and one line read of the
host. Both are checked with rumur. The rules
at the end of this document are what the models added to the specification.

Link model
----------

Contents
~~~~~~~~

The forward link is a FIFO of messages: training marker, header (with the
sequence number of its first record position), record position (with its record
number) and idle position. The return link is a FIFO of status messages, each
with the running flag, the acknowledgement (committed count) and the credit
limit (records read by dispatch plus the FIFO depth).

The stimulus board sends markers while it believes the receiver is training.
When a status reports running after training, it restarts from the
acknowledgement of that status with a new group. In a group it sends a record
position while the record number is below the credit limit, or an idle
position at any time. A status that reports training stops it at once, in the
middle of a group if need be.

The receiver has three states: training, waiting for the first header, and in a
group. It writes records into the record FIFO by number against its write count,
discards the positions numbered below the write count as replays, and commits
at the next header when the CRC of the group is good and the header's sequence
number equals the number of the next position in the chain. Dispatch reads
committed records and checks their numbers.

Every message kind is handled in every receiver state, and an unexpected
combination is an error of the model.

Faults
~~~~~~

At the head of the forward link any message can be lost, a header can change
its sequence number (by one step per fault, so any value is reachable), a
record can change to a record number that does not exist, an idle position can
be damaged, and any message can become a code or disparity error. The forwarded
clock can stop, which empties the forward link and sends the receiver to
training. A status message can be lost, which also stands for a CRC-8 failure.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - records in a run
     - 3
     - unbounded
   * - record positions per group
     - 2
     - 19
   * - record FIFO and credit window
     - 3
     - 512
   * - messages in flight, forward and return
     - 3 and 2
     - about 138 records of round trip
   * - sequence numbers
     - bounded counters, no wrap
     - 32 bits, no window in use

Three records and two positions per group are the smallest size at which a
group can be full, partly idle and replayed, and at which the credit limit
stops the board.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - committed records in the record FIFO are exactly the next records, in order
     - invariant
   * - read, committed and written counts are ordered, and written minus read never exceeds the FIFO depth
     - invariant
   * - the board never holds an acknowledgement or limit ahead of the receiver
     - invariant
   * - every record reaches dispatch
     - liveness (reachable from every state)
   * - no state without a successor
     - rumur deadlock check (stuttering)

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes, 8b/10b coding, word alignment, deskew and the 16-slot framing are
not modelled, and neither is the CRC arithmetic. The CRC is a check that always
detects a damaged or missing position of its group. A reset of the memory
domain alone is covered by the clock stop, since the counters and committed
records are held through it. The stimulus board never restarts on its own.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These points are not fixed by the architecture and were chosen in the model.

* Group boundaries come from the slot count fixed at training. A lost position
  does not shift the positions after it but spoils the CRC of its group.
* After alignment the receiver skips training and idle characters until the
  first header. A record position before it returns the link to training.
* A replay is recognised by record number at every position, not only in the
  first group after training. Every header after the first must carry the
  number of the next position in the chain, replays included.
* The board restarts from the acknowledgement carried by the status that ends
  its training, not from an older one.

Pipeline model
--------------

Contents
~~~~~~~~

Each rule that advances the slice is one engine cycle. It admits one operation
at S0 (bubble, completion, timer or reclaim), reads the context RAM at S0 with
the data seen in S1, bypasses in S1 from S2, S3 and the register after S3 in
that order of priority, decides and allocates in S2, and writes the RAM and
pushes the flush and event requests at the end of S3. A read in the cycle of a
write returns the old word.

The free mask is a register. Allocation in S2 takes the lowest free buffer and
so sees the allocation of the operation ahead, and releases enter the mask
straight from the writer. A completion is admitted only while the free buffers
exceed the completions in S0 to S2 and no reclaim is due. Reclaim is due while
the open runs exceed the buffers less the low-water mark. The open runs are
kept in order of opening, and a reclaim operation carries the queue of the
oldest one.

The writer's merge and the event unit run in the same cycle rule. The writer
releases the oldest merged buffer whose lines are issued, then merges either
the head flush (both lines) or the head event write into the log, while the
log has room for it. The merge fixes the chip, sent index, predecessor and
snapshot of each write. The push stage moves the head of the log into the
queue of its chip in a rule of its own, so that a write can wait any number
of cycles between its merge and its push, as behind the fetch stage and the
line slots of the RTL. The event unit takes one request per cycle. The two
per-chip controllers issue on their own, in any interleaving with the engine,
which stands for the memory clock and the count crossing. Lines of other
queues of the slice are merged into the log as counted lines with no
predecessor. The host arms a queue at any time when the queue is not armed
and the host is not already waiting for its event. Once an event of a queue
has been issued, the host may read the last line that the event covers. The
read bypasses the merge and the log and enters the queue of its chip at once,
between two pushes, as the read register of the RTL does.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - queues
     - 2 (queue 0 signals every second completion, queue 1 on its timer only)
     - 256 per slice
   * - staging buffers
     - 2
     - 64
   * - low-water mark
     - 1
     - 8
   * - run cap
     - 2
     - 8
   * - completions in a run
     - 3
     - unbounded
   * - ring
     - 4 lines, producer index starting at 3
     - 8 to 4,096 lines
   * - sent, issued and flush counts
     - modulo 8, line counts starting at 6
     - modulo 65,536
   * - requests per chip queue
     - 2
     - FIFO depth of the writer
   * - replay log
     - 2 merged writes not yet pushed
     - 64 merged writes not yet retired
   * - host line reads
     - 1
     - one per reported line
   * - lines of other queues
     - 1
     - unbounded

The starting values put the producer index and the line counts next to their
wrap, so that both wrap within three completions.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - the context that reaches S2 equals the one left by the last operation on the queue (no lost update)
     - assertion
   * - the producer index of a flush equals the count of lines written to the queue
     - assertion
   * - a buffer that is allocated or free is referenced by no open run, flush, merged flush or queued line
     - assertion and invariant
   * - every line of a queue is issued after the line before it, across both chips
     - assertion
   * - an event is issued only after every line it covers
     - assertion
   * - a line read after its event returns the written line (the read is issued after the line)
     - assertion
   * - an armed queue holds no pending event
     - invariant
   * - a host waiting on a queue with a signaled event always has that event in flight
     - invariant
   * - the slice drains: every completion is admitted, every run closed and signaled, every line and event issued
     - liveness (reachable from every state)

The drained slice is a legal end state, so rumur's own deadlock check is off for
this model and the liveness property takes its place.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps the four stages of the architecture, with the bypass sources
S2, S3 and the register after S3. The RTL registers the corrected context
word in a stage of its own, so it has five stages, with S4 and two hold
registers as bypass sources. That form is not model-checked. The slice unit
testbench (tb_slice) fails unless every one of those sources and the case of
two flushes from one operation have been used.

The model holds one slice, so the round robin of the writer between slices is
not modelled. The log holds only the writes between merge and push. Its
retirement, the replay walk after a memory reset and the record of the last
title decision are not modelled, nor is the composition of lines in the two
slots, which changes no order. The host reads only a line that an issued
event covers, as the consumer does, so the free order of a read and a merged
write that is not yet pushed is reached only by the mutant below. It leaves out the consumer index, ring-full errors, doorbells and
configuration operations, the event queue ring and its full case, SECDED, the
staging data and the deadline values (a timer may fire at any time while a
deadline is set). The issued counts reach the engine at once, and the Gray
crossing is left to its own check.

An aged predecessor index needs eight lines on one chip between a line and its
predecessor, and an aged flush mark needs eight flushes, so neither is reached
at this size. The anchored test of rule 3 below is safe for an aged index by
construction: the line is held only while the issued count is behind the
snapshot, and it reaches the snapshot because every line before it was merged
earlier.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A completion that does not match the open run and then reaches the moderation
  count closes two runs in one operation. Both flush requests leave S3 in the
  same cycle, the old run first.
* The flush mark of an event request counts every flush request of the slice up
  to and including those of the same operation.
* Event writes are not counted in the sent and issued counts.
* The writer merges at most one flush or one event write per cycle, the flush
  first, and releases buffers in the order their flushes were merged.
* The sent counts advance at the merge, and the snapshot of a line is the
  sent count of the other chip at its merge. Because the log is pushed in
  merge order, this equals the count at its push.
* At most one reclaim operation is in S0 to S2 at a time. It closes the run of
  its queue if that run is still open in S2, and does nothing otherwise.
* No timer operation is injected for a queue that already has one in S0 to S3,
  which the deadline scanner's period of 256 cycles gives for free.
* The deadline table is written at S3, set while the new context has
  unsignaled completions and cleared otherwise.
* When an event request and an arm for one queue meet in a cycle, the event is
  taken first. An unarmed queue keeps the newest request as pending, and an arm
  that finds it pending writes it at once and leaves the queue disarmed.

Rules added by the models
-------------------------

1. A record position that would be written into a full record FIFO returns the
   link to training and is never written. A header whose sequence number is
   corrupted is only caught by the CRC of the next header, and until then it
   can number the positions of its group past the credit limit.
2. A lost or damaged position always spoils the CRC of its own group. Group
   boundaries never move with the content of the link.
3. The controller of chip c holds a line whose predecessor is on chip c' while
   the lag (snapshot minus issued[k][c'], modulo 2\ :sup:`16`) is between 1
   and 2\ :sup:`15` − 1, and the predecessor's index lies after issued[k][c']
   and not after the snapshot (index minus issued[k][c'] is between 1 and the
   lag). Once the issued count
   reaches the snapshot the line is free. The plain test "index in (issued,
   snapshot]" is wrong, because the issued count of chip c' runs past the
   snapshot while the line waits behind other requests, and the window then
   wraps around and holds the line until the count comes round again. The rule
   needs fewer than 2\ :sup:`15` lines of one slice outstanding on a chip, and
   fewer than 2\ :sup:`15` lines of the slice issued on chip c' past the
   snapshot while the line waits.
4. An event write for flush mark X of slice k is merged when X does not lie in
   (merged[k], pushed[k]], where pushed[k] is the live count of flush requests
   written into the slice's flush FIFO. A pending event can be held for any
   time before the queue is armed, so its mark can be arbitrarily old, and a
   window of fixed width would then hold it for good.
5. A buffer returns to the free mask only when every line of its flush is
   issued, which the engine sees as issued[k][c] not below the line's sent
   index.

Counterexamples
---------------

Each row is a broken copy of a model that ``make model-mutants`` builds and
checks. It passes only if rumur reports a counterexample on the same property
as the trace kept with the test cases (model_<name>.txt).

.. list-table::
   :header-rows: 1

   * - Name
     - Change
     - Property that fails
   * - link_commit_unchecked
     - commit at the next header without the CRC and sequence check
     - committed records are in order
   * - link_full_fifo_written
     - write a record position into a full record FIFO (rule 1)
     - committed records are in order
   * - pipeline_third_bypass
     - no bypass from the register after S3
     - stale context reached S2
   * - pipeline_release_at_merge
     - release a buffer when its flush is merged
     - every buffer has one owner
   * - pipeline_plain_window
     - predecessor test "index in (issued, snapshot]" (rule 3)
     - slice drains
   * - pipeline_arm_drops_pending
     - an arm that finds a pending event arms the queue instead of writing it
     - no lost wake-up
   * - pipeline_read_at_merge
     - the host reads a line once it is merged rather than after its event
       (the free order of ordering rule 4)
     - line read before its write

Running the models
------------------

``make model`` installs rumur from the Debian packages if it is missing,
generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it with a
limit of 300 s. A counterexample, an error or the time limit fails the target.
``make model-mutants`` does the same for every broken copy and fails unless
each one is caught. Neither target runs in CI. The run record *Protocol
models, first checks* gives the state counts and times of the kept sizes
(6.2 M states in 120 s for the link, 1.7 M states in 56 s for the pipeline)
and the larger sizes that ran past the limit and were cut. With the replay
log and the host read the pipeline model has 7.1 M states and took 185 s on
two threads (section Pipeline model with the replay log and a host read of
that run record).

Idle fields (empty FIFO slots, fields of a bubble, the run fields of a queue
without an open run, FIFO entries outside the live range) are undefined in both
models, so that states differing only in dead values are one state.
