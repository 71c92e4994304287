Richelieu-GRO integration notes
===============================

Richelieu-GRO is delivered as one hard block, ``gro_top``, in ASAP7. As placed it measures
254.18 x 747.36 um (top placement 15, *Runs*), against the 150 x 600 um of the plan, because both
levels synthesized to far more logic than planned and its side columns are sized for the slice
buses. It contains four hardened ``gro_slice``
partitions and 17 SRAM macros. Its signals use M7 and below, and M8 and M9 carry its power grid
only, so no chip signal may cross the block. The port list, the registers and
the host memory formats are in *Richelieu-GRO interface*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - signal
     - what the chip supplies
   * - ``clk``
     - 1.125 GHz (888 ps) in functional mode, 100 MHz in scan shift. It clocks the MAC stream, the
       AXI master and every register but the APB side. The MAC and the AXI interconnect must use it.
   * - ``pclk``
     - 200 MHz (5 ns), asynchronous to ``clk``, 100 MHz in scan shift. It clocks the APB port and
       scan chain 20. It may stop between APB transfers outside resets, and traffic goes on
       meanwhile.
   * - ``rst_n``
     - Active low, may be asserted asynchronously, held for at least 32 ``clk`` cycles and 4
       ``pclk`` cycles with both clocks running. The MAC stream and the AXI interconnect must be
       reset with it, or be idle when it is applied.
   * - ``presetn``
     - Active low, may be asserted asynchronously, held for at least 4 ``pclk`` cycles and 16
       ``clk`` cycles.
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode. Both are 1 throughout scan shift.

The block synchronizes the release of each reset itself. Either reset can be applied alone, and the
effect of each is listed in the interface specification. After ``rst_n`` every register is back at
its reset value and the host must set the block up again.

Ports and budgets
-----------------

Every port is launched and sampled on the rising edge of its clock. The budget is the part of the
period that the chip may use outside the block, counted from the clock edge at the block's clock
pin. Pin positions are those of the placed block, measured from its lower left corner. The pins of
the south edge lie between 0.7 and 41.6 um from the west corner. The block's timing assumes a ``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output,
which a short wire to a neighbouring block's buffer meets.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 12 36

   * - interface
     - ports
     - edge, layer
     - clock
     - budget outside the block
   * - MAC stream in
     - ``s_axis_*``
     - west, 336.9 to 416.9 um, M6
     - ``clk``
     - 400 ps in and out
   * - host AXI4 master
     - ``m_axi_*``
     - east, 187.6 to 589.6 um beside the egress SRAMs, M6
     - ``clk``
     - 445 ps in and out
   * - register bus
     - ``apb_*``
     - south, M5
     - ``pclk``
     - 2.5 ns in and out
   * - scan
     - ``scan_in``, ``scan_out``
     - south, M5
     - chain's clock
     - 100 ps in functional mode, 4 ns in shift
   * - test
     - ``scan_en``, ``test_mode``
     - south, M5
     - static
     - untimed, settled before the first shift edge
   * - clocks and resets
     - ``clk``, ``rst_n``
     - west, with the MAC stream, M6
     -
     -
   * - clocks and resets
     - ``pclk``, ``presetn``
     - south, M5
     -
     -

The MAC sizes its release credits on the latency bound of 16 ``clk`` cycles from a segment's last
beat at ``s_axis`` to its first write beat at ``m_axi``, without contention.

Bumps and power
---------------

The block's bumps lie at (25 + 50i, 25 + 50j) um from its lower left corner, five columns and
fifteen rows, VDD where i + j is even and VSS where it is odd (38 VDD and 37 VSS). The block must be
placed with its lower left corner on a point of the chip's 50 um grid that puts these positions
on the chip's bumps with the same polarity. The placed die sides (254.18 and 747.36 um) are not
whole multiples of 50 um, so a neighbouring block that abuts the east or north edge is off the
grid. A die of 300 x 750 um would restore that, and has not been adopted.

The peak workload (a full window of minimum segments over more flows than contexts) was planned
at about 118 mW at 0.7 V, 63 mW of it in the SRAMs. The first IR run (*Top grid and static IR
drop*) took 272 mW, from the SRAM estimates and the placed logic at the timer's default activity,
and gave a worst drop of 1.03% on VDD and 1.36% on VSS. Both figures are estimates, since no
workload activity has been applied. The static IR drop limit is 3% of the supply per rail at 1.25
times the workload's power, shared between the block's top grid and its slices.

