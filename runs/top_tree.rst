Top placements 10 and 11 and the top's first clock trees
========================================================

Top placement 10 takes the RTL of main at c43341e, and placement 11 that of 66c8b10, whose
register bank reads its local data into a register of its own and whose parser decodes the
barrier ahead of its input register. Placement 11 also has the chains stitched by clock branch
(*Slice scan order by clock branch*). Both read the slice's views from slice tree 3
(``SLICE_VIEW_STAGE=5_cts``), whose clock pin carries 246 to 355 ps of insertion delay at SS.

================================= ================= =================
figure                            placement 10      placement 11
================================= ================= =================
cells after synthesis             51,550            51,701
WNS at placement, 27 ps (ps)      -457.7            -405.2
WNS with skew allowance (ps)      -487.7            -435.2
TNS with skew allowance (ns)      -461.3            -890.2
cells after placement repair      72,323            73,247
setup WNS at SS after tree (ps)   -645.0            -768.3
hold WNS at FF after tree (ps)    +10.0             +10.0
hold buffers after tree           24,180            18,557
cells after tree                  85,330            80,705
================================= ================= =================

Placement
---------

The worst paths of placement 11 are no longer those of placement 6. The register bank's read
mux now ends in its own register (``u_regs.addr`` to ``u_regs.u_bank.local_data``, -435 ps), since
the local address table sits beside the parser, far from the bank. The test window enable reaches
the writer's step register at -394 ps, and the egress bank write data from ``u_slice0``, the
slice farthest from the banks, at -391 ps. The writer's own groups vary from run to run as before.

Clock tree
----------

The tree is not usable yet. In tree 2 the register clock pins arrive up to 1,281 ps after the
clock port at SS (a ``u_spine`` register), while ``u_slice3/clk`` arrives at 411 ps::

    Clock clk
     1281.1 source latency u_spine.in_pay_mask[46]$_DFF_P_/CLK ^
     -411.2 target latency u_slice3/clk ^

The tree builder puts the slices, the SRAMs and every clock gate on one macro tree, and delays
the register tree to match the slices' internal insertion delay. In tree 1 that took a chain of 20
BUFx12 delay buffers ahead of the register tree. The gated branches then differ from the free
registers by several hundred picoseconds, so hold repair added 18,557 buffers. Strings of up to 40
of them stand on the input ports, whose budgets count from the mean arrival, and setup at SS fell
from -405 to -768 ps. The longest such path runs from ``s_axis_tkeep[2]`` to ``u_parser.in_barrier``.

A top tree needs the slices' clock pins fed early enough that the top registers meet the slices'
internal arrival without a delay chain, and the gated branches balanced against the free ones.
That, the read mux and the long routes from the far slices are open. Global routing of tree 2 was
started and stopped after 18 minutes in its overflow iterations, so the top has no route yet.

Top placements 12 and 13, trees 3 to 6 and the first global routes
==================================================================

Placement 12 repeats placement 11 with the slice's views written from its final database, one
corner a session. The routed slice's clock tree path is 137 to 230 ps at SS, against 246 to 329 ps
in the tree's estimate, so every path out of a slice is about 100 ps shorter. Placement 13 then
widens the side columns and buffers the nets that reach several slices, both from the global
route of tree 3 below.

Tree 3: the slices and SRAMs held off the tree
----------------------------------------------

``flow/gro_top/clock.tcl`` now disconnects the four slice clock pins and the five SRAM clock pins
before the tree is built, so that the tree builder sees only the registers and the clock gates.
The SRAMs are then hung on the tree, and the slices on a feed of their own from the port, which
is delayed by BUFx4 cells until the slices' flops (pin arrival plus the mean clock tree path of
the view, 183 ps) meet the mean arrival at the top's flops::

    clock: balance 0: top flops 731.5 ps, slice flops 492.9 ps (pins + 183.2), gap 241.0 ps
    clock: balance 10: top flops 731.7 ps, slice flops 748.8 ps (pins + 183.2), gap -17.1 ps

The tree builder still inserts about 110 delay buffers to balance the register tree against the
clock gates' subtrees, so the top's flops arrive at 730 ps on average, and the gated flops are
spread from 275 to 880 ps. Setup at SS is -524 ps, at the clock gates' enables, whose clock pins
arrive ahead of the gated flops by the depth of their subtrees. Hold repair took 4,570 buffers.
In the first attempt all SRAMs hung on the nearest free leaf, one of them 210 um away and shared
by three SRAMs, and hold at the banks' write data failed by 401 ps. Each SRAM now takes a buffer of
its own.

Global route of tree 3
----------------------

