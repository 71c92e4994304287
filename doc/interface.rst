Richelieu-GRO interface
=======================

This document gives what is seen at the ports of ``gro_top`` and ``gro_slice``, in host memory and
in the registers, and the outcome wherever two requests meet on one address or resource. Byte 0 of a
128-bit beat is bits [7:0]. Inside packets the first byte on the wire has the lowest address, and
multi-byte packet fields are big-endian. Completion and free-ring entries are little-endian.

Top ports
---------

The budget is the part of the clock period taken outside the block (input and output delay, minimum
0). Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs load 5 fF. In ``shift`` every port but
``scan_en`` and ``test_mode`` is held to 4 ns at a 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 16 32

   * - port
     - dir
     - width
     - clock
     - edge
     - budget in ``func``
   * - ``clk``
     - in
     - 1
     -
     - west, middle
     - 888 ps period
   * - ``rst_n``
     - in
     - 1
     - async
     - west, middle
     - 888 ps to the synchronizer, and to the gated readies and valids together with their own budget
   * - ``pclk``
     - in
     - 1
     -
     - south
     - 5 ns period
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - 888 ps to the synchronizer
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west, middle
     - 400 ps
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west, middle
     - 400 ps
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - west, middle
     - 400 ps
   * - ``s_axis_tkeep``
     - in
     - 16
     - ``clk``
     - west, middle
     - 400 ps
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west, middle
     - 400 ps
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_awid``
     - out
     - 4
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_wdata``
     - out
     - 128
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_wstrb``
     - out
     - 16
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_bid``
     - in
     - 4
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_arid``
     - out
     - 4
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_rid``
     - in
     - 4
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - east
     - 445 ps
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - 2.5 ns
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - 2.5 ns
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 0 by case analysis, 1 in ``shift``, untimed
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 by case analysis, 1 in ``shift``, untimed
   * - ``scan_in``
     - in
     - 21
     - chain's clock
     - south
     - 100 ps, 4 ns in ``shift``
   * - ``scan_out``
     - out
     - 21
     - chain's clock
     - south
     - 100 ps, 4 ns in ``shift``

Scan chain k is ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 run through the slices (chain j of
``u_slice{k}`` is 4k + j) and shift on ``clk``, chains 16 to 19 are the top's ``clk`` chains and
chain 20 the top's ``pclk`` chain. The scan data ports are held static in ``func`` and are given only
100 ps there, which leaves the rest of the chain clock's period for their route across the die.
``scan_en`` and ``test_mode`` are timed in neither mode, and the tester must settle them before the
first shift edge.

Slice ports
-----------

