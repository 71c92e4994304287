Top route 2 and the slices' track grid
======================================

Top route 2 was the flow's detailed route of top global route 4 at eight threads, with the M4
tracks laid on the slices' grid in the route stage. Pin access found every pin. It was stopped
after 96 minutes, at 90% of its first iteration, with 37,924 open markers and 31.5 GB in use::

    Completing 80% with 36837 violations.
    elapsed time = 01:18:54, memory = 30699.80 (MB).
    Completing 90% with 37924 violations.
    elapsed time = 01:21:39, memory = 31522.60 (MB).

The router's start-up warned about 1,700 block and macro pins:

============================== ============================================ =======
pins                           warning                                      count
============================== ============================================ =======
M6 pins of u_slice0, u_slice2  DRT-0419, no track through the pin's centre  700
M6 pins of u_slice1, u_slice3  DRT-0418, no pin on the routing grid         700
M4 pins of two egress banks    DRT-0418, no pin on the routing grid         300
============================== ============================================ =======

The slices' pins are on M4 and M6, whose pitches are 0.048 and 0.064 um. The slice pitch of
185.76 um (a multiple of 4.32 um, common to the rows, the site and M4) is 2,902.5 M6 pitches, so
every other slice's M6 pins lie half a pitch off any one set of tracks. The banks' pins had been
put on the die's M4 tracks when the banks were placed, and the route stage then moved those
tracks to the slices' grid.

Even with every pin on the grid, the top's detailed route does not fit in one working session.
Its global route has 1,583,584 um of wire against 482,228 um for the slice, whose detailed route
took 2 hours 28 minutes at the same thread count, so the top needs about eight hours.

The floorplan and the route stage
---------------------------------

The slice pitch is now a multiple of 0.192 um, the common multiple of the M4 and M6 pitches. It
is 186.816 um, with channels of 11.856 um against the 12 um allowed, and the die grows from
747.36 to 750.60 um in height. The slices' origins leave the row grid, which nothing at the top
depends on. The floorplan lays the M4 and M6 tracks at the phase of the slices' pins (y offsets
0.036 and 0.040 um) before the banks are placed, and place_macro puts each bank's pins on them.
It then stops if any M4 or M6 signal pin of a slice or bank is off its track. That check failed
on two bad inputs: the old 4.32 um pitch (``slice pins on M6 lie on 2 track phases (40 8)``) and
banks placed by setLocation without snapping (``1207 slice or bank pins off the M4 and M6
tracks``). The route stage no longer moves tracks. The bump feed points (``make power-sources``)
are unchanged, since the bumps and the straps under them keep their die coordinates.

The route stage can now run in parts: ``ROUTE_END_ITER`` ends a part after that many passes and
writes ``6_2_route_part.odb``, and ``ROUTE_RESUME=1`` starts the next part from it. Every pass
writes its markers as well, so a stopped route still shows them.

Placement 17 and tree 10
------------------------

Placement 17 is placement 16's netlist on the new floorplan, and tree 10 its clock tree with the
flow's settings of tree 8:

======================================== ============ ============
figure                                   placement 16 placement 17
======================================== ============ ============
setup WNS at SS, placed, ideal (ps)      +16.5        -78.1
failing endpoints, placed                0            1
setup WNS at SS after the tree (ps)      -76.7        -57.8
setup TNS at SS after the tree (ns)      -15.0        -2.7
hold WNS at FF after the tree (ps)       +10.0        +10.0
hold buffers at the tree                 4,119        4,059
cells after the tree                     64,732       64,627
======================================== ============ ============

The one placed miss is the scan chain's last flop of ``u_writer``'s first command queue to
``scan_out[19]`` at the south edge. After the tree's repair it is no longer among the ten worst
paths, which all end in ``u_writer``'s command queues (``data_reads[2]`` at -57.8 ps).

Top global routes 6 and 7
-------------------------

Top global route 6 took tree 8 (placement 16) through the global route stage with the
incremental route that top global route 4 called for. The router stopped in the first step of
the setup repair, after 43 minutes::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (96, 464) usage=65535 limit=3300

