Top route 4, a resumed part
===========================

Top route 3 ran the first pass of the detailed router on top global route 10 and saved its
database as a part. Resuming that part stopped as the next pass began:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_regs.laddr\[587\]$_DFF_P_/SI does not have access point

The SI pin of ``SDFHx1_ASAP7_75t_L`` has an M2 shape as well as its M1 shapes. The part's wire on
net ``_10102_`` ends on that M2 shape at x = 35.901 um, while the pin's preferred access point is
at x = 35.937 um. A worker's edge fell between the two (x = 35.910 um, seven gcells of 0.570 um),
and a worker looks for a pin only among the access points inside its own box, so the worker that
held the wire's end found no access point and the router stopped. Across the part, 3,204 nets had
a wire point on a pin's M2 shape in another gcell than every preferred access point of that pin.

The route stage now removes those nets' wires when it resumes a part, so that they are routed
again from their guides. The check takes 41 seconds on the top. Top route 4 resumed top route 3's
part with them removed, at twelve threads, and passed the point where the part had stopped:

================================================ ==================
figure                                           top route 4
================================================ ==================
wires removed before the resumed route           3,204 nets
first pass, time at twelve threads               1 h 21 min
markers after the first pass                     27,075 (31,096 in the part)
wire length after the first pass                 1,446,462 um
peak memory                                      38.6 GB
markers a fifth of the way into the second pass  26,815
================================================ ==================

The router treats a database that holds wires as incremental, and runs its first three passes
in that mode. At the top the first of them cost as much as a first pass from the guides, and the
second repaired almost nothing in its first fifth. A part therefore pays for a whole pass again
before any repair starts, so the run was stopped. The top's detailed route has to run in one
piece, started early in a working session with the machine to itself. About eight hours at
eight threads were estimated for it from top route 2's first pass and the slice's route, and a
session lasts about eight.

The markers after the resumed first pass, by layer:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    385      0    921      0    168      0    221      0
   EOL                  0   1213      0    444      0    294      0     74      0     74      0      1
   Metal Spacing      507   1134      0   2478      0    589      0    615      0    226      0     39
   Min Area             0      0      0      0      0      2      0      0      0      0      0      0
   Recheck             10   1268      0   1044      0    254      0     42      0      9      0      2
   Short                0   1593     62    707      9    518     23   1046      0    332     12    155
   eolKeepOut           0   7545      0   1184      0   1332      0    437      0    103      0      3

Not done: the resumed route was not finished, so it gives no routed database, stream or sign-off
run. The check that removes the wires was compared with a first version written for the probe
(3,204 nets flagged by both), and was not run on any other database.