Every port is in ``clk``, and every data port is registered inside the slice in both directions.
``scan_en`` and ``test_mode`` are buffered nets, never registered.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 8 52

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - west
     - core clock, synchronous reset from ``core_rst_n``
   * - ``slice_index``
     - in
     - 2
     - west
     - the slice's own number k, tied at the top for ``u_slice{k}``, compared with ``in_own``
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat, never refused
   * - ``in_data``, ``in_keep``, ``in_last``
     - in
     - 128, 16, 1
     - west
     - beat as received at ``s_axis``, ``in_keep`` forced to all ones on a malformed last beat
   * - ``in_tcp_mask``
     - in
     - 16
     - west
     - bytes of the beat in the TCP segment, padding excluded
   * - ``in_pay_mask``
     - in
     - 16
     - west
     - bytes of the beat in the TCP payload
   * - ``in_err``
     - in
     - 1
     - west
     - with ``in_last``: malformed, truncated or short
   * - ``in_own_valid``, ``in_own``
     - in
     - 1, 2
     - west
     - owning slice, valid from the beat where it is known, on every later beat and always with
       ``in_last``
   * - ``in_ready``
     - out
     - 1
     - west
     - credit: room for 16 more beats beyond those in flight
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 1, 357
     - west
     - descriptor (``gro_hdr_t``), one per owned MSDU, in MSDU order
   * - ``hdr_ready``
     - out
     - 1
     - west
     - credit: room for 16 more descriptors beyond those in flight
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - west
     - register request, ``reg_req`` high for one cycle and at least one cycle low between two
       requests (a request held high counts once), the other fields valid with the pulse
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - west
     - answer, ``reg_ack`` high for one cycle exactly two cycles after its request pulse, with
       ``reg_rdata``. A request that reads the window data must come at least three cycles after
       the request of a window read command.
   * - ``drain``
     - in
     - 1
     - west
     - flush every valid context
   * - ``drained``
     - out
     - 1
     - west
     - every context invalid, header FIFO, pipeline and command queue empty
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - west
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - west
     - four chains (``scan_out`` tied 0 and ``scan_in`` unread in RTL, stitched by the flow)
   * - ``out_valid``, ``out_data``, ``out_keep``, ``out_last``
     - out
     - 1, 128, 16, 1
     - east
     - the owned MSDUs' beats in order, one ring index each
   * - ``out_ready``
     - in
     - 1
     - east
     - credit: the slice's ring has room for 16 more beats beyond those in flight
   * - ``cmd_valid``, ``cmd_data``
     - out
     - 1, 176
     - east
     - command (``gro_cmd_t``) from the queue head register
   * - ``cmd_ready``
     - in
     - 1
     - east
     - the writer takes the command
   * - ``buf_valid``, ``buf_id``
     - in
     - 1, 16
     - east
     - free buffer id, valid and ready handshake
   * - ``buf_ready``
     - out
     - 1
     - east
     - the slice's eight-entry id FIFO has room
   * - ``buf_low``
     - in
     - 1
     - east
     - the writer's pool is low, so the sweeper flushes every context and the FIFO's ids are given
       back
   * - ``buf_wait``
     - out
     - 1
     - east
     - the segment at the decision has no buffer id
   * - ``buf_spare_valid``, ``buf_spare_id``
     - out
     - 1, 16
     - east
     - buffer id given back to the writer, valid and ready handshake
   * - ``buf_spare_ready``
     - in
     - 1
     - east
     - the writer takes the id given back

The credit signals are registered at both ends and ANDed at the top, so their senders count on a
round trip of up to 16 transfers. A beat or descriptor that arrives with no room is a design error
and is asserted against.

The descriptor on ``hdr_data`` (``gro_hdr_t``) has the fields below. Addresses and TCP fields keep
their wire order, with the first byte on the wire in the most significant byte. The sums are those
of *Richelieu-GRO specification*, section Checksum and header rewrite.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - [356:355]
     - ``kind``
     - class 0, 1 or 2
   * - [354]
     - ``v6``
     - IPv6 MSDU
   * - [353:348]
     - ``set``
     - context set, ``hash[7:2]``
   * - [347:345]
     - ``lidx``
     - lowest matching local address entry, 0 for class 2
   * - [344:217]
     - ``src``
     - source address. IPv6 fills [127:0] with its first byte in [127:120]. IPv4 fills [31:0] with
       its first byte in [31:24], and [127:32] are 0.
   * - [216:201]
     - ``sport``
     - TCP source port
   * - [200:185]
     - ``dport``
     - TCP destination port
   * - [184:153]
     - ``seq``
     - sequence number
   * - [152:121]
     - ``ack``
     - acknowledgement number
   * - [120:113]
     - ``flags``
     - TCP header byte 13
   * - [112:97]
     - ``window``
     - TCP window
   * - [96]
     - ``ts``
     - data offset 8 with options starting ``01 01 08 0A``
   * - [95:88]
     - ``hdr_len``
     - bytes of the LLC/SNAP, IP and TCP headers
   * - [87:76]
     - ``pay_len``
     - TCP length from the IP header less the TCP header, 0 if negative, at most 4,095
   * - [75:60]
     - ``pseudo``
     - pseudo-header sum
   * - [59:44]
     - ``tcp_run``
     - ``~C + ~Lt``
   * - [43:28]
     - ``ip_run``
     - ``~Ci + ~L`` for IPv4, 0 for IPv6
   * - [27:12]
     - ``hash``
     - flow hash for classes 0 and 1, address hash for class 2 with IP addresses, 0 without
   * - [11:0]
     - ``msdu_len``
     - MSDU length that the IP header gives, 8 + total length (IPv4) or 48 + payload length
       (IPv6), at most 4,095, and 0 when the MSDU has no usable IP header

