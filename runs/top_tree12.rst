Top trees 11 to 14, global routes 9 and 10 and top route 3
===========================================================

The top's databases up to top global route 8 were built on slice route 1's timing views. Slice
layout 2 changed those views, so the top's tree was built again on placement 17 with layout 2's
views, in two forms. Tree 11 hangs each column's registers and clock gates from a BUFx16f at its
mouth of the middle channel (``clock_columns`` in the top's clock script), so that the only clock
wire between the columns runs inside that channel. Tree 12 is tree 10's tree of one root. Both
ran the flow's tree stage at four threads, in 10 to 14 minutes.

============================================ ============= =============
figure                                       tree 11       tree 12
============================================ ============= =============
register arrivals at SS, estimate (ps)       653 to 826    463 to 620
mean register arrival at SS (ps)             709.4         532.7
setup WNS at SS after the tree (ps)          -163.0        -68.3
setup TNS at SS after the tree (ns)          -32.7         -7.2
hold WNS at FF after the tree (ps)           +10.0         +10.0
hold buffers at the tree                     4,873         3,644
============================================ ============= =============

One global route of each tree's database, without repair, shows how far the routed clock
departs from the estimate (the probe ``grt_only``, arrivals at SS):

============================================ ============= =============
figure                                       tree 11       tree 12
============================================ ============= =============
register arrivals, global route (ps)         681 to 864    495 to 893
95th percentile, estimate / route (ps)       748 / 788     588 / 775
hold WNS at FF on the route (ps)             -20.1         -127.2
hold TNS at FF on the route (ns)             -1.9          -7.1
============================================ ============= =============

Tree 11's routed arrivals follow its estimate, as the tree-only run had shown, while tree 12's
latest registers arrive 273 ps later than its estimate's latest, behind the clock nets that
cross the slices. Tree 11's setup after the tree is worse, though. Grouped by start and end, its
failing endpoints are led by inputs from ``m_axi_wready`` into the writer's realigner (149
endpoints, -13.4 ns, against 20 endpoints and -0.16 ns in tree 12) and by ``u_slice0``'s outputs
into the register block (151 endpoints, -5.3 ns, against 147 and -2.5 ns). The column's clock
gates are balanced against its free registers by the tree builder alone, and the gated registers
arrive earlier than the mean that the port budgets count from. Tree 11 is kept in the script,
switched off, until that balance is worked on.

Hold repair on the clock's routes
---------------------------------

At the global route stage, hold repair on the route's parasitics re-routes every net that it
changes. In top global route 8 it had run for more than 85 minutes without ending. The stage can
now repair hold with the clock network's parasitics from the first route, which set the skew, and
the placement estimate of every data net (``grt_hold_clock_routes``). The router writes its
parasitics for each corner, the placement estimate is written likewise, and
``scripts/spef_merge.py`` takes the 1,850 clock network nets from the first file into the second.
Reading a SPEF of the clock nets alone is not enough, since it drops the estimate of every other
net: a probe on tree 12 then read hold at FF of -265.4 ps and setup at SS of +35.8 ps. With the
merged file, the register arrivals were within 3 ps of the route's (493 to 890 ps against 495 to
893 ps), and the repair took 158 seconds for 2,912 buffers.

Top global routes 9 and 10
--------------------------

Top global route 9 took tree 11 through the stage as it stood before that change, and top global
route 10 took tree 12 through the changed stage. Both ran at four threads, and both first routes
ended without overflow.

============================================ ============= =============
figure                                       route 9       route 10
============================================ ============= =============
setup WNS at SS before setup repair (ps)     -394.1        -210.8
setup WNS at SS after setup repair (ps)      -169.6        -178.3
endpoints failing setup after setup repair   2,078         1,251
hold WNS at FF before hold repair (ps)       -21.2         -131.7
endpoints failing hold                       936           1,009
hold buffers                                 n/a           2,960
setup WNS at SS after hold repair (ps)       n/a           -235.6
hold WNS at FF after hold repair (ps)        n/a           +10.0
============================================ ============= =============

Global route 9 was stopped in its hold repair on the route's parasitics. Global route 10 took 56
minutes and wrote its database, with 1,592,121 um of wire and first routes kept on 1,813 clock
nets. Its figures after hold repair are read on the merged parasitics, so that every data net
there is estimated rather than routed.

