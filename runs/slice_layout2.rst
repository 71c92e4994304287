Slice layout 2
==============

Slice layout 2 is a second layout of ``gro_slice`` from the synthesized netlist, floorplan, grid
and global placement of slice route 1. Outline, pins and pin layers are those of the abstract
that the top is placed against. The layout is meant to remove the four sign-off misses of slice
route 1: setup at SS from ``rst_n``, two clock pins over the clock slew limit at TT, one data pin
over the slew limit at SS and eight ports that meet logic with no buffer.

Every stage runs with six threads. The resize stage took under two minutes, the tree under three
and the global route with its repairs about ten.

Changes
-------

The shared scripts keep their behaviour unless a level sets the variables below, so the top's
flow is unchanged.

================================ ============================================================
setting                          effect in the slice
================================ ============================================================
``resize_extra``                 ``flow/gro_slice/resize.tcl`` runs in the resize stage ahead
                                 of the repair: port buffers and the reset split
``repair_design_options``        ``-slew_margin 15`` on every slew repair
``repair_design_after_route``    slew repair once more on the final global route, with an
                                 incremental route of its buffers
``repair_constraints``           ``flow/gro_slice/repair.tcl`` holds ``rst_n`` to 20 ps more
                                 than its budget during setup repair after the tree
``cts_cluster_diameter``         40 um instead of 60
================================ ============================================================

Port buffers
~~~~~~~~~~~~

``buffer_ports`` puts a BUFx4 behind every input and ahead of every output that has logic (606
inputs and 364 outputs). The clock port is left out by the command, and the four unread inputs
have no load to buffer. Left where the command puts them, at the pins, the buffers filled the
edge of the west band and the first global route overflowed by 542 tracks, all of it within
10 um of the west edge between y = 80 and 110 um.

Each buffer is therefore moved toward the logic it serves, by a quarter of the distance from
the pin to the mean position of its loads (or its driver, for an output), at least 8 um and at
most halfway. Halfway alone routed without overflow, but the outside driver then carried the
longer wire, 20.7 ps from ``hdr_data[356]`` at SS. A quarter alone overflowed by 29 tracks.

Reset
~~~~~

The 128 valid flops of the pipeline take ``rst_n`` through an AND gate each. In slice route 1
they shared the reset's buffer tree, whose branch to them had two stages of 98.9 and 115.3 ps at
global route, and repair left them at -7.7 ps there. The resize stage now moves those 128 gate
inputs to a net of their own, driven by one BUFx8 at their mean position from the port's first
buffer, and the slew repair builds its tree from there.

In slice route 1 the reset's worst paths lost about 18 ps between the global route (-7.7 ps)
and the extracted route (-25.6 ps), and the routed layout takes cell swaps alone. Setup repair
at the tree and global route stages therefore holds ``rst_n`` to an input delay of 464 ps
instead of 444. The constraints are read again before hold repair, so hold is repaired
against the real budget. With the tighter budget left in place for hold repair as well
(attempt 3), hold repair at the tree stopped at +1.1 ps at FF with 132 hold buffers and
RSZ-0064, against +10.0 ps without it.

Slews
~~~~~

With the plain flow, the global route of attempt 2 ended with 16 pins at up to 392 ps
against the 320 ps limit, all on one OR2 output (net ``_30597_``), 16 of whose 17 loads lie 42
to 54 um from it. Slew repair had found nothing there. The timing repair after the first route
had removed a buffer and cloned gates, and the net most likely had no wires in the estimate, as
it showed no wire capacitance in a later session on the saved database. A second slew repair on
placement estimates right after the timing repair did not find it either (attempt 2b), and
attempt 4 still ended with two pins at 368 and 342 ps. The slew repair now runs again on the
final global route, with ``-slew_margin 15`` as everywhere, and the buffers it adds are routed
incrementally (7 nets, 11 buffers in the final run).

Clock tree
~~~~~~~~~~

In slice route 1 the clock pins of ``u_regs.win_data[200]`` were at 61.8 ps at TT, on a BUFx8
leaf with 20 sinks clustered within 60 um. Leaves now gather sinks within 40 um. The flow
loads SS and FF only, and an estimate at TT is given below.

Attempts
--------

Figures are from the stage reports at SS and FF with the flow's parasitics, setup at SS and hold
the worse of the two corners. They are read against the real budgets, except in attempt 3, whose
reports still held ``rst_n`` to 464 ps.

.. list-table::
   :header-rows: 1

   * - attempt
     - port buffers
     - other change
     - tree setup / hold (ps)
     - global route
     - global route setup / hold (ps)
   * - 1
     - at the pins
     -
     - +5.2 / +10.0
     - 542 overflow
     - not reached
   * - 2
     - halfway
     -
     - not kept
     - no overflow, 16 pins at up to 392 ps
     - +4.0 / +4.3
   * - 2b
     - halfway
     - slew repair on placement estimates after the timing repair
     - as 2
     - no overflow, the same 16 pins
     - +4.0 / +4.3
   * - 3
     - halfway
     - ``rst_n`` at 464 ps in every repair after the tree
     - +3.0 / +1.1
     - stopped
     - stopped
   * - 4
     - halfway
     - ``rst_n`` at 464 ps in setup repair alone
     - -0.4 / +10.0
     - no overflow, 2 pins at 368 and 342 ps
     - -3.0 / +4.9
   * - 4b
     - halfway
     - as 4, and slew repair on the final route
     - as 4
     - no overflow, no slew violation
     - -3.0 / +4.8
   * - 5
     - a quarter
     - as 4b
     - +4.6 / +10.0
     - 29 overflow
     - not reached
   * - 6
     - a quarter, 8 um to halfway
     - as 4b
     - +4.6 / +10.0
     - no overflow, no slew violation
     - -2.9 / +4.2

