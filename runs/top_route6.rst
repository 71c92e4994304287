Top route 6, first part, and the route ECO between the parts
============================================================

Top route 6 runs the detailed router on top global route 12's database (placement 18, tree 15)
in two parts, with the route ECO on the first part between them (flow/gro_top/route.tcl,
``make route-top``). Tree 15 was built before the tree stage ran flow/lib/port_clock.tcl, so this
layout's port registers are balanced by the route ECO alone; a rebuild from the committed files
also balances them after the tree.

First part
----------

The first part ran at twelve threads from the start of a working session, with a deadline 5 h 20
min after it. The route stage starts a pass only while 1.2 times its longest pass and ten minutes
still fit before the deadline, so it stopped after pass 1 and wrote its database
(``6_2_route_part.odb``). Its passes repeated top route 5's exactly, marker for marker.

========================= ============ ============
figure                    pass 0       pass 1
========================= ============ ============
time                      1 h 18 min   1 h 56 min
markers after the pass    36,470       6,873
peak memory               38.6 GB
wire length                            1,463,197 um
========================= ============ ============

Pass 1 took 20 minutes longer than in top route 5, with the ECO's trials below (two threads)
and a synthesis job beside it. The wire lies mostly on M3 (555,073 um) and M5 (326,000 um), with 150,900 um on
M2. The level now runs two passes in its first part (``route_part_passes``), so that the part and
the ECO end within a session.

Extracted, the part reads -186.5 ps of setup at SS (total -48.7 ns), against -169.4 ps (total
-20.6 ns) in the global route stage's own report with the data nets estimated. The worst paths
are in the register block, as in that report: ``u_regs.access_macro[0]`` to ``u_regs.access_wdata[18]`` and
``u_regs.addr[8]`` to ``u_regs.rdata[27]``, through long nets that take 60 to 230 ps each.
Three of them:

=================================== ======================================= ==========
driver                              wire of its net                         delay (ps)
=================================== ======================================= ==========
``wire31411`` (BUFx16f)             93.7 um of M2, 36.6 um of M3            59.0
``wire31292`` (BUFx12f)             59.4 um of M7, 45.9 of M6, 35.6 of M5   228.9
``wire31502`` (BUFx12f, 26 loads)   116.7 um of M3, 45.7 um of M2           108.1
=================================== ======================================= ==========

Hold reads +19.5 ps at SS and -5.1 ps at FF there.

The ECO's trials on global route 12
-----------------------------------

Before the part ended, the route ECO was run on global route 12's database with that stage's
parasitics in place of a part's (the router's parasitics for the data nets at SS, read for both
corners), at two threads beside the route, to try each new step. Each try took 7 to 13 minutes.

- Shift mode's port hold list (flow/lib/shift_hold.tcl): 25 pins, worst -88.7 ps at SS and
  -75.6 ps at FF, at u_core_reset_sync's two RESETN pins from rst_n (removal). The other 23 miss
  at FF alone by 0.0 to 9.5 ps: inputs from s_axis and m_axi_b into the parser and the writer. The
  shift mode's mean clock arrival is 20 ps earlier than the functional mode's (its reference
  register u_parser.match[6] at 320.1 ps at FF against u_parser.hdr_data[180] at 340.1 ps), so a
  port path that meets hold by 16.3 ps in functional mode misses by 3.7 ps in shift. Each pin now
  takes a chain of BUFx2 sized by its slack (9 for each reset pin, 47 in all), in place of one
  buffer.
- Clock pin slews (flow/lib/clock_slew.tcl). With the global route's parasitics, 59 register
  clock pins were over 55 ps at TT, 147 at SS and 52 at FF; the slow corner read 1.02 to 1.16
  times TT on the pins near or over the limit. The worst were a leaf of the register block's
  clock with 20 flops in two groups 136 um apart and its buffer between them (184.8 to 187.3 ps
  at TT), a wire buffer of the tree's own repair driving u_writer.out_ready[0] 128 um away
  (197.3 ps), the four slice clock pins (73.9 to 116.4 ps), each pair of slices hanging from one
  buffer over 187 um, and leaves of the writer's queue clocks (58 to 76 ps). The repair put 27
  BUFx12 beside the groups of pins over 57 ps at SS. Under the placement estimate (clock wires
  on M5), TT clock pin slews went from 33 pins over 55 ps (worst 112.0 ps) to none (worst
  46.1 ps).
