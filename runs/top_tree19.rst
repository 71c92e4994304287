Top trees 19 to 23, global route 14 and the register bank's address
====================================================================

Tree 18 on placement 21 read -155.9 ps at SS after the tree. Its worst path, from the issue
stage's ``data_grant[1]`` to ``r1_gen_data[14]``, held 15 hold buffers (330 ps at SS). Those
buffers were there for hold at FF on other paths through the same nets: the queue's ``cq_gen``
flops were clocked at 304 ps at FF and the issue stage's flops behind ``u_step_gate`` at 447 ps.
The tree's registers stood at 499 to 785 ps at SS, and the hold repair took 7,499 buffers on
4,310 endpoints.

The arrivals at SS on tree 18's database, under the placement estimate:

================================= ========== ============= ==============
registers                         count      range (ps)    mean (ps)
================================= ========== ============= ==============
on the free tree                  4,138      550 to 722    595
behind a clock gate               7,811      499 to 785    674
================================= ========== ============= ==============

The latest were the register bank's gates (window data, completion ring fields, the local
address table), reached at 668 to 700 ps through seven delay buffers that the tree builder put
on the gates' branch, with about 90 ps below each gate. The bank's gates in the west column are
fed across the middle channel from the east column's branch.

The register balance
--------------------

``flow/lib/clock_balance.tcl`` runs in the tree stage after the builder and before the SRAMs and
slices go back on the tree (commit af70e9c). A mover is a clock gate, or for a register on the
free tree the buffer that drives its clock net; its offset is the median offset of its registers
from the median arrival of all. An early mover takes delay buffers ahead of its clock input, one
for each 30 ps of its offset, and a late one a buffer of its own fed from the net of the free
tree whose arrival, with that buffer and its wire counted at 0.5 ps/um, comes nearest the goal,
within 150 um. Two first forms were tried on tree 18's database and dropped:

- moving the late movers' clock inputs onto the nets above them: the latest register went from
  785 to 819 ps after one round, since those nets are mostly the builder's delay chain and each
  move slowed everything below it;
- a feed buffer, but from the nets above the mover alone: the register bank's gates in the west
  column stayed 117 ps late, since the nets above them are in the east column.

The form kept, on tree 18's database: 499-785 ps to 573-717 ps, registers more than 15 ps from
the median 10,493 to 456, with 315 delay buffers and 180 feed buffers.

Trees 19 to 21
--------------

Each is the tree stage alone on a placed database, with the flow's settings but the one named.

=============================== ============= ============= ============= =============
figure                          tree 18       tree 19       tree 20       tree 21
=============================== ============= ============= ============= =============
placement                       21            21            21            23 (50%)
builder option                                              no insertion
                                                            delay
register balance                no            yes           yes           yes
registers at SS, before (ps)    499-785       509-731       451-772       474-754
registers at SS, after (ps)                   509-671       586-679       560-732
delay / feed buffers                          250 / 123     1,462 / 171   365 / 117
hold buffers                    7,499         4,580         8,040         5,941
setup at SS after repair (ps)   -155.9        -19.4         -52.6         -124.3
setup TNS at SS (ns)            -11.8         -0.06         -1.36         -16.3
=============================== ============= ============= ============= =============

Tree 19 is kept. Tree 20 let the builder make one tree for the gates and the free registers
alike; its gates then came late and the balance raised the median to meet them, with six times
the delay buffers and more hold repair. Placement 23 is placement 21 at a target density of 50%
(-74.4 ps at placement against -21.8 ps), and its tree read -124.3 ps; with placement 22 at 40%
(-104.8 ps) this shows the top's timing getting worse as the cells spread, so the flow keeps 60%.

Two free-tree leaves (``clkbuf_leaf_210_clk_regs`` and ``clkbuf_leaf_211_clk_regs``, 37
registers of ``u_regs.u_slices``) stay about 75 ps late at SS in tree 19: no net of the free tree
within 150 um is early enough to feed them.

Hold repair stays large. After tree 19's repair, 14,754 endpoints have less than 30 ps of hold
slack at FF, 10,769 of them scan inputs. On a sample path (``u_writer.u_buffer`` from
``stored_row`` to ``out_sel``) the launch clock reads 341 ps and the capture clock 402 ps at FF:
about 24 ps of skew and the rest the 5% derate on the clock paths, which part near the root, so
that the pessimism removal credits only 4.6 ps.

