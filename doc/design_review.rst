Richelieu-GRO design review
===========================

The plan was reviewed against the requirements before design work by working concrete cases through
it (traffic, limits, errors, mode changes and budgets). Rows DR1 to DR13 are its findings. A second
review covered the changes made since, and its cases are rows SR1 to SR4. Row DR7b was found in
simulation after the RTL was written. Every fix below is part of the specification.

The status column gives the result of each covering run as it now stands. Testbench runs are those
of ``make bench``, in which all thirteen runs pass with ``FLUSH_DEPTH`` 4. ``make model`` passes
both models (``gro_cmd.m`` with 4,263,084 states in 159 s, ``gro_pipe.m`` with 2,835,257 states in
110 s).

.. list-table::
   :header-rows: 1
   :widths: 6 25 9 25 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - A third flow misses in a set whose two ways are valid. Its victim is needed at L1 for the L2
       state read, but the ages are in ``u_state``, one word a read, and the next even slot belongs
       to the next lookup.
     - serious
     - An older-way flop for each set (64 a slice), written at W and read by the decision.
     - ``bench: merge`` (three flows of one set 8 cycles apart, two flows of one set alternating),
       RTL assertions on macro access, ``make model`` (``gro_pipe.m``)
     - Both pass. Open: the RTL re-reads the state word where the model's rule M1 makes the
       segment wait, and the model does not check the re-read.
   * - DR2
     - Back-to-back 64-byte IPv4 segments to one slice that do not merge each wrote the MSDU (4 W
       beats), a rewrite (3) and a completion (1), 8 W beats for 4 input beats.
     - serious
     - No rewrite for a one-segment aggregate. Full rate is stated for merging traffic, and the
       excess of other traffic is absorbed by the 256-beat ring for about 256 segments, then
       accepted at n beats in n + 1.
     - ``bench: workload`` (phases with PSH on every segment and with more flows than contexts)
     - PSH phase 82.5% (bound 80%), peak window 95.6%, merging stream 100%. Lone frames of one
       to four beats and PSH copies at every measured ``BUF_BASE`` reach their n in n + 1 bound.
   * - DR3
     - The command queue holds 6 of 8 with ``awready`` low. Evicting segments queue two commands each
       and three more segments are already inside, so about eight commands reach a full queue.
     - serious
     - The decision waits for as many free entries as it can write (three, two for a bypass
       segment), and backpressure comes from the header FIFO and the beat buffer with round-trip
       headroom. Every depth from 4 to 16 is then safe.
     - ``bench: evict``, ``make model`` (``gro_cmd.m``)
     - Both pass at depth 4. The burst backs up to ``s_axis`` while AW and W are held.
   * - DR4
     - A minimum IPv6 segment and a 48-byte pure ACK counted 16 to 17 cycles, and a segment behind
       its flow's flush waited for the rewrite and its B response.
     - serious
     - Every slice holds the first beats until the owner is named, ``cmd_`` is driven from the
       queue head, the writer's first bank read is issued from its command register, and rewrites
       and completions wait in a completion queue so data writes never wait. With the descriptor of
       an IPv6 segment sent after beat 4, the recount gives 16 cycles at the late slot parity
       behind a flush, with no reserve.
     - ``bench: latency`` (minimum IPv6 segment, pure ACK, acknowledgement change and FIN at both
       parities)
     - Passes at 16 cycles against the limit of 16. No reserve is left.
   * - DR5
     - In a merging stream of 64-byte IPv4 segments every payload beat lands in bank 3 at a fixed
       phase, so a read that collides once collides on every segment.
     - moderate
     - Reads first. A colliding write waits in a two-entry buffer of its bank, from which reads are
       forwarded.
     - ``bench: latency`` (merging streams of 64 to 112 bytes, no W beat late)
     - Passes, worst stream latency 15 cycles.
   * - DR6
     - A 4,200-byte MSDU (263 beats), or two MSDUs joined by a missing ``tlast``, fills the 256-beat
       ring before its last beat. Its command needs that beat, nothing is freed, and the shared
       spine stops every queue.
     - serious
     - The parser cuts an MSDU at 144 beats and discards the rest up to ``tlast``. A ``tkeep`` gap or
       a partial non-last beat ends the MSDU as malformed. Both are delivered alone with the error
       flag.
     - ``bench: malformed``
     - Passes.
   * - DR7
     - The host posts 256 buffers and 300 flows each send one segment without PSH. The 257th segment
       finds no id, the frozen pipeline stops the sweeper, and no flush is written, so no buffer
       returns.
     - serious
     - The decision waits for an id while the sweeper keeps running, and with fewer than four ids
       held the sweeper flushes every context it meets.
     - ``bench: buffers`` (256 ids, 300 flows, age timer on), ``make model`` (``gro_pipe.m``)
     - Both pass, with low-buffer flushes seen.
   * - DR7b
     - The age timer is off, the host posts 40 ids and 120 flows send. One slice has no id and no
       open aggregate, so its sweeper has nothing to flush, while each other slice keeps four or
       more ids and never makes a low-buffer flush. The block stops for good. With 20 ids and PSH
       on every segment of one slice the same happens with the age timer on.
     - serious
     - A slice that waits with nothing left in the writer makes the pool low. Ids then go only to
       waiting slices, every sweeper flushes what it meets (LOW_BUFFERS), and slices without
       segments give their FIFO's ids back to the fetcher, which places them first.
     - ``bench: buffers`` (40 ids and 120 flows with the age timer off, 20 ids and one slice's PSH
       segments with it on, then every held id spent through slice 0)
     - Passes.
   * - DR8
     - BIST or a window write during traffic writes March patterns into live contexts and cached
       ids, so lookups hit garbage and an id can be handed out twice.
     - serious
     - Both are refused with ``pslverr`` unless the block is idle, and leaving either clears every
       context valid bit and the free-buffer cache, which is fetched again.
     - ``bench: bist``
     - Passes.
   * - DR9
     - ``presetn`` rises between two ``pclk`` edges while the master starts a setup phase. The slave
       leaves reset with ``penable`` already high and either never raises ``pready`` or completes
       the access with no effect.
     - serious
     - An idle slave starts a transfer on ``psel`` alone, and ``pready`` is low while its side is in
       reset.
     - ``bench: apb_reset``
     - Passes.
   * - DR10
     - ``rst_n`` falls in beat 40 of a 94-beat MSDU. A synchronously reset ``tready`` still takes
       beat 41, and with the MAC not reset the parser reads beat 42 as a header.
     - moderate
     - The MAC is reset with ``rst_n``, and every ready and valid is gated by the synchronizer
       output, which falls with the pin. The functional constraints bound the path from ``rst_n``
       through the synchronizer's clear to those ports.
     - ``bench: core_reset``; the top's setup check in ``func``
     - Passes in simulation. The bound is not met yet: -58.8 ps at ``m_axi_rready`` on the
       estimated parasitics of top tree 28.
   * - DR11
     - With ``scan_en`` registered at the slice ports, slice flops see SE two shift edges late, the
       first two bits of all 16 slice chains are lost, and case analysis stops at those registers.
     - moderate
     - ``scan_en`` and ``test_mode`` reach the slices unregistered, as buffered nets under case
       analysis. A chain pipeline flop runs on its chain's clock and counts in its length.
     - scan shift simulation of every chain with ``scan_en`` raised one cycle before the first
       shift edge, flat timing with every SE pin constant in each mode
     - The scan shift simulation (``make scan-shift``) passes on both placed levels: four slice
       chains of 2,877 or 2,878 flops, and all 21 top chains with the slice netlist linked in. It
       loses bits of three chains on a slice netlist whose flops see ``scan_en`` through a
       register. It also passes on the final slice database of slice route 1, stitched by clock
       branch. Flat timing has not been run, because the top is not routed.
   * - DR12
     - Counting each fakeram's placeholder power (3.16 mW) on top of the estimates gave 215 mW at 1.25
       times peak, 11.9 mW a VDD bump against a reference of 1.3% at 4 mW. Even at the estimates
       alone the first plan's 1.8% top share fails.
     - serious
     - SRAM power is the estimate alone, read through a view without the placeholder power. The
       split is 0.4% slice and 2.0% top. The first IR run set M7 to 0.544 um at 5.4 um, M8 and M9
       to 2 um pairs at 6.25 um, and M5 and M6 of the top's rows to 2.7 um.
     - ``signoff ir (gro_top)`` with the bumps as sources, first on the floorplan,
       ``signoff ir (gro_slice)``
     - Estimate from the first IR run (*Top grid and static IR drop*): 1.03% VDD and 1.36% VSS at
       272 mW, 1.29% and 1.70% at 1.25 times. ``signoff ir`` on the routed slice (slice route 1,
       M5 straps every 2.7 um) gives 0.47% at 1.25 times against the slice's 0.5%, and passes.
       ``signoff ir`` has not run on the top, which has no route yet.
   * - DR13
     - At about 88.4 x 132.6 um the two 33.25 um key SRAMs leave about 22 um between them, and about
       16 um after halos, which must also hold about five hold buffers on each of 528 SRAM inputs.
     - moderate
     - The channel holds only the SRAM input and L1 registers, hold buffers, compare and forward
       select. Later stages sit south of the macros, and both key macros share one write data bus.
     - ``make floorplan-check``, global-route overflow of the channel in the placement run
     - The implemented channel is 44 um, and the floorplan check passes on both placed levels.
       Global routing of the slice ends with no overflow (slice global routes 2 and 3), and its
       detailed route with no router violation (slice route 1).
   * - SR1
     - A completion entry issued after its aggregate's data writes were answered, but before the
       rewrite was, can reach the host ahead of the rewritten header, because AXI does not order
       writes to different addresses until the first has its response.
     - serious
     - The completion entry waits for the rewrite's own B response.
     - ``bench: axi`` (B responses up to 40 cycles late, a completion issued before the B of a
       write to its buffer fails the run), ``make model`` (``gro_cmd.m``)
     - Both pass.
   * - SR2
     - All four slices merge 64-byte IPv4 segments, ``wready`` is low for about 100 cycles, then 24
       queued reads hit bank 3 while input still writes bank 3 every fourth cycle. The bank's
       two-entry write buffer overflows.
     - serious
     - When a bank's buffer is full, the write takes the bank and the read waits a cycle.
     - ``bench: axi`` (all payload beats in one bank with ``wready`` low)
     - Passes.
   * - SR3
     - A segment with IPv4 options, an IPv6 extension header or a fragment bypassed the lookup and
       reached the host before its flow's open aggregate.
     - serious
     - IPv4 options are parsed past, and the segment is looked up and delivered alone after its
       flow's flush. IPv4 fragments and IPv6 next headers 0, 43, 44 and 60 are barriers that drain
       every slice and wait for the writer to be quiet.
     - ``bench: malformed``
     - Passes.
   * - SR4
     - Merging dropped the window updates, ECN CE marks and SACK blocks carried by later segments.
     - serious
     - The window and the timestamp form are kept in the context, and a change flushes and opens
       (CHANGE). CE-marked segments and TCP options other than exactly NOP, NOP, timestamp are
       delivered alone after a flush. An aggregate carries its first segment's timestamps.
     - ``bench: merge``
     - Passes.

Any later change to the architecture is reviewed the same way and added here.