- Port registers: one round of port_clock_balance on the extracted arrivals took the 696 port
  registers from -74.8..+107.4 ps (268 over 25 ps) to -41.6..+20.5 ps (129 over 25 ps, none
  over sign-off's 44.4 ps), with 14 nets buffered and 2 branches moved; setup went from -95.5
  to -102.4 ps at SS.
- Hold repair after them: 569 buffers, hold +14.9 ps at SS and +10.0 ps at FF from -59.4 ps at
  FF, setup unchanged.
- Useful skew (flow/lib/useful_skew.tcl). Without a hold bound it delayed 31 leaves by 40
  buffers (setup -95.5 to -79.0 ps), and the hold repair after it then took setup to -180.6 ps,
  since its buffers sat on the delayed flops' data pins, which the failing setup paths share.
  With the bound of the hold slack at the data inputs, 8 leaves took one buffer each: setup
  -83.1 ps before the port balancing, and -96.1 ps (total -12.8 ns) after the ECO's hold repair,
  against -102.4 ps (total -13.3 ns) without it. The hold slack left by the global route stage's
  repair (about 10 to 50 ps) is what bounds it.
- 1,296 nets to route again with every step on; legalization of the new cells alone (max
  displacement 39.4 um); the incremental global route ended.

With the global router's parasitics the worst setup path runs from u_slice0's cmd_data[136]
(clock pin at 354.0 ps, the view's clock-to-output 318.5 ps) through about fifteen gates of the
host writer's command queue 0 to data_reads[4] (clock at 471.7 ps): 721 ps of logic. 517
endpoints failed setup at SS, total -11.8 ns. The worst 40 were all in the host writer and the
parser: queue 0 and 1's data_reads, data_idx_a, u_issue.aw_room and aw_held, the enable of
u_fetch's beat buffer gate 1, and u_parser.in_barrier.

The route ECO on the first part
-------------------------------

The ECO ran on the first part with its extracted parasitics (``ROUTE_ECO_FROM=6_2_route_part``)
and wrote ``6_2_route_part_eco.odb``. Its first run had no slew repair. The global route stage
had ended with slew misses that the level did not repair (its report lists 515.7 ps against
320 ps at ``wire26362/A``, and 354 ps at the register block's read multiplexers), and on the
first part a buffer at the end of one long net saw 470 ps at SS (``wire31292``). The ECO now
starts with repair_design on the extracted parasitics (``-slew_margin 15``, as the slice uses),
and the second run is the one kept (four threads, 18 minutes with the shift mode's session):

=================== ============== ============== ================ ==============
step                first run (ps) total (ns)     second run (ps)  total (ns)
=================== ============== ============== ================ ==============
before              -186.5         -48.7          -186.5           -48.7
slew repair         not run                       -167.4           -39.4
useful skew         -174.1         -36.5          -167.4           -32.2
port clocks         -174.1         -40.7          -153.9           -39.9
hold repair         -174.1         -40.7          -153.9           -39.9
=================== ============== ============== ================ ==============

Setup is the worst slack at SS. Hold after the second run is +15.0 ps at SS and +10.0 ps at FF.

- Slew repair found 255 slew misses and one load miss, resized 18 cells and put 195 buffers on
  251 nets.
- Useful skew delayed 95 leaves with 119 buffers (137 leaves and 201 buffers in the first run).
- Clock pin slews: 89 register clock pins over 57 ps at SS, worst 213.0 ps at
  ``u_regs.op_rdata[37]``; none over it after the buffers, as far as the session could see (the
  nets it made have no parasitics until they are routed).
- Port registers: from -73.7..+76.0 ps around a mean of 581.6 ps (328 over 25 ps) to
  -40.1..+18.8 ps (100 over 25 ps, none over sign-off's 44.4 ps). The balancing gained 13.5 ps of
  worst slack and cost 7.7 ns of total.
- Hold repair: 363 buffers.
- Shift mode: 23 pins missed hold from a port (worst -95.3 ps at SS and -76.2 ps at FF, the two
  reset synchronizer pins), 61 delay buffers in all.
- 1,408 nets lost their wires, for the resumed part to route.

Resumed part
------------

A resumed part was first started at ten threads once the ECO's first run had ended. Its
incremental pass reached 20% in 23 minutes (2,652 markers) and was stopped, since it would not
have ended before that session's landing.

The next session resumed from the second run's database at twelve threads, with a deadline
5 h 15 min ahead (``route_resume.log``). It removed the wires of 3,041 nets that ended on a pin's
shape outside the pin's access points, on top of the 1,408 nets that the ECO had left without
wires.

=================================== ============ ==========================
pass                                time         markers
=================================== ============ ==========================
0, incremental                      1 h 23 min   29,026
1, repair (offset 0)                stopped      26,781 at 20%, 31 min in
=================================== ============ ==========================

The incremental pass ended with four times the markers that the first part had left (6,873), and
the repair pass went at about 15 minutes for each tenth of the die, so that one pass would have
taken 2 h 30 min and the deadline would have allowed no other. The route was stopped, and nothing
of it was kept; its markers were not written, since the router writes its report at the end. The
first part's 6,873 markers lie over the east column (the host writer's core, x 150 to 250 um, y 250
to 400 um, 3,559 of them) and the west column (the parser, x 0 to 50 um, 1,594), mostly on M2 and
M3 (2,253 and 2,283) and M4 (1,112); 2,106 of them involve a supply rail. The full sign-off run of
this session was made on the first part's database instead (top sign-off 1).

Removing and routing again some 4,500 nets in a die this crowded cost more than the ECO saved: the
incremental pass left nearly as many markers as a fresh route's first pass (36,470), as top route
4's resumed part had done (27,075). The first part's markers point at the host writer's core, about
29,800 cells in a column 77.8 um wide, as the place where the top is too crowded to route in a
session. That is open, together with the size row of the pending list.
