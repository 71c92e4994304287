Richelieu-GRO specification
===========================

Richelieu-GRO aggregates in-order TCP segments released by the MAC's reorder buffer into large
receive aggregates and writes them to host memory. It is one block of a Wi-Fi 7 client modem, built
in ASAP7 for a core clock of 1.125 GHz (888 ps). MSDUs arrive on a 128-bit AXI4-Stream port at up to
one beat a cycle and leave through a 128-bit AXI4 master with 40-bit addresses. Four aggregation
slices each serve one host receive queue.

The ports, the AXI behaviour, the host memory formats, the registers and the outcome of colliding
requests are specified in *Richelieu-GRO interface*. This document specifies the function and its
implementation.

Data flow
---------

MSDU beats enter on the west edge and pass the header parser, which classifies each MSDU, hashes its
flow and names the slice that owns it. The ingress spine broadcasts every beat to the four slices,
and only the owner keeps it. A slice checks each segment's TCP checksum, looks its flow up in a
two-way context store and decides whether the segment merges into the flow's open aggregate. It
forwards the beats east at once and follows them with commands that say where they go. The host
writer holds the beats in its egress buffer until their command arrives, copies them into host
buffers, rewrites the length and checksum fields of a merged aggregate, and writes one completion
entry for each aggregate or lone MSDU.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - level
     - job
   * - ``gro_parser``
     - top
     - LLC/SNAP, IPv4 and IPv6 with TCP, local address table (8 entries), flow hash, owning slice,
       checksum lane masks, one header descriptor per MSDU, framing checks, barriers
   * - ``gro_spine``
     - top
     - beat bus and header channels to the slices, one register stage for the north pair and one
       for the south pair, registered AND of the slices' credits
   * - ``gro_slice``
     - partition
     - checksum verdict, context lookup, merge and flush decision, ordered command queue, age
       sweeper, buffer-id FIFO, slice registers and BIST
   * - ``gro_writer``
     - top
     - egress buffer (four banks), realigner, AXI write engine, completion queues, free-buffer
       fetcher and cache
   * - ``gro_regs``
     - top
     - APB slave in ``pclk``, request and acknowledge handshake into ``clk``, register block,
       memory test window
   * - ``gro_mbist``
     - both
     - March C- over every macro of its level
   * - ``gro_reset_sync``, ``gro_sync``
     - top
     - reset synchronizers, two-flop synchronizers of the register handshake

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - item
     - name
     - value
   * - top level
     - ``gro_top``
     - parser, spine, writer, registers, BIST, synchronizers and four slices
   * - hardened partition
     - ``gro_slice``
     - ``u_slice0`` (north) to ``u_slice3`` (south), no parameter override
   * - core clock
     - ``clk``
     - 888 ps in ``func``, every register of both levels except the APB side
   * - APB clock
     - ``pclk``
     - 5 ns in ``func``, asynchronous to ``clk``, top level only
   * - shift clocks
     - ``clk``, ``pclk``
     - 10 ns each in ``shift``, no chain mixes the two
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` = 1 and ``test_mode`` = 1 by case analysis
   * - corners
     - SS, FF, TT
     - SS (0.63 V, 100 C) and FF for setup and hold, TT for power and IR, 5% OCV
   * - uncertainty
     -
     - 27 ps setup, 8 ps hold

``rst_n`` enters ``gro_reset_sync`` (two flops, asserted asynchronously, released synchronously,
bypassed while ``test_mode`` is 1). Its output ``core_rst_n`` is a synchronous reset for every other
``clk`` register of both levels, because no ASAP7 scan flop has an asynchronous reset. The slice's
``rst_n`` port is wired straight from ``core_rst_n``. ``presetn`` has its own synchronizer, whose
output ``apb_rst_n`` resets the ``pclk`` side. Every ready and valid that the block drives at its
ports is ANDed with ``core_rst_n``, which falls with the pin, so no transfer is taken in the cycle a
reset is asserted. The effect of each reset and its minimum length are given in the interface
specification.

Parsing
-------

An MSDU starts with LLC/SNAP (``AA AA 03 00 00 00`` and a two-byte EtherType), followed by the IP
packet. The parser takes one beat a cycle. The first byte on the wire is byte 0 of beat 0 (bits
[7:0]), and a non-last beat must carry 16 bytes.

Each MSDU is given one of three classes, carried to the owning slice in the descriptor field
``kind``.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - MSDU
     - class
     - owning slice
   * - IPv4 (IHL 5) or IPv6 (next header 6) with TCP in mergeable form, local destination, not
       CE-marked, no framing error
     - 0, merge candidate
     - flow hash
   * - as above but IPv4 options (IHL 6 to 15), TCP options other than the mergeable form,
       CE-marked (ECN field 3, IPv4 or IPv6), or a framing error found after the tuple
     - 1, looked up and delivered alone
     - flow hash
   * - IPv4 fragment (MF = 1 or offset not 0), IPv6 next header 0, 43, 44 or 60
     - barrier, then 2
     - address hash
   * - other IP protocol or IPv6 next header, destination not in the local address table, error
       before the tuple is known
     - 2, bypass
     - address hash
   * - LLC/SNAP or EtherType other than above, IP version not matching the EtherType, IPv4 IHL
       below 5, MSDU ending before its addresses
     - 2, bypass
     - slice 0

The tuple counts as known from the beat that completes the ports when the destination address ended
in an earlier beat, and from the next beat otherwise. An error in the beat where the tuple becomes
known is found after the tuple. A TCP MSDU to a local address is therefore class 2 when it ends after
32 bytes of IPv4 (IHL 5), and class 1 when it ends after 52 bytes of IPv6.

Mergeable form is a TCP data offset of 5, or of 8 with the options starting ``01 01 08 0A`` (NOP,
NOP, timestamp). The header length ``hdr_len`` (LLC, IP and TCP headers) is then 48 or 60 bytes for
IPv4 and 68 or 80 for IPv6. The IPv4 header checksum is not checked.

The destination address is looked up in the local address table. An entry matches when it is
valid, its ``v6`` bit equals the packet's family and its address equals the destination. An IPv4
entry compares ``addr[31:0]`` only, with ``addr[31:24]`` the first byte on the wire, and an IPv6
entry has its first byte in ``addr[127:120]``. The lowest matching index is taken and carried in
the flow key as ``lidx``.

The flow hash is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final
XOR (the check value over the ASCII string ``123456789`` is 0x29B1). For a flow it runs over the
source address (4 or 16 bytes in wire order), the source port, the destination port and one byte
``{5'b0, lidx}``. For a bypass MSDU with IP addresses it runs over the source address then the
destination address. Bits [1:0] of the hash name the slice and bits [7:2] the set.

Framing checks are made on every beat.

* An MSDU of more than 144 beats (2,304 bytes) is cut after its 144th beat. The remaining beats up
  to ``tlast`` are discarded and the MSDU is delivered alone with the error flag.
* A last beat whose ``tkeep`` is not contiguous from bit 0, or a non-last beat whose ``tkeep`` is not
  all ones, ends the MSDU as malformed, and so does an empty last beat (``tkeep`` 0), which
  AXI4-Stream allows. The parser reads only the bytes of a malformed beat ahead of its first clear
  ``tkeep`` bit, so an MSDU whose addresses or ports are incomplete there is handled as one that ends
  before them. That beat becomes the MSDU's last beat and is delivered as a
  full 16-byte beat, the beats after it up to ``tlast`` are discarded, and the MSDU is delivered
  alone with the error flag.
* An MSDU with fewer bytes than 8 + the IP length is short and is delivered alone with the error
  flag.
* Bytes beyond 8 + the IP length are padding. They are forwarded but not summed, and a padded MSDU
  is delivered alone without the error flag.

The short rule needs the IP length. An MSDU with LLC/SNAP and an IP EtherType that ends within its
first beat has the error flag, whether or not its IP header can be used. One that runs past its
first beat with an IP header that cannot be used (version not matching the EtherType, IPv4 IHL
below 5) is not checked for shortness.

An error is known only at the last beat, where it travels as ``in_err``. A class-0 MSDU with
``in_err`` is handled as class 1.

The descriptor (``gro_hdr_t``, *Richelieu-GRO interface*, section Slice ports) is sent once all its
fields are known. That is
after beat 2 for IPv4 without TCP options, after beat 3 for IPv4 with a data offset above 5 (the
timestamp option head is in bytes 48 to 51), after beat 4 for IPv6, and with the last beat when the
MSDU ends sooner. It is sent in the same cycle as the beat that completes it, so it never reaches the
slice after the MSDU's last beat. The slice would accept it one cycle later, but that cycle is not
in the latency budget. Descriptors reach each slice in MSDU order.

A barrier MSDU may carry a TCP segment of a flow that the parser cannot find, so it must not
overtake any open aggregate. The parser holds ``s_axis_tready`` low after its first beat and raises
``drain``. Each slice's sweeper then flushes every valid context (cause DRAIN), and the slice raises
``drained`` once its header FIFO and pipeline are empty, every context is invalid and its command
queue is empty. The writer raises ``quiet`` once every queue's commands, data writes, rewrites and
completions are done, with every B response received. The parser then lowers ``drain`` and delivers
the barrier MSDU alone as a bypass, and its completion is written after every completion of the
MSDUs ahead of it.

Slice pipeline
--------------

The slice registers every data port on both sides. Beats pass from the west input register to the
east ``out_`` register in order. Until ``in_own_valid`` names the owner, each slice holds the first
beats of an MSDU (six at most) and then keeps or drops them, so ``out_`` lags ``in_`` by up to six
beats. The checksum unit sums each beat's TCP lanes and payload lanes (see `Checksum and header
rewrite`_) and gives the verdict two cycles after the last beat enters the slice.

A lookup starts every second cycle (II = 2). Slots are counted from reset, and a descriptor enters
L0 in the first even slot in which it is at the head of the header FIFO, which can be the cycle it
reaches the slice's input register. Class-2 descriptors take a slot but read no SRAM. A TCP segment spans at least three beats, so at least one slot in three is free for the
sweeper when segments arrive back to back.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - slot
     - work
   * - L0
     - even
     - both key SRAMs (``u_key0``, ``u_key1``) read at the set
   * - L1
     - odd
     - key words in, forward select over the 512 key bits, two-way compare, hit way, or the victim
       named by the set's older-way flop
   * - L2
     - even
     - ``u_state`` read at {set, way} of the hit or the victim
   * - L3
     - odd
     - state word in, sequence, flag, window and length checks, checksum verdict joined when present
   * - D
     - even
     - decision, new key and state words, commands, buffer-id pop, waits for a late verdict, a
       re-read state word, queue room or a buffer id
   * - W
     - odd
     - key word of the chosen way and state word written, valid and older-way flops written,
       commands enter the queue

Every SRAM of the slice reads only in even slots and writes only in odd slots, so each single-port
macro makes at most one access a cycle. The key word is written to one way only, so both key
macros share one write data bus with their own chip enables.

Decisions are made in segment order and each one must see every older decision. A segment's reads
miss the writes of the two segments ahead of it, as the table shows for a segment B, with A one slot
ahead and Z two slots ahead. Everything that A and Z decide (key word, state word, valid bit,
older-way flop) reaches B before B's decision, so the next segment of a flow uses the updated
context with no bubble. Key words are forwarded at L1 and L3 as the table shows. The valid and
older-way flops need no forward, because D reads them in the cycle of its decision.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - B's stage
     - A (one slot ahead)
     - Z (two slots ahead)
   * - L0, keys read
     - L2
     - D
   * - L1
     - L3
     - W, writing
   * - L2, state read
     - D
     - done
   * - L3
     - W, writing
     - done

Context valid bits are flops (128 a slice), so a reset takes effect at once and no SRAM is cleared.
The older-way flop of each set (64 a slice) names the way that was opened or merged less recently.
It is written at W, and on a miss with both ways valid it names the victim.

The age sweeper walks the contexts {set, way} in order, steps over invalid ones without using a
slot, and reads a valid one in a free L0 slot (both key words at L0, its state word at L2). It
flushes the context with cause AGE when ``(now - stamp) mod 16 >= AGE_LIMIT`` (AGE_LIMIT 0 disables
this), with cause LOW_BUFFERS whenever the buffer-id FIFO holds fewer than four ids or the writer's
pool is low (see `Buffer ids`_), and with cause DRAIN while ``drain`` is high. Its flushes are
decisions like any other and are forwarded in the same way. The tick counter advances every
AGE_TICK cycles, and the stamp is set when the aggregate opens and is not renewed by merges.

The decision waits while the command queue has fewer than three free entries (two for a bypass
segment, which writes only its WRITE and ALONE) or, for a segment that opens an aggregate or is
delivered alone, while the buffer-id FIFO is empty. The segments behind it hold their stages. The
sweeper keeps running during the wait, and a sweeper flush needs one free queue entry. A flush that
the sweeper writes during the wait goes ahead of the waiting segment, and a waiting segment whose
own aggregate was flushed is decided as a miss. Segments that arrive during a wait collect in the
header FIFO and in the beat buffer ahead of ``out_``. ``in_ready`` and ``hdr_ready`` fall when
either has room for fewer than 16 more beats or descriptors beyond those in flight, which covers the
round trip to ``s_axis``.

Rules of the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model fixes the choices that the text above leaves open (*Richelieu-GRO models*,
section Rules fixed by the models). The rules on the lookup and the sweeper are given below with
what ``rtl/gro_slice_pipe.sv`` does. Where the two differ, the difference is open. The model was
written to its rule, so its result does not cover the RTL's scheme, which has been exercised only
by the testbench and by the RTL's own assertions.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - rule
     - model
     - RTL
   * - M1
     - A segment is not issued in the slot right after a segment of the same set with another flow.
       It waits one slot. Segments of one flow issue back to back, and class-2 segments neither
       wait nor cause a wait.
     - Open difference. No segment waits at issue. L2 reads the state word of the way the segment
       is expected to need. That is the way the decision one slot ahead does not write when it
       writes the same set, and otherwise the hit way, the lowest free way or the older way by the
       flops of that cycle. When D needs a state word (hit, eviction or sweeper probe) and holds
       one of another way, it waits one slot and reads the word again. An assertion fails any
       decision that uses another way's state word.
   * - M2
     - The W of the segment two slots ahead is forwarded into L1. The W of the segment one slot
       ahead is forwarded into L3 when it writes the segment's target way, or when it writes the
       segment's own flow key into any way, and in that case the segment takes that way as its
       target.
     - As the model. The L3 forward compares the flow fields of the two descriptors.
   * - M3
     - D decides with the valid and older-way flops of its own cycle. A miss opens in the lowest
       free way and evicts the older way only when both ways are valid.
     - As the model. The victim's state word is the one read at L2 or the one read again under M1.
   * - M4
     - A sweeper flush clears the valid flop and writes no SRAM word.
     - As the model.
   * - M5
     - The sweeper runs one probe at a time in its own stage registers. A probe starts in an even
       cycle in which no segment issues, or in any even cycle while D holds. It reads both key
       words, its state word two cycles later, decides four cycles after the start and clears the
       valid flop in the next odd cycle. A probe under way when a held decision is released is
       dropped and its context is probed again later.
     - Open difference. Outside a hold a probe takes the free L0 slot and moves through the
       segment stages and their registers (key words at L0, state word at L2, decision at D, valid
       flop cleared at W). While D holds, a probe reads its own way's key word and its state word
       in one even cycle, decides in the next even cycle and clears the valid flop in the odd cycle
       after. A probe that has not decided when the hold ends is dropped, and its context is
       probed again only when the sweep pointer next comes round.

Buffer ids
~~~~~~~~~~

The buffer-id FIFO holds eight ids, filled from ``buf_``. Each open and each MSDU delivered alone
pops one, and a merge pops none. The writer's fetcher hands ids to the slices in turn. A slice with
fewer than four ids in its FIFO flushes every valid context that its sweeper meets (cause
LOW_BUFFERS), and the completions return those ids to the host.

Ids that one slice holds must reach another slice that needs them. A slice raises ``buf_wait``
while the segment at D has no id. The writer's pool becomes low (``buf_low``) when a slice waits
with no id on its channel and the fetcher has none to place, and it stays low until the cache
holds 36 ids again, as many as the four FIFOs and channels take (4 x 9). While the pool is low:

* the fetcher places ids only on the channels of slices that wait,
* every slice's sweeper flushes each valid context that it meets, with cause LOW_BUFFERS,
* a slice with no segment in its header FIFO or in L0 to D gives the ids in its FIFO back on
  ``buf_spare_``, one at a time, and the fetcher places each of them before any id of its cache.

No id therefore stays in one slice while another waits for it, for any number of posted ids and
with the age timer on or off. The gap between the two levels keeps the same ids from being handed
out and given back in turn. D reads the FIFO head in an even cycle and pops it at W in the next
one, so a slice gives an id back only in an odd cycle with no pop at W. An id is then never both
given back and used.

Context words
-------------

Key word, one per way in ``u_key0`` and ``u_key1`` (``fakeram7_64x256``), address = set:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - meaning
   * - [127:0]
     - ``src``
     - source address, IPv4 in [31:0]. For IPv4, [127:112] hold the open aggregate's ``ip_run``
   * - [130:128]
     - ``lidx``
     - local address index
   * - [131]
     - ``v6``
     - IPv6 flow
   * - [147:132]
     - ``sport``
     - source port
   * - [163:148]
     - ``dport``
     - destination port
   * - [195:164]
     - ``next_seq``
     - expected sequence number
   * - [227:196]
     - ``ack``
     - acknowledgement number of the aggregate
   * - [243:228]
     - ``window``
     - TCP window of the aggregate
   * - [244]
     - ``ts``
     - timestamp form
   * - [252:245]
     - ``hash_hi``
     - flow hash bits [15:8]
   * - [255:253]
     - spare
     - written 0

The compare covers ``v6``, ``lidx``, ``sport``, ``dport`` and ``src[31:0]``, plus ``src[127:32]``
when ``v6`` is set. ``hash_hi`` is stored because a flush by eviction or by the sweeper must report
the evicted flow's hash, of which the set and slice give only bits [7:0].

State word in ``u_state`` (``fakeram7_128x64``), address = {set, way}:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - meaning
   * - [15:0]
     - ``csum_run``
     - running ones-complement sum for the TCP checksum
   * - [31:16]
     - ``bytes``
     - aggregate payload bytes
   * - [47:32]
     - ``buf_id``
     - host buffer of the aggregate
   * - [51:48]
     - ``stamp``
     - age tick at open
   * - [63:52]
     - ``first_len``
     - payload bytes of the first segment

Merge and flush rules
---------------------

A class-0 segment that hits is merged when every one of these holds:

* ``seq`` equals ``next_seq``,
* the checksum verdict is good,
* ``pay_len`` is above 0,
* ``ack``, ``window`` and ``ts`` equal the stored values,
* no TCP flag is set but ACK and PSH,
* the MSDU is not padded (its byte count equals ``msdu_len``),
* ``bytes + pay_len + hdr_len`` is at most 65,535.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - case
     - outcome
     - cause of the flush
   * - class 0, hit, every rule holds
     - merged
     -
   * - as above with PSH
     - merged, then the aggregate is flushed
     - PSH
   * - as above with ``pay_len`` below ``first_len``
     - merged, then the aggregate is flushed
     - SHORT
   * - class 0, hit, sequence gap
     - aggregate flushed, segment opens a new one
     - GAP
   * - class 0, hit, other ``ack``, ``window`` or ``ts``
     - aggregate flushed, segment opens a new one
     - CHANGE
   * - class 0, hit, 64 KB limit
     - aggregate flushed, segment opens a new one
     - LIMIT
   * - class 0, hit, a flag other than ACK or PSH, zero payload, failed checksum or padding
     - aggregate flushed, segment delivered alone
     - NEXT_ALONE
   * - class 0, miss, any case of the row above
     - delivered alone
     -
   * - class 0, miss, a way free
     - opens a new aggregate (way 0 when both are free)
     -
   * - class 0, miss, both ways valid
     - older way flushed, segment opens a new aggregate there
     - EVICT
   * - class 0 that opens an aggregate with PSH set
     - opened, then flushed at once
     - PSH
   * - class 1, hit
     - aggregate flushed, segment delivered alone
     - NEXT_ALONE
   * - class 1, miss
     - delivered alone
     -
   * - class 2
     - delivered alone, no lookup
     -
   * - sweeper
     - aggregate flushed
     - AGE, LOW_BUFFERS or DRAIN

A segment that opens after flushing its own flow's aggregate takes the same way. A lone delivery
has cause ALONE in its own completion. Where several causes apply to one flush, the
completion carries one of them, and which one is not specified. Every segment that is not merged
therefore flushes its flow's open aggregate first, and an aggregate carries the header of its first
segment, timestamps included.

Checksum and header rewrite
---------------------------

All sums are 16-bit ones-complement sums with end-around carry of big-endian 16-bit words. Word i of
a beat is ``{data[16i+7:16i], data[16i+15:16i+8]}``. MSDU starts are 16-byte aligned and every TCP
start offset is even, so the word parity is the MSDU byte parity. A byte in the TCP mask without its
partner (the last byte of an odd-length segment) counts as the high byte of a word with a zero low
byte.

For each MSDU the slice sums the TCP lanes into T and the payload lanes into P. The verdict is good
when ``fold(T + pseudo) == 16'hFFFF``. The parser supplies ``pseudo`` (source, destination, zero and
protocol 6, TCP length), ``tcp_run = ~C + ~Lt`` and, for IPv4, ``ip_run = ~Ci + ~L``, where C is the
TCP checksum field, Lt the TCP length, Ci the IPv4 header checksum field and L the IPv4 total length.

Because the first segment's checksum already covers its own payload, ``~C + ~Lt`` is the sum of the
pseudo-header without its length, the TCP header without its checksum and the first payload. The
context therefore keeps:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - event
     - update
   * - open
     - ``csum_run = tcp_run``, ``bytes = pay_len``, ``first_len = pay_len``,
       ``next_seq = seq + pay_len``, ``stamp = now``, ``ip_run`` into ``src[127:112]`` for IPv4
   * - merge
     - ``csum_run += bytes odd ? swap(P) : P`` (``bytes`` before this merge), then
       ``bytes += pay_len`` and ``next_seq += pay_len``
   * - flush
     - ``Lt' = hdr_len - 8 - ip_hdr_len + bytes``, TCP checksum ``~fold(csum_run + Lt')``, IPv4 total
       length ``20 + Lt'`` and header checksum ``~fold(ip_run + 20 + Lt')``, IPv6 payload length
       ``Lt'``, aggregate length ``hdr_len + bytes``

Adding P at open would count the first payload twice. The swap of P for an odd byte offset follows
from the byte-order independence of the sum (*Computing the Internet Checksum*, section 2).
The rewrite is needed only when the aggregate holds two or more segments (``bytes > first_len``).
Its fields lie at MSDU offsets 10 (IPv4 total length), 18 (IPv4 header checksum) and 44 (TCP
checksum) for IPv4, and 12 (payload length) and 64 (TCP checksum) for IPv6, high byte first.

Command queue
-------------

Each slice sends one ordered stream of commands to the writer on ``cmd_``, driven from the head
register of a queue of ``FLUSH_DEPTH`` entries (parameter, legal 4 to 16). Because the decision
waits for as many free entries as it can write, every legal depth is safe. ``rtl/gro_slice.sv`` sets
it to 4, the legal depth nearest the planned 22,000 slice cells. The run record *Slice synthesis and
the flush depth* gives 42,745 cells at depth 4, 43,452 at 8 and 46,574 at 16, so no depth comes near
the plan. Both ends number the ``out_`` beats modulo 256 from reset, and that number is the beat's
ring index.

The fields of a command (``gro_cmd_t``) are given in *Richelieu-GRO interface*, section Slice
ports.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - decision
     - commands, in order
   * - open
     - WRITE (whole MSDU, ``src_off`` 0, ``len`` = byte count, ``dst_off`` 0)
   * - merge
     - WRITE (``src_off = hdr_len``, ``len = pay_len``, ``dst_off = hdr_len + bytes``)
   * - lone delivery
     - WRITE (whole MSDU), ALONE
   * - flush
     - FLUSH
   * - segment not merged into a hit
     - FLUSH of the old aggregate, then the segment's own commands

A decision writes at most three entries. Every MSDU's beats are freed by exactly one WRITE, and an
MSDU owned by another slice never enters this slice's ``out_`` stream. For a merge that flushes
(PSH, SHORT), a FLUSH follows the WRITE.

A FLUSH reports ``csum_ok`` = 1 (every segment in an aggregate passed), ``merged`` when it holds two
or more segments, and the flow hash. An ALONE reports the segment's own verdict (0 for class 2), the
error flag, and ``bypass`` for class 2. For an MSDU with the error flag the verdict is the same check
over the TCP bytes delivered, with a malformed last beat counted as 16 bytes.

Host writer
-----------

The egress buffer is four ``fakeram_256x128`` banks (``u_egress0`` to ``u_egress3``), 1,024 beats in
all, holding one 256-beat ring for each slice. Beat n of ring q is in bank n mod 4 at row
q * 64 + n / 4. The writer registers each slice's beats at its input, because the slices are
placed across the die from the banks, and takes one beat a cycle from each slice into a small skid
buffer. ``out_ready`` is a credit signal from the writer, high while the slice's ring has room for
16 more beats beyond those in flight. A beat counts against the ring from the cycle it reaches the
writer, ahead of the input register. Since the largest MSDU is 144 beats, one MSDU always fits its ring.

Each bank makes one access a cycle. A read goes first, and a write that meets it waits in the bank's
two-entry buffer, from which reads are forwarded. When that buffer is full, the write takes the bank
and the read waits a cycle. A step that reads two banks moves on only when both read in the same
cycle, and a bank whose read could go ahead reads anyway and reads again with the other. The buffer
is needed because a merging stream puts every payload beat in one bank at a fixed phase. The
full-buffer rule is needed because reads queued for a single bank, with input still writing it every
fourth cycle, would otherwise overflow the buffer.

The realigner copies ``len`` bytes from MSDU offset ``src_off`` to buffer offset ``dst_off`` at any
alignment, reading the two banks that hold adjacent source beats in one cycle. A WRITE's first bank
read is issued from the command register, and a command whose beats have not all reached the ring
waits for them. The write engine issues the copy as INCR bursts of 16-byte beats with exact strobes,
no burst crossing a 4 KB boundary. The buffer address is ``BUF_BASE + buf_id * 65536``. The
bursts of the four queues are taken one at a time in round-robin order. A queue sees its grant a
cycle after its burst is taken, and its write slot and completion head show their next burst, step
or entry in the cycle after the grant. In the grant cycle the completion head just served is
passed over. The write slot also presents, from registers, the burst that it will show after the
grant: the rest of its write, or the first burst of a write that waits in the pending register.
That burst can be taken in the grant cycle, so a one-beat burst leaves no gap in W before the next
burst of its queue. Whether it can be taken is registered from the slot and the pending register
as they will stand after the edge, and its fields are loaded on the edge after each slot load and
also on the edge that the slot takes a write from the pending register. A WRITE that reaches the
pending register can therefore follow in the next cycle, and so can the rest of a write after a
one-beat first burst taken in the cycle the slot took that write. A write taken from ``cmd_`` in
the grant cycle is shown in the cycle after.

Each queue takes one command a cycle, because its ready is registered and must hold for either
kind of command. A WRITE that arrives while the previous write is still being issued waits in a
pending register, and the write slot takes the next WRITE in the cycle its last burst is granted.
No command is taken while a WRITE waits there, except in the cycle the slot takes it. The ready
for that cycle is raised when the issue stage takes the slot's last burst, which it reports to the
queues a cycle ahead of the grant. A queue's data burst goes ahead of its own rewrite or
completion, so a segment's first beat does not wait behind its flow's flush. Once two or more
completions wait they go ahead of a write's first burst, but never ahead of its later bursts, so
that the write ends and the pending register frees as early as it can. Both rules matter because
the slice's command queue refills two entries at a time on every other cycle, so each command
cycle that the writer loses costs the slice two.

Copies are split into bursts at 256-byte address blocks, and a split costs no W cycle, wherever
``BUF_BASE`` stands in its block. Only a write's first burst can start inside a block, and when it
is a single beat the rest of the write is presented in its grant cycle.

Rewrites and completion entries wait in a completion queue of five entries for each slice and
leave in command order. A rewrite is issued once every data write of its aggregate has its B response. A completion
entry is issued once every data write of its aggregate or MSDU has its B response and, when there is
a rewrite, once the rewrite's own B response has arrived. AXI does not order writes to different
addresses before the first one is answered, so without that wait the completion could reach the host
before the header it announces. The writer registers each B response before its queue counts it,
and a head that waits for that response alone is requested in the cycle it is counted. Data writes
never wait for rewrites or completions, so a segment's first beat is not delayed by its flow's
flush. Each queue uses one AXI ID, so its B responses return in issue order. A B error stops that
queue, an R error stops the fetcher, and each sets its status bit. A full completion ring stops
that queue's completions until the host frees entries.

The command model fixes two further rules (*Richelieu-GRO models*, rules M7 and M8). First, a
completion entry waits for every data write that the writer took before it, including a WRITE
taken from ``cmd_`` that is not yet on AW. ``rtl/gro_writer_queue.sv`` reaches this by another
route. A FLUSH or ALONE taken while a WRITE of its queue is still being issued, or in the cycle the
slot takes a WRITE from the pending register, takes its count of AW bursts when that WRITE's last
burst is granted. No other command is taken while a WRITE waits in the pending register, so the
count covers every earlier write. The entry waits until the B responses reach that count. The
outcome is the rule's, but the model does not check this form of it. Second, the writer keeps its own index of the next completion entry, which runs ahead of
``CQ_PROD`` by the entries still waiting for their B responses (three at most). The entry is written
at that index, the ring is full when the index plus one equals ``CQ_CONS`` modulo ``CQ_SIZE``, and
``CQ_PROD`` advances at each entry's B response. The RTL does this as the model does. A test on
``CQ_PROD`` instead would let an entry overwrite one the host has not read once two entries are
outstanding. The next head may issue its rewrite before the previous entry has its B response (M9).

The free-buffer fetcher reads the host's free ring over AR/R (eight ids a beat) into ``u_freebuf``
(``fakeram_256x64``, four ids a word, a circular cache of 1,024 ids) and hands ids to the slices in
turn on ``buf_``. An id that a slice gives back waits in one register of the fetcher and is placed
before the cache's next id. ``FREE_CONS`` counts the ids placed from the cache, so an id given back
is not counted again. When the cache is cleared the fetcher rewinds to ``FREE_CONS`` and fetches
again, and an id given back is kept.

``quiet`` is high when every queue's commands, data writes, rewrites and completions are done and
no AXI transaction is outstanding. It serves the barrier and the idle status bit.

Throughput
----------

The block accepts one beat every cycle while merging keeps the W beats below the ingress beats,
because a merged segment writes only its payload. Back-to-back 64-byte segments of one flow to one
slice use one lookup slot every four cycles, so they run without backpressure. A segment of n beats
that does not merge costs n + 1 W beats (its MSDU and its completion), plus two or three for a
rewrite when it ends an aggregate of two or more. The 256-beat ring absorbs that excess for about 256
such segments in a row, after which such a stream is accepted at n beats in n + 1, and a stream of
mixed lengths at the sum of n over the sum of n + 1. MSDUs of one beat to a single slice are
accepted at one in two cycles, because each takes a slot. A barrier stops the input until every
queue is quiet.

The ``workload`` run measures acceptance, beats accepted over cycles, in seventeen phases. The first
three count from the first offer. Once the egress ring has filled, the input of the lone and PSH
streams runs in bursts as the ring's credit returns, so these count between the last beats of two
MSDUs from the phase's middle on that each end a burst (a stall follows and none precedes), where
the ring stands at the same point of its credit. The run fails when one of them takes more than
n + 1 cycles for each n-beat MSDU. A ``BUF_BASE`` of 0xF0 into a block costs most in bursts,
because every copy of two or more beats to buffer offset 0 then starts with a single beat. At 0xE0 a
three-beat copy is split into two beats and one, so its last burst is a single beat as well. The
lone and PSH streams are measured at both, and a split costs them no W cycle.

The last four phases mix one-beat lone MSDUs with longer ones: with split copies in the first
three, and three in a row with a two-beat copy that is not split in the last. The bench holds
``wready`` low until ``s_axis_tready`` has been low for 300 cycles, so that the egress ring starts
full, and from
200 cycles after ``wready`` rises it counts between two accepted beats that each end a burst of
input at the same place in the turn of lengths, so that the window holds whole turns. The bound is
a turn's beats over its beats plus MSDUs. All figures are from run ``workload`` of ``make bench``
with ``FLUSH_DEPTH`` 4, on the RTL of commit 17d53ff.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - phase
     - figure
     - measured
   * - merging 64-byte segments of one flow
     - ``stream_accept_pct``
     - 100
   * - non-merging segments with PSH (4 beats each)
     - ``psh_accept_pct``
     - 82.5, against the n in n + 1 bound of 80
   * - peak window, 1,024 minimum segments over 640 flows
     - ``peak_accept_pct``
     - 95.6
   * - lone frames of one beat to slice 0
     - ``lone1_accept_pct``
     - 50.0, against 50
   * - lone frames of two beats
     - ``lone2_accept_pct``
     - 66.7, against 66.7
   * - lone frames of three beats
     - ``lone3_accept_pct``
     - 75.0, against 75
   * - lone frames of four beats
     - ``lone4_accept_pct``
     - 80.0, against 80
   * - PSH segments of eight flows (4 beats each), ``BUF_BASE`` on a 256-byte block
     - ``psh8_accept_pct``
     - 80.0, against 80
   * - the same with ``BUF_BASE`` 0xD0 into a block, each copy split into 3 and 1 beats
     - ``psh8_split_accept_pct``
     - 80.0, against 80
   * - the same with ``BUF_BASE`` 0xF0 into a block, each copy split into 1 and 3 beats
     - ``psh8_last_beat_accept_pct``
     - 80.0, against 80
   * - lone frames of four beats with ``BUF_BASE`` 0xF0 into a block
     - ``lone4_last_beat_accept_pct``
     - 80.0, against 80
   * - lone frames of two beats at 0xF0, each copy split into 1 and 1 beats
     - ``lone2_last_beat_accept_pct``
     - 66.7, against 66.7
   * - lone frames of three beats with ``BUF_BASE`` 0xE0 into a block, split into 2 and 1 beats
     - ``lone3_last_two_accept_pct``
     - 75.0, against 75
   * - lone frames of one and two beats in turn at 0xF0, each two-beat copy split into 1 and 1
     - ``mix12_last_beat_accept_pct``
     - 60.0, against 60
   * - lone frames of one and three beats in turn at 0xE0, each three-beat copy split into 2 and 1
     - ``mix13_last_two_accept_pct``
     - 66.7, against 66.7
   * - lone frames of one, one and two beats in turn at 0xF0
     - ``mix112_last_beat_accept_pct``
     - 57.1, against 57.1
   * - lone frames of one, one, one and two beats in turn, ``BUF_BASE`` on a 256-byte block
     - ``mix1112_aligned_accept_pct``
     - 55.6, against 55.6

W is busy in every cycle of the lone, PSH and mixed windows, so their figures stand at the bound
with no margin.

Latency
-------

The bound is 16 cycles from a segment's last beat at ``s_axis`` to its first W beat at ``m_axi``,
without contention. The worst case is a segment whose descriptor completes on its last beat (a
minimum IPv6 segment of 69 bytes in five beats, an IPv4 pure ACK, or a minimum IPv4 segment with
timestamps), decided at the late slot parity, behind a FLUSH of its own flow. The count below starts
with the last beat accepted at ``s_axis`` in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - where the segment is
   * - 1
     - last beat in the parser's input register, descriptor completed
   * - 2
     - beat and descriptor in the parser's output registers
   * - 3
     - beat and descriptor in the spine register, at the slice's west pins
   * - 4
     - slice input registers, last checksum lanes summed, L0 at the early parity
   * - 5
     - L0 at the late parity, verdict formed
   * - 6 to 9
     - L1, L2, L3 (verdict already present), D
   * - 10
     - W, FLUSH and WRITE (and ALONE) enter the queue
   * - 11
     - FLUSH on ``cmd_``
   * - 12
     - WRITE on ``cmd_``
   * - 13
     - WRITE in the writer's command register, first bank reads issued
   * - 14
     - read data into the realigner register
   * - 15
     - realigned beat into the W output register
   * - 16
     - first W beat at ``m_axi``

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - ``s_axis`` input register, parser output register, spine register
     - 3
   * - slice, input register to the command on ``cmd_``
     - 7, or 8 at the late parity
   * - a FLUSH ahead at the queue head
     - 1
   * - transport into the writer's command register
     - 1
   * - bank read, realign, W output register
     - 3
   * - worst case
     - 16

Without a FLUSH ahead the same segment takes 14 or 15 cycles, and a segment whose descriptor
completes one beat before its last (a minimum IPv4 segment without options) takes one cycle less.
The worst case meets the bound with no reserve. A descriptor one cycle late, or a fourth cycle
between the writer's command register and the W pins, would take it to 17. The ``latency`` run
measures every segment kind at both parities and prints ``FIGURE latency_cycles``. It measures 16
cycles with ``FLUSH_DEPTH`` 4 (*Slice synthesis and the flush depth*), so any change on this path
must keep the count unchanged.

Floorplan and clocking
----------------------

Size
~~~~

Both levels came out of synthesis far above their planned logic, so the floorplan figures below
differ widely from the plan. Cell counts are standard cells without macros.

.. list-table::
   :header-rows: 1
   :widths: 26 14 24 12 24

   * - level
     - planned
     - synthesized
     - limit
     - run record
   * - ``gro_slice``
     - 22,000
     - 42,745 (about twice)
     - 66,000
     - *Slice synthesis and the flush depth*
   * - ``gro_top``, own logic
     - 14,000
     - 45,915 without buffers and ties, over three times
     - 42,000
     - *Top placement*

The top's own logic is over its limit, which is open.

Slice
~~~~~

The slice core is sized from its cells and macros at 54% utilization with a height of 1.5 times
the width, rounded up to whole sites and rows, and the outline adds a 1.08 um margin on each side.
``flow/gro_slice/floorplan.tcl`` applies the rule to the synthesized netlist. The planned column
is the derivation from the planned cell count, and the implemented column is slice placement 6
(*Slice placement: stitching, repair and first timing*).

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - quantity
     - planned
     - implemented
     - basis
   * - cell area
     - 2,860 um2
     - 7,512 um2
     - 22,000 cells at about 0.13 um2, then the synthesized netlist
   * - macro area
     - 3,473 um2
     - 3,473 um2
     - two 33.25 x 46.80 um key SRAMs and one 16.72 x 21.60 um state SRAM
   * - core
     - 88.452 x 132.84 um
     - 116.48 x 174.96 um
     - (cells + macros) / 0.54 at 1.5 to 1, 54.8% after placement and repair
   * - outline
     - 90.612 x 135.00 um
     - 118.64 x 177.12 um
     - core plus the margins
   * - lookup channel
     - 15.95 um
     - 44 um (43.98)
     - core width less the two key SRAMs and a 3 um halo on each pin edge

The key SRAMs sit across the north band against the core's top edge, flush with its west and east
edges, with 3 um halos and their pins facing the lookup channel (``u_key0`` MY at the west,
``u_key1`` R0 at the east). ``u_state`` (R0) is placed under ``u_key1`` against the east edge, two
halos lower, with its pins facing west. The channel (44 x 46.8 um, about 2,060 um2) holds the SRAM
input registers and the L1 registers, the hold buffers on the SRAM inputs, and the compare and
forward select. Stages L2 to W sit in the band south of the macros, and the beat path runs west to
east through that band. Every macro keeps R0 or MY, so its pins stay on a vertical edge and are
reached on M4.

Every signal pin is in the south band, between 1 um above the core's lower edge and the halo under
``u_state`` (2.08 to 98.62 um from the outline's lower edge), on M4 and M6. Ingress, header,
register, clock, reset and scan pins are on the west edge, and the ``out_``, ``cmd_`` and ``buf_``
pins on the east edge. The slice routes signals on M2 to M6.

Top
~~~

The top stacks the four slices north to south, ``u_slice0`` at the north. The parser and the
spine registers sit in a west column beside the MAC pins. The writer sits in an east column, with
the egress banks and ``u_freebuf`` stacked against the east edge (R0, pins facing west) and
centred on the stack, beside the AXI pins. Registers, BIST, synchronizers and the APB and test pins
sit in a south band. The top routes signals on M2 to M7, and M8 and M9 carry power only.

``flow/gro_top/floorplan.tcl`` sizes each column from the larger of two needs: the area of its
units as synthesis reports them, at 54%, and the slice pins it must carry past its busiest point on
M3, M5 and M7 at 35% of their tracks. The slice pitch is the slice height plus at most the 12 um
channel limit, rounded down to a 1.728 x 4.32 um grid that is common to the rows, the sites and
every signal track, so the abstract's pins land on the top's tracks. At half the tracks, global
routing overflowed in both columns. The east column adds the two needs instead, because the
writer's cells crowd along the bank column and its own buses to the banks come on top of the slice
buses. The implemented column is top placement 15 (*Top placements 14 to 16*).

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - quantity
     - planned
     - implemented
     - basis of the implemented figure
   * - slice pitch
     - 146.88 um
     - 185.76 um
     - 174.96 um slice plus the channel, on the 4.32 um grid
   * - channel
     - 11.88 um
     - 10.80 um
     - pitch less the slice height
   * - west column
     - 23.98 um
     - 57.02 um
     - routes of the 630 west slice pins (56.0 um), wider than the parser's and spine's cells need
   * - east column
     - 33.25 um
     - 77.76 um
     - routes of the 343 east slice pins (30.5 um), the writer's cells at 54% over the bank column's
       height, the 16.72 um banks and two halos
   * - south band
     - 22.14 um
     - 12.96 um
     - 1,529 um2 of register, BIST and synchronizer cells at 54% across the core
   * - die
     - 150.00 x 600.00 um
     - 254.18 x 747.36 um
     - columns and slice wide, south band and stack tall, 1.08 um margins
   * - utilization
     -
     - 52.4%
     - cells and macros over the core

No placement region is set for the local address table (1,040 flops of the register block),
which the parser reads whole. Its APB read is registered apart from the other local registers, so
the table's read mux ends in a register beside the table and the result crosses the die in the
next cycle.

Bumps lie on a 50 um grid at (25 + 50i, 25 + 50j) um of the die, VDD where i + j is even and VSS
where it is odd. Because the slice pitch is not a multiple of 50 um, each slice meets the grid at
its own offset. The table below is taken from the placed slice origins of top placement 15.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 50

   * - slice
     - origin (um)
     - offset to grid (um)
     - bump rows over the outline, height above its south edge (x = 75 column)
   * - ``u_slice0``
     - (58.104, 571.320)
     - (33.104, 46.320)
     - VDD at 3.68, VSS at 53.68, VDD at 103.68, VSS at 153.68
   * - ``u_slice1``
     - (58.104, 385.560)
     - (33.104, 10.560)
     - VSS at 39.44, VDD at 89.44, VSS at 139.44
   * - ``u_slice2``
     - (58.104, 199.800)
     - (33.104, 24.800)
     - VSS at 25.20, VDD at 75.20, VSS at 125.20
   * - ``u_slice3``
     - (58.104, 14.040)
     - (33.104, 39.040)
     - VSS at 10.96, VDD at 60.96, VSS at 110.96, VDD at 160.96

The offset is the slice origin less the nearest bump position below and west of it, modulo 50 um.
Each step down the stack moves the slice 14.24 um north against the grid. The bump columns at
x = 75, 125 and 175 lie over every slice, 16.90, 66.90 and 116.90 um from its west edge, and the
x = 125 bump of each row has the opposite polarity. The x = 25 and x = 225 columns lie 33.10 um
west and 49.66 um east of the slices.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The 254.18 x 747.36 um die holds 5 x 15 bumps, 38 VDD and 37 VSS. The slice grid is M1 and M2 rails, M5
and M6 straps at 5.4 um over the whole outline, and M4-to-M5 grids over the SRAMs, with the M6
straps as its supply pins. Since the straps span the slice, the top's M7 reaches them at every
crossing whatever the slice's offset. The top grid was sized by the first IR run (*Top grid and
static IR drop*) and is set in ``flow/gro_top/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - layer
     - straps
     - pitch
     - where
   * - M1, M2
     - 0.018 um rails
     - 0.54 um
     - top's own rows
   * - M5
     - 0.12 um
     - 2.7 um
     - top's own rows, twice the slice's density
   * - M6
     - 0.288 um
     - 2.7 um
     - top's own rows, twice the slice's density
   * - M7
     - 0.544 um
     - 5.4 um
     - whole die, joined to the slices' M6 straps where it crosses them
   * - M8
     - 2 um VDD and VSS pairs
     - 6.25 um
     - whole die, one pair centred under every bump row
   * - M9
     - 2 um VDD and VSS pairs
     - 6.25 um
     - whole die, one pair centred under every bump column, fed at the bumps

The limit is 3% of 0.7 V per rail at 1.25 times the peak workload's power. Static drop scales
with power, so the limit at the workload's power is 2.4%, shared as 0.4% (2.8 mV) inside the slice
and 2.0% (14 mV) for the top grid up to the slices' pins. The drops of the two levels add, and the
slice's share must hold at all four offsets because its grid is the same in each. M8 and M9 are at
their widest legal strap, so only their pitch was free, and the M5 and M6 pitch in the top's rows
was halved because the parser's and writer's rows were the worst places.

SRAM power is the specification's estimate for each macro (4 mW for ``fakeram7_64x256``, 2 for
``fakeram7_128x64``, 5 for ``fakeram_256x128``, 3 for ``fakeram_256x64``), 63 mW in all. The kit's
fakeram views carry a placeholder clock energy of 1.345 pJ an edge for every size, so they are read
through a view without that power, built at run time.

The first IR run on top placement 4 gives the figures below. They are estimates. Power was taken at
TT from the SRAM estimates, each slice at its SRAMs' 10 mW plus the 30.6 mW logic power of its own
placement, and the top's cells at the timer's default activity, because no workload activity
exists yet. The 272 mW is more than twice the planning figure of 118 mW.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 22 38

   * - rail
     - power
     - worst drop
     - at 1.25 times power
     - at the slices' pins
   * - VDD
     - 272 mW
     - 1.03%
     - 1.29%
     - 7.2 mV, 1.03% (``u_slice2``)
   * - VSS
     - 272 mW
     - 1.36%
     - 1.70%
     - 5.7 mV, 0.81% (``u_slice0``)

Both rails are within the top's share of 2.0%. The slice's own drop has not been analysed, the
grid has not been routed or checked by DRC, and the ``ir`` check of ``signoff`` has not been run,
because it needs the workload's activity on the final netlist.

Clocks
~~~~~~

``clk`` enters at the west edge at mid-height and ``pclk`` at the south edge. Each level builds its
own tree, and the top balances its tree to the slices' ``clk`` pins with their insertion delay.
Every crossing between the levels runs from a register to a register, because the slice registers
its ports and the spine and writer register theirs. Clock gates are ICG cells with ``scan_en`` on
SE. The only crossings between ``clk`` and ``pclk`` are the register handshake, whose data are held
until acknowledged, and the two reset synchronizers, each bounded by one core period.

Test
----

Scan uses SDFH flops with synchronous reset or none, stitched after placement, with 21 chains. Chains
0 to 15 are the slices' (chain j of slice k is 4k + j), 16 to 19 are the top's ``clk`` chains and 20
is the top's ``pclk`` chain. ``scan_en`` and ``test_mode`` reach the slices unregistered, as buffered
nets under case analysis at both levels. A pipeline flop on a chain runs on that chain's clock and
counts in its length. In top placement 4 chains 16 to 19 hold 2,664 or 2,665 flops each and chain
20 holds 92 (*Top placement*).

Each chain takes the flops of one clock branch (the net on their clock pins, behind one clock gate
or none) together, and the branches follow each other by distance. The tree balances a branch
closely but two gates' branches only to within about 80 ps, so a link between branches needs hold
delay. Ordering by location alone left 6,199 chain links ending in hold buffers in the slice
(*Slice scan order by clock branch*).

Memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) with the
all-zeros and all-ones background over every word of the 17 macros. ``gro_mbist`` tests one memory
of its level at a time, and the top starts its own engine and the four slices' together. At one
operation a cycle the top's 1,280 words take about 12,800 cycles (11.4 us), which bounds the run,
while a slice's 256 words take about 2,560. The test window reads and writes any word of any macro
over APB. BIST and the window are refused unless the block is idle, and leaving either clears every
context valid bit and the free-buffer cache, so no live state is taken from a macro that test has
written. The writer stops its own bank reads with a copy of the test enable that follows it by one
cycle, because the enable comes from the register block across the die. This holds only because
test is entered and left while the writer is idle. An assertion in the writer, checked in every
bench run, requires that no bank read is requested while either copy is high.

Verification
------------

The Python reference model (``model/``) parses MSDUs, applies the merge and flush rules and gives
every completion entry and the contents of every host buffer. Where a rule leaves a choice (the cause
among several that apply, the length of a malformed MSDU within its last beat) it accepts any legal
outcome.

Two Murphi models, run by ``make model`` outside CI, were checked before the slice RTL was written.
``gro_cmd.m`` covers the command protocol between a slice and the writer (order of flushes, writes,
B responses, rewrites and completions, ring fullness, buffer ownership). ``gro_pipe.m`` covers the
slice pipeline cycle by cycle (reads, forwarding, write-back, the sweeper and the decision wait).
Both pass, ``gro_cmd.m`` with 4,263,084 states in 159 s and ``gro_pipe.m`` with 2,835,257 states
in 110 s. Their sizes, what they leave out and the rules M1 to M9 that they fix are given in
*Richelieu-GRO models*. The sections Slice pipeline and Host writer above state where the RTL
departs from those rules.

The self-checking testbench drives the top level and is also the slice's bench (instance
``dut.u_slice0``). It scores every completion and buffer against the reference model. Each run
prints ``BENCH PASS`` last when it passes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``workload``
     - merging 64-byte segments (``FIGURE stream_accept_pct``), then a full window of 1,024 minimum
       segments over more than 512 flows between ``FIGURE peak_start_ns`` and
       ``FIGURE peak_end_ns``, the power window, then streams of lone frames of one to four beats,
       of PSH segments with ``BUF_BASE`` on and off a 256-byte block, each held to n beats in
       n + 1, and of one-beat lone frames between split copies, held to the sum of n over the sum
       of n + 1 (section Throughput)
   * - ``latency``
     - every segment kind at both slot parities, with and without a flush ahead
       (``FIGURE latency_cycles``)
   * - ``merge``
     - every merge and flush cause, same-flow segments with no bubble, checksum failure, three flows
       in one set, a new flow in a full set evicting the way not merged last, the 64 KB limit in
       slices 0 and 3, age timer, window, ECN (IPv4 and IPv6) and TCP option cases. Merging
       64-byte segments of one flow, and of two flows of one set in turn, must be taken in slices 1
       to 3 with ``s_axis_tready`` never low. Segments of 1,200 bytes in four merging flows, IPv4
       and IPv6 with timestamps, have a payload word sum, a TCP word sum or both whose first fold
       (low 16 bits plus the rest) carries past 16 bits; the TCP sums of two of the flows fold to
       0x20 through their source addresses.
   * - ``evict``
     - eviction burst with ``awready`` and ``wready`` held low and a full command queue
   * - ``malformed``
     - oversize, missing ``tlast``, ``tkeep`` gap, bypass, IPv4 options, IPv6 extension header and
       fragment barriers, barriers short of their IP length, segments of exactly 144 beats that
       merge (full and partial last beat) and one of 145 that is cut, short MSDUs straight behind
       one whose owner is learnt late, IPv6 destinations equal to a local entry in their low 32
       bits alone, and MSDUs that end in the beat completing their destination address, which go
       to the slice of the address hash
   * - ``buffers``
     - 256 posted buffers and 300 flows with the age timer on, then slice 0 spending every id
       outside its 128 open contexts, the other slices' included, while the host posts none, where
       every aggregate must be flushed within two sweeps. After a core reset, 40 ids in a ring of
       48 with the age timer off carry 2,000 segments of 1 to 100 bytes over 120 flows in the four
       slices, and after another, 20 ids in a ring of 24 with ``AGE_TICK`` 96 and ``AGE_LIMIT`` 2
       carry 600 PSH segments of four flows of slice 2. No beat may wait 8,000 cycles. Then, with
       the host posting none, lone MSDUs to slice 0 must spend every id the block holds within two
       sweeps, with ``FREE_CONS`` equal to ``FREE_PROD`` after.
   * - ``axi``
     - backpressure, B and R errors, full completion ring, delayed rewrite B response, all payload
       beats in one bank with ``wready`` low
   * - ``bist``
     - ``CTRL.run`` cleared 20 beats into a 128-beat MSDU, which must be taken whole and delivered
       before ``STATUS.idle`` while the MSDU behind it waits, then the last eight beats of every
       egress ring read back through the test window, BIST of the top with the slices and of slice
       0 alone, each within ten March C- operations a word, BIST and the test window refused during
       traffic, traffic scored after
   * - ``apb_reset``
     - ``presetn`` alone mid-traffic, released at four phases against ``clk``, access in the first
       ``pclk`` cycle after, access during core reset, every byte-enable pattern on a whole word at
       the top and in each slice
   * - ``core_reset``
     - ``rst_n`` alone mid-MSDU with the MAC reset too, first access after, both resets at minimum
       length alone and together, from a random state and in each cycle of an APB transfer. The
       first access starts in the first ``pclk`` cycle after the release of ``rst_n``, alone and with
       ``presetn``, at 32 phases of ``pclk``, and must read ``ID`` with no error. A write during
       ``rst_n`` must end with ``apb_pslverr`` after the hold of four cycles, and writes that start
       one to eight ``pclk`` cycles before the release must either do that with no effect or complete
       and take effect, both outcomes being seen. After ``rst_n`` mid-MSDU, and after both resets
       in mid-traffic, ``BIST_STATUS`` and each slice's BIST fields in ``SSTATUS`` read 0.
   * - ``random``, seeds 1 and 2
     - mixed random traffic scored against the reference model, with the free ring of seed 2 at
       an address with bit 39 set
   * - ``egress``
     - all four rings filled while ``wready`` is held low and then slow, and a second
       ``gro_writer_egress`` alone taking beats from up to four slices at once, where the egress
       pick monitor must decide ties at every skid level and every bank write must land at its
       ring position (``make bench`` only)

Every run also checks that ``m_axi_bready`` rises at the second ``clk`` edge after ``rst_n`` is
released, and that ``BUF_BASE``, ``FREE_BASE``, ``FREE_SIZE``, ``CQ_BASE`` and ``CQ_SIZE`` are
written only while ``CTRL.run`` is 0 and ``STATUS.idle`` is 1. In ``make bench`` a monitor bound to
the ports of ``gro_writer_egress`` also checks each bank's pick: a bank with a beat waiting writes
one every cycle unless the test port owns it, the fullest skid buffer wins, and a tie goes to the
first tied slice after the bank's last winner. In the top's runs the writer's input carries one
slice's beat a cycle, so the ties are met only in ``egress``. ``make bench-cases`` feeds these
checks bad inputs that must fail: ``BUF_BASE_LO`` written during traffic, and two mutants of the
picker that take the present round-robin pointer instead of the next one.

In ``make bench`` with ``FLUSH_DEPTH`` 4 all thirteen runs pass. The bench check of ``signoff`` runs the
first twelve, without the monitors bound inside the design. ``make bench-x`` runs all thirteen
again on a build that gives every explicit X of the RTL and the macro models a value when the
run starts, all ones and then random: a macro's read data is unknown after a cycle without
``ce``, and no output may depend on it. Builds that read those unknowns as zeros, as the plain
bench and the bench of ``signoff`` do, cannot show such a dependence. The measured figures are given in
sections Throughput and Latency.

Sign-off is the ``signoff`` command at each level, with the limits of ``signoff/gro_slice.limits.toml``
and ``signoff/gro_top.limits.toml``. The project's own checks add a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown after reset, flat timing
across the hierarchy and the floorplan check (``make floorplan-check``). The floorplan check passes
on both placed levels. The scan shift and four-state simulations are not in the repository yet,
and flat timing has not been run. Both levels have been placed but not routed, and neither is
signed off. The physical runs are recorded in ``runs/``.