Of a class-2 descriptor the slice uses only ``kind`` and ``hash``, and the other fields may hold any
value.

The command on ``cmd_data`` (``gro_cmd_t``) has the fields below. Fields that the op does not use
are 0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - [175:174]
     - ``op``
     - 0 WRITE, 1 FLUSH (completion of an aggregate, with optional rewrite), 2 ALONE (completion of
       a lone MSDU)
   * - [173:166]
     - ``ring_start``
     - WRITE: ring index of the MSDU's beat 0
   * - [165:158]
     - ``nbeats``
     - WRITE: MSDU beats in the ring (1 to 144), freed after the copy
   * - [157:146]
     - ``src_off``
     - WRITE: first MSDU byte to copy
   * - [145:134]
     - ``len``
     - WRITE: bytes to copy, above 0
   * - [133:118]
     - ``dst_off``
     - WRITE: byte offset in the buffer
   * - [117:102]
     - ``buf_id``
     - all: host buffer
   * - [101:86]
     - ``agg_len``
     - FLUSH, ALONE: bytes in the buffer
   * - [85]
     - ``rewrite``
     - FLUSH: write ``ip_len``, ``ip_csum`` (IPv4) and ``tcp_csum``
   * - [84]
     - ``v6``
     - FLUSH: field offsets of IPv6
   * - [83:68]
     - ``ip_len``
     - FLUSH with rewrite: IPv4 total length or IPv6 payload length
   * - [67:52]
     - ``ip_csum``
     - FLUSH with rewrite: IPv4 header checksum, 0 for IPv6
   * - [51:36]
     - ``tcp_csum``
     - FLUSH with rewrite: TCP checksum
   * - [35:24]
     - ``gso``
     - FLUSH: ``first_len``
   * - [23:20]
     - ``cause``
     - FLUSH, ALONE: completion cause
   * - [19:16]
     - ``flags``
     - FLUSH, ALONE: bit 0 csum_ok, bit 1 error, bit 2 bypass, bit 3 merged
   * - [15:0]
     - ``hash``
     - all: hash for the completion entry

Stream input
------------

``s_axis`` carries MSDUs, each ending with ``tlast``. A non-last beat carries 16 bytes, and the last
beat's ``tkeep`` is contiguous from bit 0. Other ``tkeep`` values, the 144-beat cut and short or
padded MSDUs are handled as in the specification's parsing rules. ``s_axis_tready`` is the registered
AND of every slice's ``in_ready`` and ``hdr_ready``, further ANDed with ``core_rst_n`` and with the
absence of a barrier wait, and between MSDUs with ``CTRL.run``. It can fall at any beat. The MAC is
reset with ``rst_n``, as AXI4-Stream requires, so no MSDU is split across a reset.

AXI master
----------

