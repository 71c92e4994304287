Sign-off on top route 3's database
==================================

The top's sign-off had never run past its early checks, because no top route has finished. Top
route 3's database holds every net's wires after the router's first pass, with 31,096 markers
left. It was taken through the stages after the route (extraction, the ECO, fill and the stream)
and through a full ``signoff run`` in a scratch build, to find what the configuration and the
flow still lack before a finished route arrives. The RTL is the one before the registered slice
answers (commit e597e4d), and the result signs nothing off.

============================ ========== =================================================
stage                        time       result
============================ ========== =================================================
extraction                   114 s
ECO                          273 s      setup -340.9 to -335.9 ps at SS, 6,418 cells to
                                        SLVT, hold -37.6 ps at FF
fill and final database      30 s
stream                       52 s       234 MB
scan shift (``make``)        516 s      21 chains of 92 to 2,933 flops, 65,515 bits
                                        shifted out as expected
============================ ========== =================================================

The checks that failed, and what was done:

============== ================================================== ===============================
check          finding                                            action
============== ================================================== ===============================
structure      27 constant AXI request fields and 8 unread bits   listed with their reasons;
               had no entry                                       7 of 7 pass on this database
crossings      the entries named the RTL's register paths         renamed; 8 of 8 pass
               (``u_regs.u_apb.req``), and the layout names the
               flops after the nets they drive (``u_regs.req``)
electrical     162 ports meet logic without a buffer, and one     ports buffered and ties split
               tie cell drives 159 inputs (5.5 ns of slew)        at the top's placement
slack          setup -335.9 ps at SS from ``u_slice0/reg_ack``;   the slice answers are
               hold -37.5 ps at FF on 318 endpoints; in shift,    registered in the RTL now;
               ``rst_n`` to ``u_regs.u_apb.u_sync.meta[2]``       the rest is open
               -4.43 ns and removal -6.3 ps
clocks         214 of 697 port registers more than 44.4 ps from   open
               the mean (``u_regs.laddr[55]`` +222.8 ps at SS);
               28 clock pins over 60 ps of slew at TT (88.3 ps)
lvs            1,297 shorts                                       the route's markers; a
                                                                  finished route must clear them
size           47,583 cells against 42,000                        open (pending row)
============== ================================================== ===============================

These passed: lock, design, equivalence, placement, grid, bench (16 of 16), coverage, parasitics,
corners, power, IR, macros, SDC, constraints, exceptions and the gate-level simulation (24 of 24).

The port registers include the heads of the scan chains, whose ``SI`` pins are timed from the
``scan_in`` ports in functional mode as well, and the writer's realigner entries, which reach the
AXI write data outputs. The tree does not balance them against the mean yet.

Not done: the run was stopped after 57 minutes, before its routing, DRC, mutant and RTL checks had
ended, to free the machine for the next global route. The own checks other than the scan shift
were not run on this database.
