Slice layout 3 and top placement 33
===================================

Slice layout 3 is the slice's flow from synthesis to its stream on the RTL of commit 612b44d, in
which a bypass segment's decision waits for two free command-queue entries and the header-order
FIFO is 22 deep. The slice's RTL also holds the buffer-id return path (commit 687c46f), so this is
the first layout of both. Top placement 33 and tree 33 are the top's flow on the RTL of commit
5b5ecc3 (the writer's early completion request and next-burst registers, and the port readies and
valids without the internal core reset), with the slice's views from slice layout 3's final
database before its route ECO.

Slice
-----

Every stage ran with eight threads, from synthesis to the detailed route in 1 h 30 min, 1 h 5 min
of it in the detailed route, which ended with no violation.

======================== ========== ========== ========== ==========
figure                   tree       global     route,     final
                                    route      extracted
======================== ========== ========== ========== ==========
setup at SS (ps)         +0.9       -7.0       -17.5      +0.2
hold at FF (ps)          +10.0      +7.4       +1.1       +1.1
cells                    47,488     47,711     n/a        n/a
======================== ========== ========== ========== ==========

The final database took 34 cells to SLVT. The synthesized slice has 42,425 cells (39,190 of
logic), against 42,675 on slice layout 2.

The first full sign-off run on that database failed on the bench, whose workload run the top's
RTL of that moment failed (the slice's own change without the writer's), and on the slew limit:
37 pins at SS over 320 ps, the worst 345.2 ps, all on one net of 117 loads driven by a BUFx10
from the placement's repair (``place2416``). Setup read +3.0 ps and hold +1.1 ps there. The net's
slew is set by its wire: with the same parasitics, a BUFx24 in the driver's place still gave
317.1 ps at the worst load. The global route stage had held the net within the limit with its
15% margin, on the router's estimate.

A slew repair was tried in the route ECO stage, in a mode of its own for the slice (``route_eco
design``, ``eco/slice_slew_repair.patch``, which applies to commit 6393ff4 and is not part of the
flow): slew repair on the extracted parasitics with the same margin, legalization of the new buffers
alone, and an incremental route of the nets that changed. It put buffers on 14 nets and read -16.7
ps at SS before the detailed route. The first two tries stopped in the detailed route with DRT-1231
on the SE pins of two scan flops next to the new buffers (``u_order.g_row[18].row[6]``,
``u_verdicts.g_row[15].row[51]``). Routing the nets of the cells beside each new buffer again did
not help. In the patch the ECO's cells stand two sites clear of their neighbours, and its run
stopped on the same two pins. The flow therefore keeps the slice's route without the repair, and the
slew miss stays open.

Slice sign-off 6, the full ``signoff run`` on the final database with the RTL and bench of commit
6393ff4, passed 27 checks and failed electrical alone, on that net. Setup read +3.0 ps at SS and
hold +1.1 ps at FF. The power over the workload's peak window (4,293 to 8,099 ns) was 34.0 mW, and
the static drop 0.379% on VDD and 0.373% on VSS, 0.474% at 1.25 times that power, within the
slice's 0.5% share.

Top
---

The top's flow ran with eight threads, beside the slice's.

======================== ===================================== ==================================
figure                   placement 33                          tree 33
======================== ===================================== ==================================
setup at SS (ps)         +8.8 ideal, -21.2 with 30 ps of skew  -71.2 (total -8.1 ns)
hold (ps)                +32.7 (SS)                            +10.0 (FF)
rst_n to the port gates  n/a                                   +56.2 to +176.8
synthesized logic cells  49,861                                n/a
======================== ===================================== ==================================

Against tree 32 (-102.0 ps, total -20.7 ns) the worst paths now start in the writer's queue
(``tag_valid`` into the issue stage's ``aws_len``, -71.2 ps), the egress banks' picks into their
macros (-69.1 ps) and the register bank's address into its read data (-68.8 ps). The reset budget
of ``rst_n`` to the gated readies and valids, which read -58.8 ps at ``m_axi_rready`` on tree 32,
now has +56.2 ps at ``m_axi_arvalid``, its worst: the path runs from the synchronizer's clear
through its test-mode select and the port gate alone.

The global route stage's first route ended with 437 units of overflow after 50 congestion
iterations (M4 154, M2 116, M6 87).
Its setup repair on the route's parasitics started from -585.7 ps at SS (total -57.6 ns, 1,627
endpoints), led by the issue stage's ``aws_offset``, against -71.2 ps after the tree. The stage
had not ended when this record was written, so the top's global route, detailed route, sign-off,
power and IR over the peak window and hand-off views have not run on the present RTL. The slice's
global route database was rebuilt once more by make in this run's folder, after a flow file's
date changed; its final database was not touched.