The stage now routes in full twice, as the slice does, and saves each clock net's first routes
with the pins that they reach. After the second route, every clock net whose pins have not moved
gets its first routes back, so that the detailed route follows the clock routes that repair was
made against. The router cannot estimate parasitics from restored guides (GRT-0008), so the
stage's figures are taken before the second route, on the first route and placement estimates
for the nets that repair changed.

Top global route 7 ran that stage on tree 8 at four threads in 2 hours 25 minutes (5.0 GB). It
kept the first routes of 1,766 clock nets and routed 60 again. Its figures repeat top global
route 4's up to the hold repair. Each column is read after the step that it names, the last
one from the stage's report:

=============================== ============= ============ ===========
figure                          before repair setup repair hold repair
=============================== ============= ============ ===========
setup WNS at SS (ps)            -340.9        -146.3       -417.6
setup TNS at SS (ns)            -78.5         -32.7        -203.6
setup WNS at FF (ps)            n/a           n/a          +75.3
hold WNS at FF (ps)             -172.8        n/a          +10.0
=============================== ============= ============ ===========

The hold repair itself takes setup from -146.3 to -417.6 ps, before any second route, so the
reading of top global route 4 above (hold buffers placed against one route's skew and then met by
another's) was wrong in its main part. Hold repair may go on where setup fails
(``-allow_setup_violations``), and it meets hold at FF with chains of up to 35 buffers. The worst
path runs from ``u_regs.strb[0]`` to ``u_regs.u_bank.g_entry[5].valid``, with 770 ps of hold
buffers at SS::

                      564.8  564.8   clock network delay (propagated)
     7    7.4   82.7  101.7  666.5 v u_regs.strb[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.7   13.4   39.0  705.4 v hold31145/Y (BUFx2_ASAP7_75t_L)
     ...
                            1815.2   data arrival time
                      528.7 1416.7   clock network delay (propagated)
                            -417.6   slack (VIOLATED)

The register bank's clock gates hang from the tree's long wire across the slices, whose delay is
mostly wire and changes less between corners than the cells of the launching flops' branch. At SS
the capturing flop's clock arrives at 528.7 ps against 564.8 ps at the launching one. The same
pair's arrivals at FF were not read, so that the skew reverses at FF, and one pair then misses
hold at FF and setup at SS at once, is the likely cause but not a measured one. The figures after hold repair use stale routes for the nets
whose pins the final legalisation moved (EST-0026, ``Missing route to pin``).

Top global route 8
------------------

Top global route 8 took tree 10 through the same stage at four threads. Its first route ended
without overflow, and the repair then read:

======================================== ============== ==============
figure                                   global route 7 global route 8
======================================== ============== ==============
setup WNS at SS before repair (ps)       -340.9         -219.3
endpoints failing setup before repair    1,092          901
setup WNS at SS after setup repair (ps)  -146.3         -100.2
hold WNS before hold repair (ps)         -172.8         -119.2
hold TNS before hold repair (ns)         -95.1          -3.9
endpoints failing hold                   2,299          964
======================================== ============== ==============

Its hold repair had run for more than 85 minutes when the working session ended, so it has no
database or stage report.

A tree from the middle channel
------------------------------

The clock nets that cross the slices on one wire can be listed from tree 10's database. Among them
are ``clknet_1_0_0_clk`` (x = 54 to 211 um at y = 281 to 306 um) and ``delaynet_27_clk`` (x = 35
to 211 um at y = 299 to 303 um), both over ``u_slice2``, where the router must go round through a
channel. A tree-only run on placement 16, outside the flow, hung each column's registers and clock
gates from a BUFx16f at that column's mouth of the middle channel, so that only the net between the
two mouths crosses, and it does so inside the channel. Arrivals at the top's registers at SS, in ps:

=========================== ================== ==================
tree-only run               placement estimate global route
=========================== ================== ==================
the flow's tree (tree 8)    540 to 656         553 to 871
a buffer at each mouth      623 to 833         645 to 874
=========================== ================== ==================

The routed arrivals stay within 41 ps of the estimate, but the tree builder's balance of the two
columns leaves them spread over 229 ps, so this is not yet a tree for the flow.