Every burst is INCR with 16-byte beats (``awsize`` and ``arsize`` 3'b100) and never crosses a 4 KB
boundary. Addresses are 16-byte aligned, and strobes mark exactly the bytes written. Burst lengths
are the writer's choice up to 256 beats, and a bench must accept any split of a copy that keeps these
rules.

.. list-table::
   :header-rows: 1
   :widths: 20 12 36 32

   * - request
     - ID
     - address
     - strobes
   * - data write of queue q
     - {2'b00, q}
     - ``BUF_BASE + buf_id * 65536 + dst_off`` rounded down to 16 bytes, onward
     - exactly bytes ``dst_off`` to ``dst_off + len - 1`` of the buffer
   * - header rewrite of queue q
     - {2'b00, q}
     - start of the buffer, beats holding the fields
     - exactly the 6 (IPv4) or 4 (IPv6) bytes rewritten
   * - completion of queue q
     - {2'b00, q}
     - ``CQ_BASE_q + 16 * i``, one beat, where i is the writer's own completion index
     - all 16 bytes
   * - free-ring read
     - 4'b0100
     - ``FREE_BASE + 16 * k``, whole beats inside the ring
     -

Once ``m_axi_rready`` is high during a free-ring read, it stays high until an R beat is taken.

A response with ``bresp[1]`` or ``rresp[1]`` set (SLVERR, DECERR) is an error. EXOKAY is taken as
OKAY. A B error stops queue q after its outstanding writes and sets ``STATUS.b_err[q]``. The queue
requests no burst from the cycle after the error response, and only the bursts that the writer took
from it up to that cycle, at most four, can still start (a data burst, a completion entry or part of
a header rewrite). With ``m_axi_awready`` high their AWs leave within five cycles of the response.
No other write of queue q starts until ``ERRCLR``. The write that failed is not repeated and the
completions are not changed. An R error discards that beat,
stops the fetcher and sets ``STATUS.r_err``. ``ERRCLR`` restarts them where they stopped.

Ordering within queue q:

* data writes are issued in command order,
* a rewrite is issued after the B responses of every data write of its aggregate,
* a completion entry is issued after the B responses of every data write of its aggregate or MSDU,
  and after the B response of its rewrite,
* completion entries are issued in command order,
* data writes never wait for rewrites or completions.

Write data follow the order of their AW requests. Between queues no order is promised, except that a
barrier MSDU's completion comes after every completion of the MSDUs ahead of it in all queues. The
AMBA AXI and ACE Protocol Specification, section Transaction ordering, gives the ID rules used here.

Host memory
-----------

A buffer is 64 KB at ``BUF_BASE + buf_id * 65536``. It receives the whole MSDU from offset 0, LLC/SNAP
included. An aggregate holds its first segment's headers, with the IP length, IPv4 header checksum
and TCP checksum rewritten when it has two or more segments, followed by every segment's payload in
order. A lone MSDU is written as delivered (a truncated MSDU as its first 2,304 bytes, a malformed one
up to and including its malformed beat as 16 bytes, a padded one with its padding).

Completion entry (16 bytes):

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - bytes
     - field
     - meaning
   * - 0 to 1
     - ``buf_id``
     - buffer written
   * - 2 to 3
     - ``length``
     - bytes in the buffer (``agg_len``)
   * - 4 to 5
     - ``gso``
     - first segment's payload length, 0 for a lone MSDU
   * - 6
     - ``cause``
     - low nibble, high nibble 0
   * - 7
     - ``flags``
     - bit 0 csum_ok, bit 1 error, bit 2 bypass, bit 3 merged, bit 7 phase, bits 6 to 4 zero
   * - 8 to 9
     - ``hash``
     - flow hash, the address hash of a bypass MSDU, 0 for an MSDU without IP addresses
   * - 10 to 15
     -
     - zero

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cause
     - name
     - the aggregate or MSDU was delivered because
   * - 0
     - ALONE
     - a segment was delivered alone
   * - 1
     - PSH
     - its last segment had PSH
   * - 2
     - SHORT
     - its last segment was shorter than its first
   * - 3
     - GAP
     - the next segment did not follow in sequence
   * - 4
     - CHANGE
     - the next segment had another acknowledgement, window or timestamp form
   * - 5
     - LIMIT
     - the next segment would pass 65,535 bytes
   * - 6
     - EVICT
     - a new flow took its context
   * - 7
     - AGE
     - the age timer ran out
   * - 8
     - NEXT_ALONE
     - the flow's next segment was delivered alone
   * - 9
     - LOW_BUFFERS
     - the slice held fewer than four free buffer ids, or the writer's pool was low
   * - 10
     - DRAIN
     - a barrier or a stop drained the slice

Completion ring of queue q: ``CQ_SIZE_q`` entries of 16 bytes from ``CQ_BASE_q`` (16-byte aligned).
The writer keeps its own index i of the next entry to write, which runs ahead of ``CQ_PROD`` by
the entries still waiting for their B responses (three at most). It writes entry i only while
``(i + 1) mod CQ_SIZE != CQ_CONS``, and advances ``CQ_PROD`` by one at each entry's B response, so
every entry below ``CQ_PROD`` is in memory. A host that polls the phase bit may see an entry before
``CQ_PROD`` passes it. The phase bit is 1 on the first pass through the ring after reset and
toggles at each wrap.
Sizes 2 to 65,535 are usable (a ring of one entry is always full).

Free ring: ``FREE_SIZE`` entries of 16-bit ids from ``FREE_BASE``, entry i at ``FREE_BASE + 2i``.
``FREE_BASE`` must be 16-byte aligned and ``FREE_SIZE`` a multiple of 8 (8 to 65,528), because the
fetcher reads whole beats of eight entries. The host writes ids at ``FREE_PROD`` and then advances
it. The ring is empty when ``FREE_PROD == FREE_CONS`` and must keep at least one entry empty. The
host may rewrite an entry only after ``FREE_CONS`` has passed it, because the cache can be fetched
again from ``FREE_CONS``.

Registers
---------

The APB slave starts a transfer on ``apb_psel`` alone and completes it when ``apb_pready`` is high,
within 16 ``pclk`` cycles. The ``clk`` side registers the request's address and then the read data of
a local register before it acts on a request, which adds two ``clk`` cycles to every access and
can add one wait cycle to the transfer. The acknowledge and read data of every slice are registered at the top before they are
used, so a single operation on a slice register takes four ``clk`` cycles from one request to the
next. The slice operations of a window command on a slice macro (20 with both command bits set) are
instead issued every second ``clk`` cycle without waiting for their acknowledges, with one more
cycle after the read command, and the transfer completes once the last of them is acknowledged.
Addresses are byte addresses of 32-bit words, and ``apb_paddr[1:0]`` is ignored.
``apb_pstrb`` enables the bytes of a write, also for W1S and W1C fields. Reserved addresses and
fields read 0. Writes to them and to read-only registers are ignored without an error. Every
register below is in ``clk`` behind the request and acknowledge handshake.

An access ends with ``apb_pslverr`` = 1, reads 0 and has no effect when:

* the ``clk`` side is in reset,
* it starts BIST or enables or disables a test window (``BIST_CTRL``, ``SCTRL``) while ``STATUS.idle``
  is 0, starts BIST while a window is enabled, or enables a window while BIST runs,
* it sets ``CTRL.run`` while BIST runs or a window is enabled,
* it writes ``WIN_CMD`` while the window is disabled or ``WIN_SEL`` is above 16.

A BIST start is ignored without an error by an engine whose BIST is already running, and a
``BIST_CTRL`` start while the top's engine runs starts no slice either.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4752_4F31
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] run (0 stops the input after the MSDU in progress and drains every slice), [7:4] queue
       enable, writes completions of queue q
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001 once settled
     - [0] idle, [7:4] B error of queue q, [8] R error, [15:12] completion ring of queue q full,
       [16] BIST busy, [17] BIST done, [18] BIST fail, [19] window enabled
   * - 0x00C
     - ``ERRCLR``
     - W1C
     - 0
     - [7:4] clear B error q and restart queue q, [8] clear R error and restart the fetcher
   * - 0x010
     - ``AGE_TICK``
     - RW
     - 1024
     - [23:0] cycles per age tick, copied to every slice
   * - 0x014
     - ``AGE_LIMIT``
     - RW
     - 4
     - [3:0] ticks, 1 to 8, 0 disables the age timer, copied to every slice
   * - 0x020
     - ``BUF_BASE_LO``
     - RW
     - 0
     - [31:0] buffer base bits 31:0, bits 3:0 read back as written and not used
   * - 0x024
     - ``BUF_BASE_HI``
     - RW
     - 0
     - [7:0] buffer base bits 39:32
   * - 0x030
     - ``FREE_BASE_LO``
     - RW
     - 0
     - [31:0] free ring base bits 31:0, bits 3:0 must be 0
   * - 0x034
     - ``FREE_BASE_HI``
     - RW
     - 0
     - [7:0] free ring base bits 39:32
   * - 0x038
     - ``FREE_SIZE``
     - RW
     - 0
     - [15:0] entries
   * - 0x03C
     - ``FREE_PROD``
     - RW
     - 0
     - [15:0] next entry the host writes
   * - 0x040
     - ``FREE_CONS``
     - RO
     - 0
     - [15:0] ids placed from the ring on the slices' ``buf_`` channels, modulo ``FREE_SIZE``. An
       id counts when it is placed, so up to nine a slice (its FIFO and its channel) are counted
       ahead of their use, and an id that a slice gives back is not counted again.
   * - 0x080 + 0x20q
     - ``CQ_BASE_LO``
     - RW
     - 0
     - [31:0] completion ring base bits 31:0, bits 3:0 read back as written and not used
   * - 0x084 + 0x20q
     - ``CQ_BASE_HI``
     - RW
     - 0
     - [7:0] completion ring base bits 39:32
   * - 0x088 + 0x20q
     - ``CQ_SIZE``
     - RW
     - 0
     - [15:0] entries
   * - 0x08C + 0x20q
     - ``CQ_CONS``
     - RW
     - 0
     - [15:0] next entry the host reads
   * - 0x090 + 0x20q
     - ``CQ_PROD``
     - RO
     - 0
     - [15:0] one past the last entry whose B response has arrived
   * - 0x100 + 0x20i
     - ``LADDR_W0``
     - RW
     - 0
     - [31:0] address bits 31:0 of entry i (0 to 7)
   * - 0x104 + 0x20i
     - ``LADDR_W1``
     - RW
     - 0
     - [31:0] address bits 63:32
   * - 0x108 + 0x20i
     - ``LADDR_W2``
     - RW
     - 0
     - [31:0] address bits 95:64
   * - 0x10C + 0x20i
     - ``LADDR_W3``
     - RW
     - 0
     - [31:0] address bits 127:96
   * - 0x110 + 0x20i
     - ``LADDR_CTRL``
     - RW
     - 0
     - [0] valid, [1] v6
   * - 0x300
     - ``BIST_CTRL``
     - W1S, RW
     - 0
     - [0] start BIST of the top and every slice (W1S, reads 0), [1] window enable
   * - 0x304
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [2] fail, [28:12] fail of macro m in bit 12 + m
   * - 0x340
     - ``WIN_SEL``
     - RW
     - 0
     - [4:0] macro m
   * - 0x344
     - ``WIN_ADDR``
     - RW
     - 0
     - [7:0] word address
   * - 0x348
     - ``WIN_CMD``
     - W1S
     - 0
     - [0] read the word into ``WIN_DATA``, [1] write ``WIN_DATA`` to the word, reads 0. With both
       set the word is written and then read back.
   * - 0x360 + 4w
     - ``WIN_DATA0`` to ``WIN_DATA7``
     - RW
     - 0
     - [31:0] bits 32w + 31 to 32w of the word
   * - 0x400 + 0x100k
     - slice k block
     -
     -
     - see below, forwarded over ``reg_`` with ``reg_addr`` = offset [7:0]

Macro numbers m, used by ``WIN_SEL`` and the fail mask: 0 to 3 ``u_egress0`` to ``u_egress3``, 4
``u_freebuf``, and 5 + 3k, 6 + 3k, 7 + 3k for ``u_key0``, ``u_key1`` and ``u_state`` of slice k. A
word narrower than 256 bits sits in the low ``WIN_DATA`` words, and address bits beyond the macro's
are ignored. A window command completes on APB after the access is done, so ``WIN_DATA`` is current
when the next access starts.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``SCTRL``
     - W1S, RW
     - 0
     - [0] start this slice's BIST (W1S, reads 0), [1] window enable
   * - 0x04
     - ``SSTATUS``
     - RO
     - 0x100
     - [0] BIST busy, [1] done, [2] fail, [5:3] fail of ``u_key0``, ``u_key1``, ``u_state``,
       [8] drained
   * - 0x08
     - ``AGE_TICK``
     - RW
     - 1024
     - [23:0] copy of the top's, may be written directly
   * - 0x0C
     - ``AGE_LIMIT``
     - RW
     - 4
     - [3:0] copy of the top's, may be written directly
   * - 0x10
     - ``WIN_ADDR``
     - RW
     - 0
     - [6:0] word address
   * - 0x14
     - ``WIN_CMD``
     - W1S
     - 0
     - [0] read, [1] write, at most one set, reads 0
   * - 0x18
     - ``WIN_SEL``
     - RW
     - 0
     - [1:0] 0 ``u_key0``, 1 ``u_key1``, 2 ``u_state``
   * - 0x20 + 4w
     - ``WIN_DATA0`` to ``WIN_DATA7``
     - RW
     - 0
     - [31:0] bits 32w + 31 to 32w
   * - 0x40 + 4c
     - ``FLUSH_COUNT0`` to ``FLUSH_COUNT10``
     - RO
     - 0
     - [31:0] completions of cause c written into this slice's queue, wrapping

``STATUS.idle`` is 1 when ``CTRL.run`` is 0, the parser holds no MSDU, every slice is drained and
the writer is quiet, and has stayed so for 31 cycles. A stop that comes inside an MSDU takes the
rest of that MSDU up to its ``tlast`` (at most 143 beats for an MSDU within the 144-beat limit)
before ``s_axis_tready`` stays low, so idle can be reached only once the MAC has offered them.
Because ``CTRL.run`` = 0 holds ``drain`` high, every open aggregate, including one opened by that
MSDU, is flushed with cause DRAIN before idle is reached. Leaving BIST (done) or a
window clears every context valid bit of every slice and the free-buffer cache, and the fetcher
starts again from ``FREE_CONS``. While BIST runs or a window is enabled the fetcher and the sweepers
are held. ``AGE_TICK`` must be at least 96, so that the sweeper visits every context (at most 768
cycles a sweep) before an age stamp can wrap. ``AGE_LIMIT`` values 9 to 15 are not supported.
``BUF_BASE``, ``FREE_BASE``, ``FREE_SIZE``, ``CQ_BASE`` and ``CQ_SIZE`` are written only while idle,
and the rings are set up once after each ``rst_n``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - event
     - effect
   * - ``rst_n`` alone
     - Every ``clk`` register of both levels takes its reset value. That includes every register
       above, the contexts, queues, ring indices (0) and phases (1), the free-buffer cache and the
       slices' id FIFOs. Open aggregates and the ids they and the FIFOs held are lost.
       ``s_axis_tready`` and every AXI valid and ready are low from the assertion until the release
       has passed the synchronizer. The next accepted beat starts an MSDU. An APB access that starts
       while ``rst_n`` is asserted is held for four ``pclk`` cycles. It completes normally if the
       release reaches the ``pclk`` side within them, and otherwise ends with ``apb_pslverr``, reads 0
       and has no effect.
   * - ``presetn`` alone
     - The ``pclk`` side of the bridge only. A transfer in flight is abandoned and ``apb_pready`` is
       low while ``apb_rst_n`` is low. The registers keep their values, except that a write whose
       request had already reached ``clk`` may take effect.
   * - both
     - both effects
   * - first APB access after either
     - completes normally
   * - minimum length of ``rst_n``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
   * - minimum length of ``presetn``
     - 4 ``pclk`` cycles and 16 ``clk`` cycles

The ``rst_n`` length covers the release through the two-flop synchronizer, one synchronous reset edge
at every register, and the ``pclk`` side's two-flop view of the core reset, which must hold for at
least two ``pclk`` edges so that an access in flight ends with an error. The ``presetn`` length
covers the ``pclk`` synchronizer and the bridge, and lets the ``clk`` side see the APB reset through
its own two flops and drop a request in flight. The host interconnect is reset with ``rst_n`` or is
idle when it is applied, as AXI requires.

The release of ``rst_n`` reaches the ``pclk`` side at most three ``pclk`` cycles after an access
that starts with it, one for the two ``clk`` edges of the core synchronizer and two for the
``pclk`` side's own flops. The hold of four cycles covers that with one to spare, so the first access
after the release completes however soon it starts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - segments of flows in one set of one slice
     - Decided in segment order as if every older decision were complete. A third flow evicts the
       way opened or merged less recently (cause EVICT). No slot is lost.
   * - consecutive segments of one flow
     - The later one sees the earlier one's update, with no bubble. The result equals processing
       them one at a time.
   * - sweeper and a segment on one context
     - The one earlier in slot order acts first. A segment after a sweeper flush opens a new
       aggregate, and a sweeper visit after a merge sees the merged context. Either order can occur.
   * - a read and writes on one egress bank
     - The read goes first and a write waits in the bank's two-entry buffer, from which reads of its
       beat are forwarded. With the buffer full, the write goes and the read waits one cycle. No
       beat is lost or reordered, and a W beat can be one cycle late.
   * - one buffer id
     - The block holds each fetched id in one place (cache, slice FIFO, the way back to the
       writer, context or commands) until its completion. It is handed to a slice again only when a
       slice gave it back unused or the host posts it again, which the host may do only after
       taking that completion. An id posted twice can have two aggregates written into one buffer,
       and the result is undefined.
   * - commands of two queues on AW and W
     - The arbitration order is free. W beats follow AW order without interleaving, each queue keeps
       its own order, and B responses of one ID return in order.
   * - a completion with its ring full
     - The entry waits and ``STATUS`` shows the ring full. No entry is overwritten. Data writes go
       on until the slice's command queue fills, its decisions wait, ``in_ready`` falls and
       ``s_axis_tready`` falls for every queue. The same holds while a queue is not enabled.
   * - a ``CQ_CONS`` write and a completion
     - The writer checks fullness with the ``CQ_CONS`` it holds. A write landing in the same cycle is
       seen at the next check, so the entry is at most a few cycles late. The host must not move
       ``CQ_CONS`` backwards or past ``CQ_PROD``.
   * - a ``FREE_PROD`` write and a fetch
     - The fetcher uses the ``FREE_PROD`` it holds. Ids posted in the same cycle are fetched by a
       later read. The ids must be in memory before ``FREE_PROD`` is written.
   * - APB access and ``rst_n``
     - Ends with ``apb_pslverr`` and no effect, or, if the ``clk`` side answered before the reset
       reached the ``pclk`` side, completes normally and its effect is then cleared by the reset.
   * - APB access and ``presetn``
     - Abandoned. A write may or may not take effect. The next access after release completes
       normally.
   * - BIST or window start and traffic
     - Refused with ``apb_pslverr`` unless idle. During BIST or a window ``s_axis_tready`` stays low
       and setting ``CTRL.run`` is refused.
   * - a ``LADDR`` update and a lookup
     - A lookup uses the table as it stands when the destination is compared, so a half-written
       entry can match. The host clears valid, writes the address words, then sets valid.
   * - an error and ``ERRCLR`` in one cycle
     - The new error stays set.
   * - a barrier and traffic
     - MSDUs ahead of the barrier are completed first in every queue. MSDUs behind it wait until the
       barrier MSDU is delivered to its slice, and their completions in other queues may come before
       its own. A barrier waits as long as a queue that is stopped, full or not enabled still holds
       commands, writes or completions.