Top global route 14
-------------------

The global route stage on tree 19 routed without overflow (19.3% of the tracks, 1,655,523 um).
The slew repair took 972 buffers on 506 nets, and setup then read -506.4 ps at SS on the route's
parasitics, at ``u_regs.u_bank.g_window[1].data[16]``; the setup repair, held to the worst tenth
of 1,237 failing endpoints, spent 80 minutes in the router's incremental updates and ended at
-426.0 ps (``u_regs.u_bank.local_data[7]``). The stage then stopped: the clock network's route
parasitics had been written before the repairs, and 22 of its 2,145 nets, added by them, had none.
The route's parasitics are now written after the repairs (``flow/lib/grt.tcl``).

A probe on tree 19's database (the stage's global route alone, then its parasitics, no repair)
shows the cause. Its worst path, from ``u_regs.u_link.addr[11]`` to
``u_regs.u_bank.g_window[2].data[8]`` (-1,165 ps), crosses between the columns three times: the
link and the decode stand in the west column at x = 44 to 54 um, a decode gate at x = 184 um, the
write data's and-or back at x = 53 um and the window register at x = 217 um, all at y = 310 to
350 um, beside ``u_slice1``. The slices take M1 to M6 and M7 runs north to south, so a net
between the columns has to reach a channel between two slices; the three crossings took 409, 379
and 613 ps on the route's parasitics, against about 100 ps each in the placement estimate, which
draws them straight across the slice. Of the register bank's named cells, 782 stand in the east
column and 156 in the west beside the link and the 1,072 of the local address table.

Placement 24, tree 22 and global route probe 15
-----------------------------------------------

Commit 3c9638f registers the request address twice in the register bank, once beside the local
address table and once beside the rest of the bank, and takes a request one cycle later (the
bench passes, latency 16). Placement 24 is placement 21's flow on that RTL (44,871 logic cells),
and tree 22 the flow's tree on it.

=================================== ============== ==============
figure                              placement 21,  placement 24,
                                    tree 19        tree 22
=================================== ============== ==============
setup at placement, ideal (ps)      -21.8          -11.8
registers at SS after balance (ps)  509-671        513-582
setup at SS after the tree (ps)     -19.4          -42.6
setup TNS at SS (ns)                -0.06          -2.44
hold buffers                        4,580          5,014
=================================== ============== ==============

Tree 22's worst paths are the fetcher's ``write_pos`` into ``u_freebuf``'s inputs and the write
buffer's ``skid_count`` into the egress banks' inputs.

Probe 15 is the global route stage's route and slew repair alone on tree 22 (no overflow, 18.9%
of the tracks, 800 buffers on 394 nets): setup -274.2 ps at SS on the route's parasitics before
any setup repair, against -506.4 ps at the same point of global route 14. Its worst paths are the
bank's again: ``rdata`` (-274.2 ps), the window data (92 of the 300 worst endpoints), the table's
words and their gates, and ``table_data``. The worst window path now starts at the core reset
synchronizer and crosses between the columns twice (two pairs of BUFx16f wire buffers, 81 and
93 ps each) before the window register's load; commit 7edb5a3 gives the bank's loads a reset
register of their own. No layout has been built from that commit yet.

The four-state check (``make fourstate``) had stopped building: Icarus takes no variable index
into a packed array inside an expression, which the pick module and the table read used since
commits 78f0594 and 0b54c89, and the fetcher used ``rr_next`` before declaring it. Commit
563af6e rewrites the three in the same function; the check passes again (600 cycles after reset)
and the bench passes.

Placement 25 and tree 23
------------------------

Placement 25 and tree 23 are the same flow on the RTL of commit 2c83f18 (44,887 logic cells), with
the bank's reset register. Placement 25 reads -112.5 ps with ideal clocks: its worst path runs
from the last flop of a scan chain in ``u_writer.g_queue[0]`` to port ``scan_out[19]`` through
eight wire buffers, and the worst register path (-84.7 ps with the skew allowance) from
``bank_addr[9]`` through the window region's decode to the window data. Tree 23 reads -29.5 ps at
SS (-0.72 ns in all) after the balance (522 to 694 ps, median 540 ps) and 5,287 hold buffers, led
by the write buffer's beat data and ``skid_count`` into ``u_egress0`` and by ``s_axis_tdata`` into
the parser's ``in_barrier``. No global route has been run on it.
