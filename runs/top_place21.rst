Top placements 19 to 22, trees 16 to 18, top route 7 and the slice's timing views
=================================================================================

The slice's timing views
------------------------

Flat timing on top sign-off 1 failed hold by 78.0 ps at FF where sign-off with the views read
-5.1 ps. The fast view gave input ``out_ready`` 64.5 ps of hold, while the slice alone needs
about 126 ps without the clock driver. The abstract stage timed the slice on the extraction of
its own session, and there the capture clock at ``out_credit`` read 119.3 ps. With the same
parasitics written and read back after the SDC it read 162.5 ps, as sign-off's parasitics give.
Via resistance is not the cause: the stage's SPEF is byte for byte sign-off's with or without the
kit's cut resistances set in the database. The abstract stage now reads its parasitics back
(commit a7b4553). Views written again from slice layout 2's final database:

=========================================== ========== ==========
figure                                      former     now
=========================================== ========== ==========
``out_ready`` hold at FF, fall (ps)         64.5       103.2
mean change of input hold at FF (ps)                   +27.2
mean change of clock-to-output at FF (ps)              +55.6
mean change of clock-to-output at SS (ps)              +87.0
slice insertion at SS, mean of views (ps)   183.2      255.8
=========================================== ========== ==========

Placement 19
------------

Top route 6 left 6,873 markers, nearly all on M2 to M4 over the writer's core and the register
bank, where cells abutted at the placer's 60% density. Placement 19 pads every cell by two sites
in global placement and one in legalization and places for routability (commit b702f93), on the
RTL of branch ``rtl-timing`` and the new views. Its clock tree (tree 16) read -282.2 ps at SS,
-51.9 ns in all, led by the fetcher's buffer gates (``u_writer.u_fetch.g_buf[0].u_gate``), whose
enable from ``buf_valid`` crossed about 500 ps of buffered wire to a gate clocked at 547 ps
against 921 ps at the launching flop. The tree builder had put 12 delay buffers ahead of the
register tree and 9 on the gates' tree, and the flops stood at 533 to 838 ps, median 715 ps.

Three probes on placement 19's database, each the tree builder alone with the flow's settings:

- ``-no_insertion_delay``: the builder no longer balances the gates' tree against the register
  tree. Ungated flops 378 to 550 ps, the flops behind gates 475 to 711 ps. No register tree of
  its own is made, so there is nothing to delay as a whole.
- the ungated flops on a buffer of their own at their centroid: that buffer became a leaf of the
  gates' tree, and the flops below it arrived at 750 to 910 ps, later than before.
- the builder's delay chain at the register tree's root taken out: the flops behind the gates
  then arrived 263 ps after the ungated ones on average, so the chain had matched the means.

None of them was kept. The tree's length follows from the gates' tree, and the failing enables
from logic that gathers all four queues along a column 750 um tall.

Placement 20 and tree 17
------------------------

Placement 20 adds the top's synthesis with RTL register names (commit 2222122) and the size
changes (44,565 logic cells). The global route stage ran on tree 17 (top global route 13).

=============================================== ============== ============== ==============
figure                                          placement 18   placement 19   placement 20
=============================================== ============== ============== ==============
logic cells, synthesized                        48,030         48,329         44,565
setup WNS at SS, ideal clocks (ps)              -4.5           -52.6          -27.3
with 30 ps for the tree's skew (ps)             -34.5          -82.6          -57.3
setup WNS at SS after the tree (ps)             -111.5         -282.2         -202.8
setup TNS at SS after the tree (ns)             -3.72          -51.9          -51.5
mean flop clock arrival at SS (ps)              554            718            598
=============================================== ============== ============== ==============

Placement 18 was timed with the former views, so its figures count the slice outputs 87 ps
earlier at SS. Tree 17's 920 failing endpoints lie in the writer (the fetcher's gates and
pointers, the egress banks' inputs from the issue stage, the queues' completion words, the W
queue), in the register block's slice requests and in the window gates.

Global route 13 met no overflow in either route (19.0% of the tracks used). Its setup repair took
the route's -383.1 ps to -120.0 ps, and the hold repair then added 3,449 buffers, after which
setup read -262.7 ps at SS and -78.7 ns in all. The worst paths now start at the core reset
synchronizer and end at the window data registers, across four long nets of 73 to 197 ps::

      635.1  635.1   clock network delay (propagated)
       54.8  689.9 v u_core_reset_sync.held$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
      134.1  916.4 ^ wire37327/Y (BUFx16f_ASAP7_75t_SL)
      113.0 1364.2 v _51083_/Y (OA33x2_ASAP7_75t_SL)
      196.6 1591.5 v wire37058/Y (BUFx16f_ASAP7_75t_SL)
             1721.4 ^ u_regs.u_bank.g_window[5].data[17]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      621.4 1509.4   clock network delay (propagated)
             -262.7   slack (VIOLATED)

The window data registers drive the SRAMs' write data in the east column, while the host and
slice data reach them from the register block's shared bus in the west, and the core reset
loads them through that bus. So the layout needs the window path and the reset's fan-out
reworked before it can close. The detailed route on this database (top route 7) measures its
routability alone.

Top route 7
-----------

Top route 7 is the detailed route of global route 13, a pass at a time, in one piece. Its first
pass took 4,602 s at twelve threads and left 29,727 markers, against 36,470 after the first pass
of top route 6 on the unpadded placement 18. The next pass was not started, since it would have
outlasted the session. The markers lie where they lay before: over the west column's middle
(8,298 of them between y 250 and 500 um) and over the writer's core in the east column (18,638
between y 200 and 500 um), most of them end-of-line and spacing rules on M2 and M3.

The picture of placement 20 (``gro_top.place.png``) shows why. The cells of both columns stand in
one block each beside the middle two slices, near the parser's ports in the west and the banks in
the east, while the north and south thirds of both columns hold almost nothing. The padding and
the routability mode kept the placer's target density of 60% inside those blocks, so the cells
stood as close as before with two sites between them. The columns as a whole are far emptier
(the die's standard cell utilization is about 10%), so a lower target density is the next
change, with the writer's timing read again at placement.

Placement 21 and tree 18
------------------------

Placement 21 runs placement 20's flow on the RTL of commits 38aa079 to 84f983d (the fetcher's
gates and pick, the egress bank muxes, the queues' completion heads, the shared pick module and
the register block's slice requests), at three threads beside top route 7.

=============================================== ============== ==============
figure                                          tree 17        tree 18
=============================================== ============== ==============
setup WNS at SS, ideal clocks (ps)              -27.3          -21.8
setup WNS at SS after the tree (ps)             -202.8         -155.9
setup TNS at SS after the tree (ns)             -51.5          -11.8
mean flop clock arrival at SS (ps)              598            638
=============================================== ============== ==============

Tree 18's worst paths run from the issue stage's ``data_grant[1]`` to ``r1_gen_data`` and
``aws_offset`` (-155.9 to -128.7 ps). Its global route has not been run.

Placement 22, a trial at 40% density
------------------------------------

Placement 22 is placement 21's database from the grid on, placed at a target density of 40%
instead of 60%, to test the change that top route 7 pointed to. The blocks of cells grew to about
twice their height in both columns, but setup at placement fell to -104.8 ps with ideal clocks
(-1.94 ns in all), against -21.8 ps (-0.09 ns) at 60%, since the writer's and the register block's
paths grew longer with the spread. The flow keeps 60%. A density between the two, or regions that
hold the register bank and the writer's queues near their slices, must be judged at placement
against both the picture and the slack before the next route.
