Richelieu-GRO models
====================

Two Murphi models check the slice's protocols before the slice RTL is written. ``gro_cmd.m`` holds
the command and completion protocol between one slice, the host writer, the AXI interconnect and
the host. ``gro_pipe.m`` holds the slice lookup pipeline cycle by cycle. Both are checked with
rumur by ``make model``, which is run outside CI. Each model is kept at the smallest size at which
requests still collide, and every check is an error, an invariant, a liveness property or a cover
that must be reached.

Command protocol model
----------------------

``gro_cmd.m`` is a message model. The slice makes decisions for two flows and puts their commands
(WRITE, FLUSH, ALONE) in its queue. A bypass segment, which has no flow key, is drawn on a flow
with no open aggregate. The writer takes commands from the queue head. A WRITE becomes a
data write on AW and W, while a FLUSH or ALONE waits in the completion queue until its data writes
are answered, then issues the header rewrite when the aggregate holds two segments, and then the
completion entry. Every write goes onto the queue's single AXI ID. It becomes visible in host
memory at any time before its B response, and B responses return in issue order. The host polls
the completion ring by its phase bit, checks the buffer against the entry, and returns the buffer
id, which the writer hands to the slice again.

Any message that the receiving state does not expect is an error. This covers a B response for
which no write or no rewrite waits, a command into a full queue, a decision without a buffer id,
and a completion entry that lands on one the host has not read.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - size
   * - flows
     - 2
   * - buffer ids
     - 3, symmetric (scalarset)
   * - slice command queue
     - 4 entries, 3 free needed for a decision, 2 for a bypass segment, 1 for a sweeper flush
   * - slice buffer-id FIFO
     - 2
   * - WRITE taken by the writer and not yet on AW
     - 1
   * - writer completion queue
     - 2
   * - writes outstanding on the queue's AXI ID
     - 3
   * - completion ring
     - 2 entries
   * - segments in an aggregate
     - 2, so the size limit is reached

The slice's decisions are merge, merge and flush (PSH, short segment), open (miss, gap, change,
limit, eviction, each flushing an open aggregate first), deliver alone (class 1, or class 0 that
fails a merge rule, after flushing the flow) and sweep (age, low buffers, drain). A barrier raises
drain, stops decisions until every context is flushed, the queue is empty and the writer is quiet,
and is then delivered alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - form
   * - ownership
     - Invariant: every buffer id is in exactly one place (writer pool, slice FIFO, open context, or
       one completion on its way through the queue, the completion queue, the bus or the ring).
       Error: a write lands in a buffer that is back in the pool.
   * - data
     - Error when the host reads an entry: the number of payload writes landed differs from the
       entry's segment count, or the header is not rewritten (two segments) or not as first
       written (one segment). A late first write over a landed rewrite counts as not rewritten.
   * - order
     - Error when the host reads an entry whose first segment is not the next one it expects of
       that flow.
   * - ``CQ_PROD``
     - Invariant: every entry below ``CQ_PROD`` is visible, for a host that reads up to ``CQ_PROD``
       instead of polling the phase bit.
   * - deadlock
     - Liveness: from every reachable state, a state can be reached with the queue empty, the
       writer quiet and every buffer id back with the writer or the slice.

Sequence numbers are kept relative to the next segment that the host expects of each flow, which
keeps the state space finite without losing order errors.

The model leaves out the egress ring and its beat indices, the realigner's split of a WRITE into
bursts (one WRITE is one AXI write), B and R errors, queue enable, the free-ring fetch and cache
(the pool stands for both), the other three queues and their IDs, byte counts beyond segment
counts, checksum values, causes and flags. The host returns a buffer in the step in which it reads
the entry, and a ``CQ_CONS`` write takes effect at once.

Pipeline model
--------------

``gro_pipe.m`` is a cycle model with II = 2. One rule is one clock cycle, and its parameters are
the inputs of that cycle (a segment offered to the issue slot, the age timer, a queue pop, a buffer
id returned). Even cycles issue and run L0 (both key words read), L2 (state word read) and D.
Odd cycles run L1 (key words captured, forward, compare, target way), L3 (state word captured,
forward) and W (key and state words written, valid and older-way flops written, commands queued).
The three lookup slots (L0/L1, L2/L3, D/W) and the sweeper's probe have their own stage registers.
An SRAM word is undefined until written and again once its context is cleared, and a decision that
uses an undefined word is an error, so a missing forward shows even where the stale value would
happen to be right.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - size
   * - sets x ways
     - 1 x 2, with valid flops and the older-way flop
   * - flows
     - 3, all in the one set, symmetric
   * - buffer ids
     - 3, of which the host posts all 3 or keeps 1 back (two start states)
   * - command queue
     - 4 entries, kept as a count
   * - buffer-id FIFO
     - 2, low-buffer flush while it holds fewer than 1
   * - segments in an aggregate
     - 2
   * - key word, state word
     - flow and next sequence, byte count and buffer id

