Top global route 4 and the first top route
==========================================

Top global route 4 is the flow's global route of top tree 8 (placement 16), with the repair at
global route and a second full global route after it. Both routes end without overflow, the first
after 16 of 50 overflow iterations in 15 minutes. The timing does not hold up:

=============================== ============ ============ ============
figure                          tree 8       first route  second route
=============================== ============ ============ ============
setup WNS at SS (ps)            -76.7        -146.3       -470.4
setup TNS at SS (ns)            -15.0        -32.7        -290.1
setup WNS at FF (ps)            +161.4       n/a          -127.5
hold WNS at FF (ps)             +10.0        -172.8       -82.2
cells                           64,732       69,322       69,322
=============================== ============ ============ ============

The first route's column is after its setup repair and before hold repair, which added 379
buffers. The second route's column is the stage's report (``grt: setup_wns_ss_ps -470.4``).

The clock tree's estimate
-------------------------

The tree's root buffer stands in the east column (``clkbuf_0_clk`` at x = 178 um), while the clock
port and half of the top's registers are in the west. Its branches into the west column cross
the slices on a single wire each. One of them, from ``wire25259`` at (178, 284) um to the leaf
buffers at x = 32 to 36 um, feeds the register bank's clock gates. With the same tree and
placement, its stage delay is::

    placement estimate (M5)            93.0 ps
    global route, clock on M4 to M7   501.6 ps
    global route, clock on M5 to M7   219.7 ps

Over the slices only M7 is free, and it runs north and south, so the router takes such a wire
through a channel on the lower layers. The hold repair after the first route then places chains
of hold buffers against that route's skew (29 of them on ``u_regs.strb[0]`` to a register entry's
valid flop), and the second full route, which takes the clock nets along other paths, turns them
into setup misses of up to -470 ps.

Tree-only runs on placement 16, each followed by a global route of the same placement, compare
the present tree with one in which each column's registers and clock gates hang from a buffer of
their own at the column's centroid before the tree is built (arrivals at the top's registers at
SS, in ps):

============================================ ================== ==================
tree-only run                                placement estimate global route
============================================ ================== ==================
the flow's tree (tree 8's settings)          540 to 656         553 to 871
a tree per column                            633 to 835         643 to 853
============================================ ================== ==================

A tree per column stays within 20 ps of its estimate once routed, but spreads further at the
estimate. It was then tried in the flow as tree 9.

Pin access
----------

The first detailed route stopped in pin access on ``buf_id[0]`` of ``u_slice0`` and
``u_slice1`` (``[ERROR DRT-0073] No access point``). The slice origins lie on a grid counted from
the core's corner, 1.08 um from the die's, so every slice's M4 pins fall halfway between the top's
M4 tracks (571.32 um is 11,902.5 track pitches). The router reached all the others off track. A
pin access run with the M4 tracks laid again on the slices' grid (y offset 0.036 um instead of
0.012 um) found every pin, the SRAMs' included, and the route stage then did that before routing. From top
placement 17 the floorplan lays the tracks (*Top route 2 and the slices' track grid*).

Top route 1
-----------

The detailed route of global route 4 ran at eight threads and took 28 GB. After 80 minutes it
stood at 70% of its first iteration with 29,712 open markers, against 30 minutes for the whole
first iteration of slice route 1 at the same thread count. It was stopped there, since the tree it
routes misses setup by 470 ps and the route would not have ended within the working session. The
top has no routed database yet.

Top tree 9 and global route 5
-----------------------------

Tree 9 put the tree per column into the flow (each column's registers and clock gates on a
BUFx16f at the column's centroid before the tree is built) on placement 16, and global route 5
took it with the incremental route after repair. The tree builder balanced the two columns with
83 delay buffers, and the SRAM feed then found its target arrival only on buffers 105 to 285 um
from three of the banks, which were clocked up to 116 ps after the flops' mean::

    clock: u_writer.u_egress0.u_macro from clknet_1_1_0_clk_column_east_regs at 587.5 ps, 285.0 um away
    clock: u_writer.u_egress0.u_macro/clk at 806.8 ps

============================================ ============ ============
figure                                       tree 8       tree 9
============================================ ============ ============
hold buffers at the tree                     4,119        11,566
setup WNS at SS after the tree's repair (ps) -76.7        -285.3
setup TNS at SS after the tree's repair (ns) -15.0        -72.2
setup WNS at SS at global route (ps)         -340.9       -390.2
endpoints failing at global route            1,092        2,842
============================================ ============ ============

The global-route figures are before that stage's repair. Tree 9 is worse at every step, and the
flow is back to one tree over both columns. The incremental route after repair stays. Global route
5 ran out of the working session during its repair and was stopped, so it has no database.

The clock wires across the slices still need an estimate close to their route before any hold
repair is made against them. Routing the tree first and repairing against its routes has not been
tried.