Host interconnect
-----------------

The master has no ``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``, ``AxREGION`` or user signals. The
interconnect ties them. A completion entry is written only after the B responses of the data it
announces, so a B response must mean that the host CPU can observe the write. Either the writes are
made non-bufferable, or the interconnect answers a bufferable write only once it is visible to the
host (AMBA AXI and ACE Protocol Specification, section Memory types). Write IDs 0 to 3 carry the four
queues and read ID 4 the free-ring fetch. Bursts are up to 256 beats of 16 bytes and never cross a 4
KB boundary.

Host driver
-----------

Set-up, after every release of ``rst_n``:

#. Read ``ID`` (0x4752_4F31).
#. For each local address, write ``LADDR_CTRL`` = 0, the four address words, then ``LADDR_CTRL``
   with valid and v6.
#. Write ``BUF_BASE`` (16-byte aligned). Buffer n is the 64 KB at ``BUF_BASE + n * 65536``.
#. Write ``FREE_BASE`` (16-byte aligned) and ``FREE_SIZE`` (a multiple of 8), put buffer ids in
   the free ring, make the stores visible, then write ``FREE_PROD``.
#. For each queue q, zero its completion ring, write ``CQ_BASE``, ``CQ_SIZE`` (2 or more) and
   ``CQ_CONS`` = 0. The driver expects phase 1 on the first pass.
#. Write ``AGE_TICK`` (at least 96) and ``AGE_LIMIT`` if the defaults (1024 cycles, 4 ticks) do not
   suit.
#. Write ``CTRL`` with the queue enables and run set.

Running:

* Consume completions of queue q at its own index and phase. An entry is new when its phase bit
  equals the expected phase. Read the rest of the entry only after that, advance the index, toggle
  the expected phase at each wrap, and write ``CQ_CONS`` from time to time so that the ring does not
  fill. A full ring stops that queue and then the whole input.
* Return a buffer by writing its id into the free ring and advancing ``FREE_PROD``, only after its
  completion has been taken. Never post an id twice, and rewrite a ring entry only after
  ``FREE_CONS`` has passed it.
* Any number of posted ids keeps the block running, with the age timer on or off, because a slice
  that waits for an id is given the ids that other slices hold. Once a slice has waited with no id
  left in the fetcher, open aggregates are flushed early (cause LOW_BUFFERS) until the fetcher holds
  36 ids again, and the input runs at the rate at which completions are taken and their ids posted
  again (*Richelieu-GRO specification*, section Buffer ids).
* On ``STATUS.b_err[q]`` or ``STATUS.r_err``, deal with the failed address and write ``ERRCLR`` to
  restart. The failed write is not repeated.

Stopping and test:

* Clear ``CTRL.run`` and wait for ``STATUS.idle``. The stop can come at any beat. The MSDU in
  progress is still taken up to its ``tlast``, at most 143 more beats within the 144-beat limit,
  so the MAC must finish offering it. Every open aggregate is then delivered (cause DRAIN),
  provided every queue is enabled and its ring has room.
* BIST and the memory test window are accepted only while idle. Leaving them clears every context
  and the free-buffer cache, which is fetched again from ``FREE_CONS``.
* After ``rst_n`` the driver takes back every id that has no completion, since open aggregates and
  held ids are lost, and repeats the set-up.

Status
------

The block is not signed off. The slice is laid out on the present RTL and its full sign-off
passes (*Runs*, slice layout 4 and slice sign-off 7; slice layouts 5 and 6 repeat that layout).
The top has been routed once, in part, on an earlier RTL, and its sign-off on that route failed
(*Runs*, top sign-off 1). On the present RTL it is laid out to its clock tree stage, which misses
setup by 106.2 ps at SS at best (*Runs*, slice layout 6 and the top on the RTL of commit 17d53ff),
and it has no global or detailed route yet. The top's own logic (52,042 cells in synthesis of the
present RTL) is over its limit of 42,000. Sign-off's function checks (design, bench, coverage and mutants) pass on the present RTL,
and every lone MSDU, split copy and mixed rate that run ``workload``
measures is met (*Specification*, section Throughput). The die size, pin positions and power above
may still change until the top is signed off, and the hand-off views (``make handoff``) have not
been built. ``runs/`` records each run.