Attempt 6 is the layout taken on. Its global route reports setup at -2.9 ps on one clock gate
enable, from ``hdr_valid`` through its new port buffer to ``u_wide.g_row[2].u_gate.u_icg``::

                      444.0  795.0 ^ input external delay
     1    3.1   23.3    9.9  804.9 ^ hdr_valid (in)
     6   13.4   44.7   37.5  842.5 ^ input3763/Y (BUFx4_ASAP7_75t_SL)
     ...
                48.3    3.4  996.6 ^ u_wide.g_row[2].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                      185.7 1073.7   clock network delay (propagated)
                      -53.0  993.7   library setup time
                              -2.9   slack (VIOLATED)

The clock gate is clocked 165 ps before the registers' mean arrival, from which the input budget
counts, and every other cell on the path is SLVT already. In slice route 1 the same port drove
its logic directly and this path was not among the failing ones. The ECO stage can still swap
the clock gate for its SLVT twin. No ``rst_n`` path is among the ten worst endpoints of the global
route, so their slack there is at least +8.0 ps.

Detailed route
--------------

The detailed route of attempt 6 (``flow/lib/route.tcl``, six threads) was started at 02:36 UTC.
Its first iteration took 47 min 37 s (4 h 31 min of processor time) and ended with 17,475
violations, against 29 min 42 s at eight threads and 17,398 violations in slice route 1::

    [INFO DRT-0199]   Number of violations = 17475.
    [INFO DRT-0267] cpu time = 04:31:26, elapsed time = 00:47:37, memory = 16090.79 (MB), peak = 17525.41 (MB)

That router process was stopped at 03:41 UTC, early in the second iteration at 17.3 GB, to leave
memory for the top's detailed route beside it.

A second detailed route of attempt 6 at eight threads, beside other runs, took 2 hours 54 minutes
(peak 20.9 GB) and ended with no violations. Its first iteration took 37 min 18 s and ended with
17,475 violations, its second 52 min 9 s with 2,985::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:55:49, elapsed time = 02:53:51, memory = 17148.56 (MB), peak = 20856.03 (MB)

On the extracted routed database the ECO stage reads ``eco: before setup 1.5 ps, hold 2.5 ps``
and swaps no cell. Fill, the final database, the stream and the abstract for each corner followed
(``SLICE_VIEW_STAGE=6_final``). The abstract's LEF is byte for byte that of slice route 1.

On the global-routed database
-----------------------------

These figures are estimates from the global-routed database of attempt 6, not sign-off results.

The abstract was written from it (``SLICE_VIEW_STAGE=6_1_grt``, SS). Against the present
abstract of slice route 1, the size (117.234 by 174.96 um), the 978 pins with their 2,996 shape,
direction and use records, and the 20 lines of obstructions are identical. The synthesized
netlist, floorplan, grid and global placement are byte for byte those of slice route 1, and no
later stage places pins.

Clock pin slew at TT was read on both global-routed databases with the flow's placement
estimate and clock wires on M5. Slice route 1 reads 51.8 ps at ``u_regs.win_data[200]``, the pin
that sign-off found at 61.8 ps, and layout 2 reads 40.2 ps at its worst pin
(``u_pipe.p1_hdr[198]``).

In a session that routes the database again globally, with SS and FF loaded, the worst setup is
+5.1 ps, the worst path from ``rst_n`` +31.3 ps (to ``u_verdicts.rd_ptr[0]``), the worst from
``rst_n`` to the pipeline's valid flops +99.1 ps, and no pin is over the slew or capacitance
limit. The stage's own report, on its final global route, gives -2.9 ps on the clock gate enable
above.

Sign-off
--------

Slice sign-off 2 is the full ``signoff run`` on layout 2's final database, at eight threads
beside other runs (31 minutes). Every check that judged the former misses passes, and slack,
clocks and electrical failed only because the slice's rows in ``signoff/pending`` had nothing
left under them::

    fail pending/setup/func/SS: nothing fails under the pending row gro_slice:slack:setup/func/SS: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row gro_slice:clocks:slew/func/TT: remove the row
    fail pending/port_buffers: nothing fails under the pending row gro_slice:electrical:port_buffers: remove the row
    SIGNOFF FAIL gro_slice (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Those six rows are removed, and slice sign-off 3, the same full run on the same database at ten
threads (32 minutes), ends::

    SIGNOFF PASS gro_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures of slice sign-off 2, which slice sign-off 3's record
check finds within its bounds:

=============================== ================ ================
figure                          slice route 1    slice layout 2
=============================== ================ ================
setup slack at SS (ps)          -6.4             +1.5
hold slack (ps)                 +3.5             +2.5
cell area (um2)                 7,929            7,971
wire length (um)                382,710          382,569
static IR drop at margin        0.47%            0.47%
=============================== ================ ================

Open
----

- The make rules do not list ``flow/gro_slice/resize.tcl`` and ``flow/gro_slice/repair.tcl``
  among the prerequisites of the placement, tree and global-route databases, so a change to
  either alone does not rebuild them.
- Hold at sign-off is +2.5 ps. Flat timing across the levels has read hold inside a block 4 to 6
  ps worse than alone on another design, so this margin may not hold at the top.
