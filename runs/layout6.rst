Slice layout 6 and the top on the RTL of commit 17d53ff
=======================================================

Every build folder was empty again. The slice was built from the committed files as slice layout
6, and the top was placed four times on the RTL of commit 17d53ff, which gives each writer queue
five completion entries (the mend for runs of one-beat lone MSDUs) on top of every mend that
global route 17 carried.

Slice layout 6
--------------

The committed flow from synthesis to the stream on the slice RTL of commit 612b44d, eight threads,
beside the top's runs (3 h 43 min, 3 h 3 min of it in the detailed route). It repeats slice layout
4 figure for figure: +24.0 ps with ideal clocks at placement, +0.9 ps after the tree, -12.5 ps
after the global route, -29.6 ps extracted after the route and +0.6 ps in the final database after
16 SLVT swaps, with no marker left by the detailed route (18,459 after pass 0, 0 after the ninth
pass). Its views were written from the final database, one corner a run. Its abstract is the
same, line for line, as the abstract written from its tree database.

The top on the RTL of commit 17d53ff
------------------------------------

Synthesis gives 52,042 logic cells (56,605 standard cells), against 50,257 for the RTL of commit
3c5ce44: the fifth completion entry of the four queues and its wider selects.

================================= ============== ================ =============== ===============
figure                            placement 38   placement 39     placement 40    placement 41
================================= ============== ================ =============== ===============
slice views                       tree           tree             tree            final
change against the committed flow none           scan ports under slice link in   none
                                                 the west column  the west column
placement, ideal / skew (ps)      -72.3 / -102.3 -128.8 / -158.8  failed          -106.9 / -136.9
placement TNS, ideal / skew (ps)  -154 / -300    -158 / -306      n/a             -371 / -561
tree                              37             38               n/a             39
tree, setup at SS (ps)            -106.2         -255.5           n/a             -256.1
tree, setup TNS at SS (ns)        -3.16          -49.86           n/a             -37.55
tree, hold at SS / FF (ps)        +10.9 / +10.0  +10.6 / +10.0    n/a             +10.1 / +10.0
================================= ============== ================ =============== ===============

Placement 38 (the committed flow with the slice's tree views) is led by the func mode's scan
output budget and by the slice link. ``scan_out[6]``, from ``u_slice1``'s ``scan_out[2]`` on the
slice's west edge to its pin on the south edge just west of the stack, reads -102.3 ps with skew:
the placement's repair had put three of its buffers into the channels between the slices and into
the east column, so the channel inverters led the net through the channel between ``u_slice1``
and ``u_slice2``, down the west column, through the channel between ``u_slice2`` and ``u_slice3``
to the east column and back. The slice link's ``ack[0]`` to ``reg_req[0]`` (-92.1 ps) crosses the
stack three times, since ``u_regs.u_slices`` lies in both columns (90 cells west, 74 east, 19 in
the channels). On tree 37 the setup repair took -138.1 ps to -106.2 ps and stopped at
``scan_out[6]``; after it come ``u_parser.in_type[0]`` (-95.8 ps: five hold buffers on
``s_axis_tkeep[2]``, whose flop is clocked 69 ps before the port reference), the issue stage's
step clock gate (-60.1 ps), ``scan_out[3]`` (-53.1 ps) and the bank's read data (-47.7 ps).

Top global route 18 ran on tree 37 with the slice's tree views, six threads. The first route
left 333 units of overflow after its congestion iterations (1 h 24 min; 97 on M2, 123 on M4), and
the setup repair on the router's parasitics started from -642.9 ps at ``u_slice3``'s
``in_data[88]``, 848 endpoints failing. It had not finished its first round 40 minutes later and
was stopped, so the stage wrote no database.

Placement 39 put the scan ports under the west column (the south edge from 1 um to 8 um short of
the stack), so that no scan net would reach a channel. No scan port is among its failing
endpoints, but the placement came out otherwise: the slice link leads (``reg_req[0]`` -158.8 ps with
skew), and on tree 38 the link and the register bank's window clock gates lead: the setup repair took
-211.4 ps (1,232 endpoints) only to -203.2 ps, and the hold repair after it left -255.5 ps. Placement 40 held the 183 cells
of ``u_regs.u_slices`` to a region over the whole west column. The detailed placement of its
resize step failed (DPL-0036): an inclusive region keeps every cell outside its group out of
it, so the split buffers of the west column had no place. Neither change is in the repository.

Placement 41 is the committed flow again, placed, given its tree and routed with the slice's final
views, as placement 36 was.

Placement 41 reads -106.9 ps with ideal clocks. Its lead is the path that the writer's mend for
mixed streams added (commit 70c3817), from queue 3's ``base_block`` through the issue stage's pick
into queue 1's command ready and follow flag (-136.9 ps with skew): 65 of queue 1's cells lie in
the channel between ``u_slice1`` and ``u_slice2``, and the path enters and leaves the channel
through two pairs of channel inverters (212 ps of its 944 ps). The slice link follows
(``reg_req[1]``, -89.6 ps), with ``u_regs.u_slices`` again in both columns (84 cells west, 83
east, 16 in the channels). Placement 36, on the RTL before the fifth completion entry and with
the same flow and views, read -0.9 ps.

Across placements 35 to 41 the lead moves between the same few groups (the slice link, the
register bank, the writer's queues and the scan outputs) as small changes to the netlist, the
views or the pins move cells of one block between the columns and the channels. The placer
spreads cells over the stack, and the legalizer puts each at the nearer column edge or into a
channel, so one block can end up on both sides of the stack and its paths cross it several times.

On tree 39 the setup repair started from -212.1 ps (1,710 endpoints) at queue 1's command ready
and ended at -253.5 ps there, and the stage reads -256.1 ps at SS: queue 1's command ready, follow
flag and pending follow flag, then the issue stage's AW offset and its two clock gates (-118 to
-121 ps). No global route was run on it before the session's end.

So tree 37 (-106.2 ps) is the best top database on this RTL, and it is kept with placement 38 and
tree 39 in the build folder of this session, not in the repository. None of these layouts is
fit for detailed routing: the next layout needs the top's blocks kept to one side of the stack
each, which no committed flow step does yet.
