Slice layout 5, top global routes 16 and 17 and the first pass of top route 8
=============================================================================

Every build folder was empty again, so the slice was built from the committed files as slice
layout 5 (RTL of commit 612b44d, flow of commit 84e9fbe, eight threads). It repeats slice layout
4 figure for figure: +24.0 ps with ideal clocks at placement, +0.9 ps after the tree, -12.5 ps
after the global route, -29.6 ps extracted after the route and +0.6 ps in the final database after
16 SLVT swaps, with no marker left by the detailed route. Beside the top's runs it took 3 h 4 min.
Its views were written from the final database one corner a run (logic power 41.27 mW).

The top was laid out twice side by side, on two RTLs:

- placement 35, tree 35 and global route 16 on the RTL of commit f7b0bbd, which holds every mend
  of the serious and other faults and the first half of the split-copy mend (commits 9ecd8b8 and
  a72454b), placed and built its tree with the slice's tree views and routed with them;
- placement 36, tree 36 and global route 17 on the RTL of commit 3c5ce44, which adds the writer's
  mend for mixed streams (commit 70c3817), all three stages with the slice's final views.

========================================= ================ ================
figure                                    RTL f7b0bbd      RTL 3c5ce44
========================================= ================ ================
logic cells after synthesis               50,293           50,257
placement, ideal / with 30 ps skew (ps)   -28.9 / -58.9    -0.9 / -30.9
placement TNS with skew (ps)              -7,955           -83
tree, setup at SS (ps)                    -92.2            -62.7
tree, setup TNS at SS (ns)                -12.39           -4.94
global route, overflow after first route  29               0
global route, setup repair (ps)           -217.7 to -156.9 -105.3 to -51.9
global route, final setup at SS (ps)      -129.1           -99.5
global route, final setup TNS (ns)        -31.05           -7.15
global route, hold at FF (ps)             +10.0            +10.0
global route, overflow after second route 0                0
global route stage time                   2 h 11 min       31 min
========================================= ================ ================

The placements differ in more than the writer's few gates: placement 35's worst path runs from the
slice link's registered acknowledge of ``u_slice3`` to the request flop of ``u_slice0``
(``u_regs.u_slices.ack[3]`` to ``reg_req[0]``), across the stack and back through four pairs of
channel inverters (-58.9 ps with skew), and its register block lies in both columns. On tree 35
the register bank's write paths lead, 208 endpoints down to -92.2 ps, from ``u_regs.u_link.wdata``
and ``u_regs.u_bank.error`` to the window data words: the write value is formed beside the read
data register in the west column and carried back to the east in the same cycle. Global route 16
kept them in front (``window_hit[4]`` to ``g_window[5].data[27]``, -129.1 ps; ``u_link.wdata[14]``
to ``g_queue[1].cons_n[14]``, -125.1 ps).

On global route 17 the worst paths are the register bank's read path from the address copy to the
read data (``bank_addr[9]`` to ``rdata[6]``, -99.5 ps, and to ``merge_base``), ``m_axi_awready``
into the issue stage's AW queue clock gate (-87.8 ps) and queue 0's completion head
(``cq_done`` to ``cq_gen``, -87.7 ps). Its setup repair had reached -51.9 ps, led by queue 3's
``follow_ok`` from ``u_slice3``'s command outputs; the hold repair that follows it (3,732 buffers)
took the figure back to -99.5 ps. ``rst_n`` to the gated AXI outputs reads +30.3 ps there on the
router's parasitics (``m_axi_rready``).

A trial RTL that registers the register bank's host write a cycle before the loads (487 more
logic cells, 50,780 in all) was placed as placement 37 on the RTL of commit 3c5ce44 with that
change: -37.4 ps with ideal clocks, led by the same slice link path as placement 35, and -4.5 ps on
every other path. On its tree the setup repair started from -141.1 ps, again at a window data word
(``g_window[2].data[31]``), against -138.0 ps on tree 36, so the change did not remove the window
data paths and is not in the repository. The tree stage had not ended when this record was
written.

Top route 8
-----------

The detailed router ran on global route 16's database at ten threads, with global route 17 and
placement 37 beside it, and a deadline that let it start a pass only while the pass fitted before
the session's end.

Pin access took about a minute. Pass 0 had covered 90% of the die after 1 h 8 min, with 19,228
markers and 33.1 GB in use::

    Completing 80% with 18097 violations.
    elapsed time = 01:04:22, memory = 32367.68 (MB).
    Completing 90% with 19228 violations.
    elapsed time = 01:08:20, memory = 33149.94 (MB).

where top route 5's pass 0, on a global route with overflow, ended with 36,470 markers after
1 h 17 min at twelve threads. The pass had not ended when the working session closed, so the
route wrote no part database.

Not done: no top database has been routed without markers, so the top has no route ECO, final
database, stream, sign-off, power and IR over the workload's peak window, or hand-off views, on
any of these layouts.
