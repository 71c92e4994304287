Top port register clocks and the shift mode's reset paths
==========================================================

Probes of the top's clock arrivals at its port registers, and of the shift mode's constraints on
rst_n, run on databases that already existed. Nothing here is a layout run of its own: the flow
changes that they led to (flow/lib/port_clock.tcl, flow/lib/route_eco.tcl,
flow/lib/shift_hold.tcl and the crossing bounds of constraints/gro_top.shift.sdc) first act on the
database of top route 5.

Port registers on global route 12
---------------------------------

Top sign-off 0 (on top route 3's database) failed the clock check's port skew: 214 of 697
registers on clk's port paths lay more than 44.4 ps (5% of 888 ps) from the mean clock arrival,
up to +222.8 ps. The same count on top global route 12's database, with its global route
parasitics at SS, found the registers that a port reaches through logic alone, or that reach a
port, by walking the netlist from each port (clocks, scan enable, test mode and the resets
aside). It found 702 of them on clk, six of them clock gates; without the gates, which sign-off
does not count, 696, and 264 of those over 44.4 ps. The mean over the 11,880 clk registers was
611.0 ps. The largest groups:

.. list-table::
   :header-rows: 1

   * - registers
     - port
     - count
     - offset from the mean (ps)
   * - u_parser input registers
     - s_axis_tdata
     - 134
     - -74.7 to -13.2 (131 over)
   * - u_writer.u_fetch.beat_data
     - m_axi_rdata
     - 128
     - +96.9 to +107.5 (all over)
   * - u_writer.u_realign entries
     - m_axi_wready
     - 296
     - -100.8 to +12.9 (three over, the entries' clock gates)
   * - u_writer.u_issue
     - m_axi_awready
     - 51
     - -63.8 to +19.8 (five over)

The parser's registers hang on the free register tree, whose leaves arrive about 535 ps; the
beat registers hang three buffer levels below u_writer.u_fetch.u_beat_gate, whose clock input the
tree builder had already delayed to 588 ps with five delay buffers, so the branch arrived at
716 ps. The tree builder balances the gate's input, not the branch below it.

Balancing, on global route 12 under the placement estimate
-----------------------------------------------------------

port_clock_balance (flow/lib/port_clock.tcl) was run once on that database in memory, with the
placement estimate for all nets and a tolerance of 25 ps at SS:

- before: mean 559.0 ps, 696 port registers from -50.5 to +98.0 ps, 308 over 25 ps;
- one round: 13 nets took a BUFx4 in front of their early port registers, and two clock gates'
  inputs moved to earlier nets of the tree above them (15 changes, 30 nets);
- after: mean 558.4 ps, from -23.2 to +23.6 ps, none over 25 ps.

The placement estimate reads the spread smaller than the global route (-50.5 against -74.7 ps
at the early end), so the figures are for the method, not for a layout. The same procedure runs in
the clock tree stage of the next top tree and, with one round on the extracted arrivals, in the
route ECO on the routed database.

A first version counted clock gates as port registers, and delayed the realigner's three gates by
one buffer a round; their branches then came 45 ps late. The gates are now left out, as sign-off
leaves them out. The figures above come from the version that left the gates out; two guards
were added after it and have not been run on the top: a gate is moved up only as far as its
earliest port register allows, and a move that would overshoot the mean by more than it gains is
not made.

Route ECO on a copy of the slice's routed database
--------------------------------------------------

The route ECO (flow/lib/route_eco.tcl) was tried on a copy of slice layout 2's routed database and
its parasitics, with a port tolerance of 15 ps, tighter than the slice needs, so that it had work
to do:

- shift_hold.tcl, in its own session: no pin misses hold from a port in shift mode (worst +28.1 ps
  at SS, +7.3 ps at FF);
- before: setup +1.5 ps at SS, hold +20.6 ps at SS and +2.5 ps at FF; 4,690 port registers from
  -34.5 to +25.5 ps;
- port clocks: 75 nets buffered and 26 branches moved (94 changes), from -22.4 to +17.6 ps;
  the spread narrowed, but 932 registers lay over 15 ps against 866 before, since a buffer
  (about 30 ps) overshoots a register that is just over the tolerance; hold then -1.2 ps at SS
  and -6.4 ps at FF;
- hold repair: 513 buffers, hold +20.2 ps at SS and +10.0 ps at FF, setup unchanged;
- legalization of the new cells alone, and 1,147 nets to route again; the incremental global
  route ended.

Its detailed route was stopped by a memory guard during its first pass, while top route 5 held
37 GB of the machine's 47. Run again at six threads once that route had stopped, the same ECO
reached 40% of its detailed route's first pass with 2,585 markers (none up to 20%) and was
stopped there, so the ECO's detailed route has not run to its end anywhere. An
earlier try with a 4 ps tolerance inserted 3,738 hold buffers, and its incremental global route
had not ended after 55 minutes when it was stopped.

Shift mode: rst_n into the pclk side
------------------------------------

Top sign-off 0 failed shift setup by 4.43 ns from rst_n to u_regs.u_apb.u_sync.meta[2]. In test
mode the core reset synchronizer passes rst_n on, so rst_n reaches the pclk side's synchronizer of
the core reset. rst_n is a port that the tester drives 4000 ps after clk in shift, and the
crossing bound from every clk launch (888 ps) counted that budget. Two versions were timed on top
route 3's database at SS with the sign-off run's parasitics:

- rst_n asynchronous, as in functional mode, with the bound from all of it: the bound also caught
  its paths to the outputs (-3.69 ns at m_axi_awvalid), and u_slice0 to u_slice3's rst_n and the
  synchronizer's D pin were left unconstrained;
- the crossing bounds from registers only (kept): the path is timed against pclk's next edge,
  slack +4.80 ns; the worst shift setup slack is +610.6 ps, and the only miss left is the removal
  check from rst_n at u_core_reset_sync.held, -6.3 ps, which the route ECO now repairs from the
  list that flow/lib/shift_hold.tcl writes.