Segments are class 0 (merge candidate), class 1 (looked up, delivered alone after a flush) or
class 2 (bypass, no lookup). Input is in order. Sequence numbers count from each flow's oldest
undecided segment, so a stale ``next_seq`` shows as a gap. The two start states check the sizes
at which conflict evictions happen (3 ids) and at which open contexts can hold every posted id
(2 ids, the case of DR7).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - form
   * - macro access
     - Error: two accesses to one key macro or to the state macro in a cycle. Reads happen only in
       even cycles and writes only at W in odd cycles.
   * - latest context
     - Error at every decision (segment or sweeper) unless it equals the decision made one segment
       at a time on a reference table, in outcome, way, flushed state word and written words. A gap
       on in-order input is an error of its own. Invariants: the tables equal the reference between
       cycles, and no flow is in two ways.
   * - ownership
     - Invariant: every buffer id is held exactly once (FIFO, a valid context, the host side).
       Error: an id handed on twice.
   * - data
     - Error: a flush whose byte count differs from the payload written to its buffer, or a new
       aggregate in a buffer that still holds data.
   * - order
     - Decisions write the queue in segment order, and the reference comparison puts a flow's
       flush ahead of its later commands.
   * - queue room
     - Error: a command enters a full queue.
   * - deadlock
     - Liveness: from every reachable state, a state with no segment in the pipeline can be
       reached.

The model leaves out the checksum verdict (always in time at L3), the acknowledgement, window,
timestamp and flag checks (their outcomes are the class of the segment, and the flush-and-open
outcomes are reached through the size limit), PSH, more than one set (so the set compare of the
interlock and of the forward is not exercised, and every pair of flows conflicts), age stamps and
the tick (the age timer is an input of each cycle, and drain flushes are the same probe), beats,
the header FIFO depth and ``in_ready`` (a segment is offered only when it can issue), the queue's
contents (the writer's order is the command model's subject), the host writer (an id returns at
any time after its flush), reset, and the clears that leave BIST and the test window.

Results
-------

Both models pass at the sizes above and reach every cover. The figures below are the verifier's own
output from ``make model`` (rumur 2025.02.02, ``--threads 4 --deadlock-detection stuck``, C built
with ``cc -std=c11 -O2 -mcx16``). Most of each time is the liveness check.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - model
     - states
     - rules fired
     - time
     - state size
   * - ``gro_cmd.m``
     - 4,263,084
     - 16,528,956
     - 159 s
     - 293 bits
   * - ``gro_pipe.m``
     - 2,835,257
     - 10,753,476
     - 110 s
     - 288 bits

``make model`` fails when rumur is not on the path, when a verifier reports an error, a violated
liveness property or a cover that is not hit, and when a model runs over 300 s.

Deadlock is approximated by rumur's ``liveness`` property, which requires that a goal state can be
reached from every reachable state. No fairness is assumed, so the check shows that no state traps
the protocol (a wait that nothing can end), not that every fair schedule makes progress. No
bounded-progress counter is used. Deadlock detection also rejects any state with no rule enabled.

The command model was first run with 4 writes outstanding and a ring of 3 entries. It passed with
12,639,474 states but took 535 s, so both sizes were cut to those above.

Rules fixed by the models
-------------------------