The worst paths of global route 10 start at ``u_slice0``'s outputs. Grouped on its database
(clock nets on the route's parasitics, data nets estimated), the failing endpoints are led by:

================================================ ========= ========
start to end                                     endpoints TNS (ns)
================================================ ========= ========
``u_slice0`` to ``u_regs``                       201       -24.6
``u_slice0`` to ``u_regs.u_bank``                183       -21.7
``u_writer.u_egress0`` to the realigner          215       -7.5
``u_writer.u_egress0`` to ``u_writer``           91        -4.5
``u_writer.step_rd_a`` to ``u_writer.u_egress1`` 33        -3.6
``u_regs.u_test`` to ``u_writer.u_egress1``      67        -2.0
================================================ ========= ========

The register block's request logic sits at y = 268 um, beside ``u_slice2``, and ``u_slice0``'s
``reg_ack`` leaves the slice at y = 666 um. The acknowledge takes 310 ps from the slice's clock
pin in the slice's view and then crosses 400 um of wire through a chain of repeaters before it clears the
pending bit and selects the read data in the same cycle::

      409.8  409.8   clock network delay (propagated)
      310.3  720.1 ^ u_slice0/reg_ack (gro_slice)
       93.1  839.6 ^ place21708/Y (BUFx12f_ASAP7_75t_SL)
       ...
      105.5 1537.4 v _59206_/Y (AO21x1_ASAP7_75t_SL)
             1537.4 v u_regs.u_slices.pending[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      458.2 1346.2   clock network delay (propagated)
            -235.6   slack (VIOLATED)

No tree or repair setting makes up 236 ps on such a path. The register block must capture each
slice's acknowledge and read data in flops before it uses them, which makes a slice register
access one cycle longer. That change was made at commit 3d6f4e9 and, so that a window command on a
slice macro still fits the interface's 16 ``pclk`` cycles, commit 6af91f2 streams the window
sequence's slice operations (13 ``pclk`` cycles in bench run ``bist``). The egress bank paths are the next group: in tree 12's estimate, bank 0's
clock pin arrives at 591 ps at SS against a mean of 538 ps at the registers, from a buffer 209 um
away.

The SRAMs' clock
----------------

Each SRAM's clock buffer was fed from the free tree buffer of least cost, which counted the wire
to the SRAM as 0.5 ps a micron. The wire's delay grows faster than that, so tree 12 left bank 0
at 591 ps against a register mean of 538 ps. Trees 13 and 14 try the four sources of least cost,
measure the pin's arrival with each, and keep the nearest. Tree 14 also ranks the sources by the
square of the distance and attaches the slices' feed first. Both ran the tree stage on placement
17 at four threads.

============================================ ======== ======== ========
figure                                       tree 12  tree 13  tree 14
============================================ ======== ======== ========
SRAM clock pins at SS (ps)                   500-591  522-585  539-551
mean register arrival at SS (ps)             538      538      551
setup WNS at SS after the tree (ps)          -68.3    -54.8    -81.7
setup TNS at SS after the tree (ns)          -7.2     -4.4     -5.7
hold buffers at the tree                     3,644    3,065    3,364
============================================ ======== ======== ========

Tree 13's selection is the flow's. Bank 0 still takes its clock from a buffer 209 um away, since
no free buffer lies nearer, and arrives 47 ps after the mean. Top global route 11 took tree 13
into the global route stage at the end of the working session. Its first route read -261.8 ps at
SS on 860 endpoints before repair (global route 10: -210.8 ps on 1,259), led by
``u_regs.reg_req[3]``, and the session ended during its setup repair.

Top route 3
-----------

Top route 3 is the detailed route of top global route 10, run as a part that ends after the
router's first pass (``ROUTE_END_ITER=0``), at ten threads. Pin access warned of no pin off its
track. The pass took 1 hour 33 minutes and ended with 31,096 markers, against 37,924 at 90% of the
same pass in top route 2::

    [INFO DRT-0199]   Number of violations = 31096.
    [INFO DRT-0267] cpu time = 14:28:23, elapsed time = 01:32:53, memory = 30616.66 (MB), peak = 34108.88 (MB)
    Total wire length = 1446472 um.
    Total number of vias = 855538.

================================= =======
marker type                       count
================================= =======
Lef58EolKeepOut                   10,000
Recheck                           6,873
Metal Spacing                     4,910
Short                             4,474
Lef58SpacingEndOfLine             2,141
Lef58CutSpacingTable              1,719
Cut Short                         262
================================= =======

The round count of end-of-line keep-out markers is likely the report's limit for one type. The part's database is kept, but the netlist
under it has the setup misses above, so the route is a measure of the top's routing and not a
route to finish. A second part that resumes it (``ROUTE_RESUME=1``) stopped as its first pass began, after pin
access had been run again on the routed database::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_regs.laddr\[587\]$_DFF_P_/SI does not have access point

A copy of the stage that skipped pin access (``-no_pin_access``) stopped at the same pin. Whether
the pin is blocked by the first part's wires, or the database keeps no access points for the
router to reuse, was not found out. Until a resumed part runs, the top's detailed route must run
whole, which at this pass's pace is longer than a working session.
