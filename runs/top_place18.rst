Top placement 18, tree 15 and global route 12
==============================================

Placement 18 is the first top run on the RTL that registers each slice's ``reg_ack`` and
``reg_rdata`` in the register block and streams a window command's slice operations (commits
3d6f4e9 and 6af91f2). The top's placement stage also buffers its ports now, with each buffer a
quarter of the way toward its logic as in the slice, and gives each tied input a tie cell of its
own (157 TIELO and 15 TIEHI), after sign-off on top route 3's database found 162 unbuffered ports
and one tie net of 159 loads at 5.5 ns of slew. Synthesis, floorplan and global placement ran at
six threads, the later stages at ten.

================================================ ============== ==============
figure                                           placement 17   placement 18
================================================ ============== ==============
setup WNS at SS, ideal clocks (ps)               -78.1          -4.5
with 30 ps for the tree's skew (ps)              -108.1         -34.5
cells after placement                            75,542         76,858
cell area (um2)                                  10,109         10,298
================================================ ============== ==============

The register paths from ``u_slice0`` are gone from the top of the list. Tree 15, the flow's tree
(tree 13's) on placement 18, reads -111.5 ps at SS and -3.72 ns of TNS, against -54.8 ps and
-4.36 ns for tree 13. Its worst paths run from ``u_slice0``'s command outputs through about fifteen
gates of the writer's queue 0 to ``data_reads``::

      359.5  359.5   clock network delay (propagated)
      314.8  674.3 v u_slice0/cmd_data[135] (gro_slice)
       ...
       32.8 1385.7 ^ _84607_/Y (OAI21x1_ASAP7_75t_SL)
              1388.6 ^ u_writer.g_queue[0].u_queue.data_reads[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      448.8 1336.8   clock network delay (propagated)
             -111.5   slack (VIOLATED)

Global route 12 on tree 15 met no overflow in its first route. Setup read -358.7 ps at SS before
repair, led by ``u_regs.access_wdata[18]``, and -102.7 ps after the setup repair (GRT 10:
-210.8 and -178.3 ps). Hold repair on the clock's routed parasitics added 4,582 buffers, after
which setup read -169.4 ps with the data nets estimated.
The second full route kept the first routes of 1,809 clock nets and routed 63 again whose pins
had moved. It ended with no overflow and 1,615,890 um of wire (global route 10: 1,592,121 um).
The database is the start of the next detailed route. The picture ``gro_top.place.png`` now
shows placement 18.

Not done: the detailed route. Setup after the global route stage is still 169.4 ps short at SS,
so the route will measure the layout rather than close it.
