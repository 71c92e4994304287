Slice layout 4 and top tree 34
==============================

Every build folder was empty, so both levels were built again from the committed files. The
slice's RTL is that of commit 612b44d, as in slice layout 3. The top's RTL is that of commit
5b5ecc3, before the writer's split-copy mend of commit a72454b.

Slice
-----

On slice layout 3 one net of 117 loads, driven by a buffer of the placement's repair, read
345.2 ps of slew at SS after the route against the 320 ps limit. Its slew came from its wire, so
the flow now bounds the fanout of the slew repair at 50 (``max_fanout`` in the slice's settings,
applied before each ``repair_design`` of the resize and global route stages). The constraints
carry no fanout limit, so sign-off does not judge it. At placement the repair found::

    [INFO RSZ-0035] Found 127 fanout violations.
    [INFO RSZ-0038] Inserted 280 buffers in 140 nets.

Every stage ran with eight threads, from synthesis to the stream in 1 h 35 min.

======================== ========== ========== ========== ========== ==========
figure                   placement  tree       global     route,     final
                                               route      extracted
======================== ========== ========== ========== ========== ==========
setup at SS (ps)         +24.0      +0.9       -12.5      -29.6      +0.6
hold at FF (ps)          n/a        +10.0      +3.7       +2.8       +2.8
cells                    44,899     47,726     48,144     n/a        n/a
======================== ========== ========== ========== ========== ==========

The placement figure is with ideal clocks (-6.0 ps with the 30 ps skew allowance). The final
database took 16 cells to SLVT. The detailed route ended with no violation.

The first full ``signoff run`` on the final database failed only because ``gro_slice:electrical``
was still listed in pending while nothing failed under it. With the row removed, slice sign-off 7
(``signoff run --record``, RTL and bench of commit 84e9fbe) ends::

    SIGNOFF PASS gro_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +0.7 ps at SS, hold +2.8 ps at FF, 34.1 mW over the workload's peak window (4,293 to
8,099 ns) and 0.474% of static drop at 1.25 times that power. The route ECO's slew repair
(``eco/slice_slew_repair.patch``) is no longer needed and stays outside the flow.

Top
---

The top was placed with the slice's views from its tree (``SLICE_VIEW_STAGE=5_cts``) and built
its tree on them, with six threads. Its global route stage read the views of slice layout 4's
final database.

================================= ============== ============== ==================
figure                            placement 34   tree 34        global route 15
================================= ============== ============== ==================
setup at SS (ps)                  +16.6 ideal,   -58.7          -116.2 routed,
                                  -13.4 skew                    -34.4 repaired
setup TNS at SS (ns)              -0.33          -3.97          -12.9
overflow after the first route    53 (probe)     69 (probe)     0
================================= ============== ============== ==================

A probe routed the placed and the tree databases with three congestion iterations and timed them
on the route's parasitics. Placement 34's overflow lay at the west mouth of the middle channel
alone (x 57 to 59 um, y 360 to 400 um), and tree 34's there and in the channel itself. On the
tree the route read -155.4 ps, led by the register bank's address into its read data and its
error flag into the word clock gates' enables.

The global route stage's first route, with fifty congestion iterations, ended with no overflow,
where tree 33's had left 437 units. Its setup repair ended at -34.4 ps::

    final |       6 |     867 |       95 |      4 |    18 |    +0.0% |  -34.420 |   -12944.4 |    -1434.2 |    261 | u_slice0/reg_addr[5]

The stage then stopped before its hold repair::

    Error: grt.tcl, 130 spef_merge: 2257 of 2280 nets found in build/pd/gro_top/grt_route_ss.spef

The 23 missing nets are clock buffers' outputs with no load left (``clkbuf_leaf_12_clk``,
``delaynet_9_clk``, ``channel_clock_mid_3`` and others), which have no route and no parasitics.
The stage now leaves such nets out of the clock network it merges. It was started again and
stopped unfinished, so the top has no global route database, detailed route,
sign-off, power and IR over the peak window or hand-off views on this tree. The buffers without
loads are still in the database and cost clock power until the tree stage removes them.