Global routing did not converge. Each overflow iteration took about 3.5 minutes, and the run was
stopped at its 13th of 50. A run with no iterations showed where the overflow lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1832019        933173           50.94%             2 / 177 / 319372
    M5             1652706        689861           41.74%             1 / 109 / 186781
    Total          8795560       2492905           28.34%            29 / 298 / 640309

Binned by position, most of the vertical overflow lies in the first 11 um of each slice's west
edge, where the abstract blocks M1 to M6, and most of the nets there are buses that the spine
sends to several slices (``hdr_data``, ``in_data``, ``in_tcp_mask``). Their trees run along the line
of slice pins, which lies inside the blocked edge. A buffer beside each slice pin of such a net
(1,077 nets, 2,166 buffers in the trial) cut the worst edge from 177 to 31 tracks on M3 and the
total overflow to 409,615. What remained was the columns themselves, about 30 tracks a row short
in the west and 86 in the east beside the egress banks, and the horizontal crossings over
``u_slice2`` that the router would move to the channels in its iterations. Lower layer
adjustments (0.1 to 0.2) alone left 509,337, and a shifted routing grid changed nothing.

Placement 13
------------

The columns are now sized for the slice buses at 35% of the vertical tracks instead of half,
which makes them 57.0 and 53.6 um wide and the die 229.99 x 747.36 um, and
``flow/lib/split_inputs.tcl`` buffers the nets into several slices (1,140 nets, 2,292 buffers)
ahead of placement repair. Placed timing improved far more than the routing figures alone would
suggest, since the columns are no longer packed::

    place: wns_sdc_ps -49.8
    place: tns_sdc_ps -5026.4
    place: wns_ps -79.8
    place: utilization_pct 58.0

The worst paths are now ``u_slice0`` to the register block's ``access_wdata`` in the south band
(-80 ps with the skew allowance) and ``u_slice0`` to the egress banks' write data (-61 ps).

Trees 4 to 6: the SRAMs' clocks
-------------------------------

Tree 4 hung each SRAM on a buffer of its own from the nearest branch above the leaves. The banks
were then clocked 77 to 229 ps ahead of the flops' mean of 770 ps, and hold failed by 222 ps at
the start of hold repair (worst at ``u_writer.u_buffer.g_bank[2].g_slot[0].stored_word[8]``), so
the run was stopped. Tree 5 chose among all free tree buffers by arrival, with a BUFx8 and 35 ps allowed for
it, and clocked the SRAMs 13 to 143 ps late, because the buffer and its wire took 84 to 185 ps.
Tree 6 allows 90 ps for a BUFx12 and counts 0.5 ps a micron against distance:

======================== ============ ============ ============
SRAM clock (ps at SS)    tree 4       tree 5       tree 6
======================== ============ ============ ============
``u_egress0``            693.0        785.6        781.2
``u_egress1``            669.9        769.7        764.7
``u_egress2``            541.3        819.6        731.9
``u_egress3``            587.1        827.7        742.3
``u_freebuf``            601.5        899.6        755.6
flops' mean              770.0        757.2        757.4
======================== ============ ============ ============

Tree 6 took 12 delay buffers on the slice feed and ended 9.5 ps from balance. Its register arrivals
still spread from 312 to 894 ps. The clock gates' own clock pins arrive about 475 ps before the
latest gated flops, so their enables fail setup (-306 ps after setup repair, in the writer's slice
entries), and hold repair took 9,817 buffers, which left setup at -445 ps at SS (FF +20.7 ps).

Global route 2, of tree 6, started with 219,038 overflow (Max V 49 on M3, against 177 in global
route 1) and took about 5 minutes for each overflow iteration. It was stopped at its 13th of 50.
The remaining overflow is spread along the columns and over ``u_slice2``.

Top placements 14 to 16
=======================

Placement 14 takes the RTL of seven changes to the top's own units, each made for a failing path
of the earlier placements: the local address table's read mux ends in its own register, the
writer's step registers select on their own count rather than on the late start, the banks' read
gate takes a local copy of the test enable, each slice's beats are registered at the writer's
input, each bank's pick is made a cycle ahead, each command queue keeps local copies of its enable
and of the buffer base, and the B response's ID is decoded ahead of its register. The latency
stays 16 cycles and every bench run passes. Synthesis gives 51,652 cells for the top's own logic.
With the floorplan of placement 13::

    place: wns_sdc_ps -15.4
    place: tns_sdc_ps -36.6
    place: wns_ps -45.4
    place: tns_ps -1848.5

The worst paths run from the register block's window enable to the egress banks' registered pick
(-45 ps with the skew allowance), through a queue's ring slot to its completion-full flag, and
from ``u_egress3``'s read data to the AXI write data. The tree's skew between gated and free flops,
not placement, is now what the top's timing depends on.

