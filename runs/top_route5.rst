Top route 5, in one piece
=========================

Top route 5 ran the detailed router in one piece on top global route 12's database (placement
18, tree 15, the RTL with the registered slice answers), at twelve threads on a 15-core machine
with 47 GB, started at the beginning of a working session with nothing else heavy beside it.

================================ ============ ============ ============ ============
figure                           pass 0       pass 1       pass 2       pass 3
================================ ============ ============ ============ ============
time                             1 h 17 min   1 h 36 min   1 h 12 min   1 h 0 min
markers after the pass           36,470       6,873        5,690        1,022
peak memory so far               35.9 GB      39.3 GB      39.3 GB      39.3 GB
wire length                      1,465,534 um 1,463,197 um 1,462,685 um 1,462,958 um
================================ ============ ============ ============ ============

Pin access took 4 minutes. Pass 0 left more markers than top route 3's first pass on global route
10 (31,096). After pass 2 they were mostly metal spacing on M3 (1,165), end-of-line keep-out on M2
(1,320) and M4 (367), and shorts on M2 to M4 (633); 123 were metal spacing on M1 at cell pins.

After pass 3 the markers were mostly metal spacing on M6 (141) and M3 (80), shorts on M4 (101)
and end-of-line keep-out on M2 to M5 (247). The run was stopped as pass 4 began, 5 h 13 min after
its start, since a working session leaves about six hours for runs and the route writes its
database only at its end. Nothing of it was kept but its log.

What follows
------------

A route of this size needs parts. The stage's old resume ran the router's three incremental passes
again on the part (top route 4: the first of them took 1 h 21 min). The route stage now also runs
the router one pass at a time (``ROUTE_STEPPED=1``), ends a part at a pass's end before a
deadline and writes it, and resumes with one incremental pass followed by repair passes. A
database read anew holds no markers, so a repair pass alone finds nothing to do: on ORFS's gcd,
after a first part of one pass (63 markers), seven repair passes left the count that the ordinary
resume then found (49) unchanged, while one incremental pass (49 markers) and one repair pass
ended with none. The same scheme in the route stage, on gcd: a first part of two passes (63, then
9 markers) and a resumed part of one incremental pass (13) and one repair pass (0), which wrote
the routed database; with a deadline too near, a part wrote its database without starting a pass.

With the passes of top route 5, a first part of passes 0 to 3 takes about 5 h 10 min with pin
access and leaves about a thousand markers, and a second part one incremental pass (about 1 h 20
min, after top route 4) and repair passes.