The pipeline model follows *Richelieu-GRO specification*, section Slice pipeline, and the command
model follows sections Command queue and Host writer and *Richelieu-GRO interface*, section Host
memory. Where those left a choice, the models fix it as below, and these rules are part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - rule
   * - M1
     - A segment is not issued in the slot right after a segment of the same set with another flow
       key. It waits one slot. Segments of one flow issue back to back, and class-2 segments
       neither wait nor cause a wait.
   * - M2
     - The W of the segment two slots ahead is forwarded into L1 (both key words, valid flops,
       older-way flop). The W of the segment one slot ahead is forwarded into L3 (key and state
       word) when it writes the segment's target way or when it writes the segment's own flow key
       into any way. In the second case the segment takes that way as its target.
   * - M3
     - D decides with the valid and older-way flops as they are in that cycle. The target way is a
       hit when it is valid and its key matches. Otherwise a miss opens in the lowest free way, and
       only with both ways valid does it evict the older way, which is then always the target and
       so has its state word read.
   * - M4
     - A sweeper flush clears the valid flop only and writes no SRAM word. D sees it at once, and
       the next L1 compare sees it through the valid flops.
   * - M5
     - The sweeper runs one probe at a time in its own stage registers. A probe starts in an even
       cycle in which no segment issues, or in any even cycle while D holds. It reads both key
       words then, its state word two cycles later, decides four cycles after the start and clears
       the valid flop in the next odd cycle. A probe under way when a held decision is released is
       dropped and the context is probed again later. Outside a hold a probe never waits for a
       macro or for the decision slot.
   * - M6
     - While D holds, the slots behind it keep their stage registers, and in every odd cycle they
       take the forward again. Key words are captured into L1 registers in the cycle after the
       read, because the macro output is not valid later.
   * - M7
     - The completion queue's head waits until every data write that the writer took before it has
       its B response. That count includes a WRITE taken from the queue but not yet issued on AW.
   * - M8
     - The writer keeps its own index for the next completion entry, ahead of ``CQ_PROD``. The ring
       is full when that index plus one equals ``CQ_CONS`` modulo the size. ``CQ_PROD`` advances
       at each entry's B response. A full test on ``CQ_PROD`` is correct only if at most one entry
       is outstanding.
   * - M9
     - Rewrites and entries leave the completion queue in command order. The next head may issue
       its rewrite before the previous entry has its B response.

Counterexamples and testbench cases
-----------------------------------

Each check was seen to fail on a copy of a model with one rule removed. These copies are built
only for that run and are not kept. Every counterexample is a testbench case in the run listed.
The first five rows are the cases that led to rules M1, M2, M5, M7 and M8. The others confirm the
fixes of DR3, DR7, SR1 and SR3 and the forwarding that the specification already requires.

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 38

   * - rule removed
     - model's report
     - rule
     - testbench case
   * - same-set interlock
     - eviction of a way whose state word was not read
     - M1, DR1
     - ``merge``: flows X, Y and Z of one empty set in adjacent slots. X opens, Y opens the other
       way, and Z must flush X with X's own byte count.
   * - forward matched by flow
     - decision differs from the one-at-a-time reference (a second context of one flow, merge lost)
     - M2
     - ``buffers``: D holds for an id, the sweeper flushes way 0, the held segment of flow F opens
       in way 0, and F's next segment, one slot behind, must merge into it.
   * - drop of a probe at release
     - sweeper and a segment decide in one cycle
     - M5
     - ``buffers``: an id arrives in the cycle in which a sweeper probe under way during the hold
       would decide.
   * - mark counts taken writes
     - completion seen before its data landed
     - M7
     - ``axi``: ``awready`` low while a lone MSDU's WRITE is taken and its ALONE follows.
   * - full test on ``CQ_PROD``
     - completion entry overwrites one the host has not read
     - M8
     - ``axi``: a ring of 2 entries, completion B responses delayed and the host slow to advance
       ``CQ_CONS``.
   * - sweeper during a hold
     - liveness property violated
     - DR7
     - ``buffers``: every posted id in an open context while a segment waits to open.
   * - three free entries
     - command enters a full queue (both models)
     - DR3
     - ``evict``: a queue with two free entries and a decision that writes three.
   * - two free entries for a bypass segment (one instead)
     - command enters a full queue (``gro_cmd.m``)
     - DR3
     - ``workload``: lone frames of one beat to slice 0, whose decisions meet a queue with two free
       entries.
   * - wait for the rewrite's B
     - completion seen before the header rewrite landed
     - SR1
     - ``axi``: rewrite B response delayed, with the completion write made visible first.
   * - rewrite after data B
     - completion seen before its data landed
     - SR1
     - ``axi``: a merged payload's B response delayed while its flush is queued.
   * - flush before a lone segment
     - flow's segments completed out of order
     - SR3
     - ``malformed``: an IPv4-options segment of a flow that has an open aggregate.
   * - ``CQ_PROD`` at the B response
     - entries below the producer index are visible (invariant)
     - M8
     - ``axi``: a host that reads up to ``CQ_PROD`` while completion B responses are delayed.
   * - ring full test
     - completion entry overwrites one the host has not read
     - M8
     - ``axi``: full completion ring.
   * - forward into L1, forward into L3
     - decision on a key word that was never forwarded
     - M2
     - ``merge``: three segments of one flow in adjacent slots, no bubble.

The testbench's AXI slave must be able to make a write visible at any time before its B response
and later than a write issued after it, or the ``axi`` cases above cannot fail.

None of these testbench cases has been run yet.