Tree 7, built on placement 14 with the flow of tree 6, clocks the SRAMs at 758 to 784 ps against
the flops' mean of 786 ps and the slices' flops 3.9 ps from balance, but its register arrivals
still spread from 323 to 954 ps. Setup at SS is -370.4 ps after 10,515 hold buffers (FF -7.3 ps,
hold +10.0 ps at both corners). The tree builder's option ``-balance_levels`` left the arrivals of
a tree-only run on placement 14 unchanged (free flops 796 to 949 ps, gated 590 to 930 ps).

Placement 15: the east column and the trunks
--------------------------------------------

A global route of placement 14 without a tree (``-congestion_iterations 0``) still overflowed by
196,179, most of it vertical: in the east column beside the banks, where the writer's cells crowd
along the bank column rather than the whole stack and its own buses to the banks come on top of
the slice buses, and in the west along the line of split buffers, which all stood 1 um from the
slice edge so that every broadcast net's trunk took the same track line. Placement 15 adds the
writer's cell area over the bank column's height to the east column's route need instead of
taking the larger of the two (east column 77.76 um, die 254.18 x 747.36 um), and sets each net's
split buffers at one of twelve distances from the pin edge.

=============================== ============= =============
figure                          placement 14  placement 15
=============================== ============= =============
WNS at placement, 27 ps (ps)    -15.4         +16.5
WNS with skew allowance (ps)    -45.4         -13.5
utilization                     58.0%         52.4%
overflow, no tree, no iteration 196,179       77,708
of it on M3 and M5              110,450       20,493
of it on M2, M4 and M6          77,006        56,216
=============================== ============= =============

In the router's congestion report, 22,622 of the 22,899 units of horizontal overflow lie at gcells
of zero capacity over ``u_slice2``, where nets from the west column to the east cross the slice in a straight line that
the overflow iterations must move to the channels. The vertical remainder lies in the west column
within 20 um of the slices, where the split buffers stand.

Global route 3 takes placement 15 without a tree through 15 overflow iterations in 13 minutes. The
overflow falls from 77,708 to 412, all on M4 and M6 at zero-capacity gcells over ``u_slice2``
(y = 219 and 340 um), where a few crossing nets were not yet moved to the channels::

    M4             2645999        292224           11.04%             1 /  0 / 206
    M6             1706015        143462            8.41%             1 /  0 / 206
    Total         13512399       2380051           17.61%             2 /  0 / 412

So the top's floorplan routes globally. What keeps the top from detailed routing is the tree:
its gated spread costs about 370 ps of setup and about 10,000 hold buffers.

Placement 16 sets the split buffers at one of 24 distances, up to 52 um from the pin edge, so that
the broadcast trunks use the whole west column. Placed timing is the same (+16.5 ps, -13.5 ps
with the skew allowance, TNS -57 ps against -90 ps), and the overflow before iterations falls from
77,708 to 62,945, the part on M3 and M5 from 20,493 to 6,414. The remaining 56,054
on M2, M4 and M6 is the straight crossing over ``u_slice2`` that the iterations move::

    M3             2843614        907930           31.93%             1 /  9 / 4774
    M4             2645999        280445           10.60%             5 /  1 / 34349
    Total         13512403       2261998           16.74%            15 / 22 / 62945

On placement 16 the tree builder spreads the flops much less than on placement 14. Tree-only runs
(the flow's tree and feeds, no repair) gave these late arrivals at SS:

================================================ ============ ============ ============
tree-only run                                    free flops   gated flops  delay buffers
================================================ ============ ============ ============
placement 14, the flow's settings                796 to 949   590 to 930   97
placement 16, the flow's settings                599 to 714   597 to 721   67
placement 16, sinks in clusters of 30 in 100 um  585 to 685   607 to 745   68
placement 16, clock gates in tens within 100 um  540 to 650   547 to 656   34
================================================ ============ ============ ============

The last setting is now the top's (``cts_extra`` in ``flow/gro_top/clock.tcl``).

Tree 8 is the flow's tree on placement 16 with that setting. The slices' flops meet the top's mean
of 585 ps after five delay buffers (-7.3 ps), the SRAMs are clocked at 559 to 648 ps, and the
registers' arrivals spread from 276 to 666 ps. Hold repair took 4,119 buffers, and setup at SS is
-76.7 ps after repair, worst from ``u_slice0`` to a command queue's ``data_reads`` and to a
register window's clock gate::

    cts: setup_wns_ss_ps -76.7
    cts: setup_tns_ss_ps -14954.9
    cts: setup_wns_ff_ps 161.4
    cts: hold_wns_ss_ps 10.8
    cts: hold_wns_ff_ps 10.0
    cts: cells 64732

Its global and detailed routes have not been run.
