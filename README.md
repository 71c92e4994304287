# Richelieu-GRO

Richelieu-GRO is the receive flow-aggregation block of a Wi-Fi 7 client modem. It takes in-order
TCP segments from the MAC's reorder buffer on a 128-bit AXI4-Stream port, merges segments of the
same flow into large aggregates in four aggregation slices, one for each host receive queue, and
writes payload, rewritten headers and completion entries to host memory over a 128-bit AXI4
master. It is built in ASAP7 for a core clock of 1.125 GHz (888 ps) at SS.

The top level `gro_top` holds the header parser, the ingress spine, the host writer, the APB
register block, memory BIST and four copies of the hardened partition `gro_slice`. The design has
17 SRAM macros: two 64x256 key arrays and one 128x64 state array in each slice, and four 256x128
egress banks and one 256x64 free-buffer cache at the top.

![Placed top level (top placement 41), slices stacked north to south; cells in the channel between u_slice1 and u_slice2](runs/gro_top.place.png)

**The design is not signed off.** The slice is, on its present RTL (commit 612b44d): slice layout 4
has been taken through scan, clock tree, routing, fill and its stream, and the full `signoff run`
on it gives SIGNOFF PASS (slice sign-off 7, with the RTL and bench of commit 84e9fbe, before the
writer's split-copy mend, which changes the top alone). The top has been taken to a stream and through a full `signoff run` once (top
sign-off 1), on a route that had not ended: the first part of top route 6, with 6,873 router
markers, and without the route ECO that was to follow it. That run fails in nine checks, listed
in `signoff/pending` and in the open items below, except `levels`, which failed because the
slice's sign-off report predated the register block's last RTL changes; run alone after slice
sign-off 4, `levels` passes. The top misses the period by 166.5 ps at SS
there, and by 252.2 ps in flat timing with the slices read as their netlists. See the table
below and [runs](runs/runs.rst).

![Routed top level (top sign-off 1), slices stacked north to south](runs/gro_top.route.png)

![Routed slice](runs/gro_slice.route.png)

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: data flow, slice pipeline, merge and flush rules, host writer, throughput, latency, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, AXI behaviour, host memory formats, registers, resets and the outcome of colliding requests |
| [doc/design_review.rst](doc/design_review.rst) | review table: failing cases, fixes and the tests and runs that cover them |
| [doc/models.rst](doc/models.rst) | the two Murphi protocol models and what they leave out |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: clocks, resets, pins, bumps, views |
| [runs/runs.rst](runs/runs.rst) | table of implementation runs and a record of each run that decided something |

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, the OpenROAD flow scripts' ASAP7
  platform (`$FLOW_HOME/platforms/asap7`) for cell and macro views.
- Verilator for the testbench, Icarus Verilog for the four-state reset check, Python 3 with
  docutils, and `rumur` (Debian package) for `make model`.

## Test command

    make test

`make test` (also `make ci`, which `.ci/run` calls) runs sign-off's function checks (`lock`,
`design`, `bench`, `coverage`, `mutants`) at both levels, runs `make bench-x`, synthesizes and places `gro_slice` through global and
detailed placement with its constraint, macro and supply checks in both modes, holds the placed
slice to the floorplan and scan targets, and runs `signoff run --early` on both levels. It prints
one line for each step and a closing count, and fails when a step fails. On a clean clone of
commit 3434b20 it passed 6 of 6 steps in about 67 minutes with 8 sign-off jobs, beside the slice's detailed
route and two top runs (49 minutes on commit c23443b), 13 of them in `make bench-x`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its thirteen runs (sign-off's bench takes the first twelve; `test=egress` needs the monitors that `tb/gro_tb_inside.sv` binds inside the design) |
| `make bench-x` | builds the testbench again with every explicit X of the RTL and the macro models given its value when a run starts (Verilator `--x-assign unique`), and runs the thirteen runs with those values all ones and then random from seed 1; a macro's read port is unknown after a cycle without `ce`, and no output may depend on it (part of `make test`) |
| `make bench-cases` | feeds the bench's own checks bad inputs, which must fail: `BUF_BASE` written during traffic, two mutants of the egress bank picker, a window select that changes during a window access, a checksum fold that keeps bit 16 of its input (run `merge`) and a BIST read check that leaves reset valid (run `core_reset` in the build of `make bench-x`), built under `BUILD` (about an hour; all six failed as expected on commit c9392c8) |
| `make cases` | regenerates the directed cases in `tests/cases` from the reference model |
| `make model` | runs both Murphi models with rumur (outside CI) |
| `make place-slice`, `make place-top` | synthesis, floorplan, grid and placement of a level |
| `make cts-slice`, `make grt-slice`, `make route-slice` | clock tree, global route and detailed route of the slice (`-top` for the top, whose detailed route runs a pass at a time so that it can be stopped between passes and resumed with `ROUTE_RESUME=1`) |
| `make gds-slice`, `make gds-top` | extraction, the route ECO stage (the slice takes none and passes its route on; at the top, port register clocks, clock pin slews, hold and the shift mode's port hold, with the changed nets routed again), extraction again, the SLVT swaps, fill, the final database and the streamed layout |
| `make abstract-slice` | the slice's LEF, a timing view for each corner and its logic power, from the stage in `SLICE_VIEW_STAGE` |
| `make ir-top` | static IR drop of the top grid from the bumps |
| `make power-sources` | writes the bump feed points of the top's grid into its sign-off configuration |
| `make signoff` | builds both levels to their streams, runs `signoff run` at each level, then the project's own checks and `make handoff` |
| `make handoff` | the top's views for chip integration in `build/handoff`: its stream (slices included), abstract, a timing view and parasitics at SS, TT and FF from its final database, both levels' netlists and the slice's parasitics, and the constraints |
| `make signoff-own` | the project's own checks: `scan-shift`, `fourstate`, `flat-timing`, `targets` and `slice-ir` |
| `make own-cases` | feeds each of the project's own checks a bad input, which must fail |

## Targets and results

Figures name the run that gave them; runs are listed in [runs/runs.rst](runs/runs.rst). "Slice
sign-off 7" is the full `signoff run` on the final database of slice layout 4, whose figures
stand in `runs/signoff.csv`. Top figures come from placement and the tree, on estimated
parasitics, and from the global route stage, on the router's parasitics unless marked. The SRAM
views are typical only, so every path through an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice | 888 ps, WNS >= 0 | +0.7 ps WNS | slice sign-off 7 (slice layout 4) |
| hold at FF, slice | >= 0 | +2.8 ps | slice sign-off 7 |
| core clock at SS, top | 888 ps, WNS >= 0 | on the RTL of commit 17d53ff -106.2 ps after the tree with the slice's tree views (top tree 37) and -256.1 ps with its final views (top tree 39), not yet routed; on the RTL of commit 3c5ce44 -62.7 ps after the tree (top tree 36) and -99.5 ps after the global route stage's hold repair (top global route 17), not yet routed; on the RTL of commit 5b5ecc3 -71.2 ps after the tree (top tree 33); earlier, -166.5 ps at sign-off after the SLVT swaps and -252.2 ps in flat timing (former slice views); with the present views -262.7 ps at global route after hold repair (top global route 13); with the register balance -19.4 ps after the tree (tree 19), on the RTL of commit 3c9638f -42.6 ps after the tree and -274.2 ps on the global route before setup repair; with the channel inverters -47.5 ps after the tree and -93.3 ps on the global route before setup repair; **missed** | top sign-off 1, top global route 13, top trees 19, 22 and 27, global route probes 15 and 21, top tree 33, top tree 36 and global route 17, top trees 37 and 39 |
| hold at FF, top | >= 0 | -5.1 ps at sign-off with the slices' timing views; -78.0 ps in flat timing, **missed** | top sign-off 1, `make flat-timing` on it |
| `rst_n` to the gated readies and valids | 888 ps with their output budget | +30.3 ps at worst (`m_axi_rready`) on the router's parasitics; not yet measured on a routed top | top global route 17 |
| latency, last beat in to first write beat out | <= 16 cycles | 16 cycles | bench run `latency` |
| back-to-back 64-byte segments to one slice | no backpressure | 100.0% accepted | bench run `workload` |
| lone MSDUs of n beats to one slice | n in n + 1, a mix at the sum of n over the sum of n + 1 | 50.0%, 66.7%, 75.0% and 80.0% for one to four beats; four-beat PSH copies 80.0% with `BUF_BASE` on a 256-byte block, at 0xD0 and at 0xF0 into one, lone four-beat and two-beat MSDUs 80.0% and 66.7% at 0xF0, and lone three-beat MSDUs 75.0% at 0xE0; one- and two-beat MSDUs in turn 60.0% at 0xF0, one- and three-beat 66.7% at 0xE0, one, one and two beats 57.1% at 0xF0, and one, one, one and two beats 55.6% with `BUF_BASE` on a 256-byte block | bench run `workload`, commit 17d53ff |
| SLVT share of cells | <= 28% | slice 3.1% after global route, top 5.3% after the global route stage | slice layout 4, top global route 17 |
| slice outline | about 1.5 tall to wide, 54% | 1.50; 54.8% placed | slice placement 8 (`make ci-flow`) |
| channels between slices | <= 12 um | 11.856 um | top placement 17 (floorplan log) |
| signal layers | slice M1-M6, top M1-M7 | slice routed on M1-M6; top as set in the flow | slice sign-off 7 (`routing`), `flow/*/setup.tcl` |
| static IR drop at 1.25 times peak power | <= 3% per rail | slice's own 0.474% at 1.25 times its 34.1 mW over the workload's peak window, against its 0.5% share (pass, slice layout 4); top grid 2.02 to 2.06% VDD, 1.89 to 1.95% VSS at the slice pins (estimate at the placed power, before the peak window was set) | slice sign-off 7; `make slice-ir` on slice tree 2 and top placement 5 |
| slice cells | <= 66,000 (1.5 x 44,000) | 42,425 synthesized | slice sign-off 7 (`size`) |
| top's own cells | <= 42,000 (1.5 x 28,000) | 52,042 logic cells synthesized on the present RTL; 50,257 for top placement 36; 49,861 for top placement 33; **over** | synthesis of top placements 38 to 41 on commit 17d53ff, top placement 36 on commit 3c5ce44, top placement 33 on commit 5b5ecc3 (`scripts/cell_mix.py`) |
| mutants caught | 85% all, 70% control | slice 27 of 30 and 17 of 20, top 28 of 30 and 15 of 20, every survivor answered in runs/mutant_survivors.rst; top 28 of 30 and 15 of 20 on the bench of commit ff36976, every survivor answered, and again 28 of 30 and 15 of 20 on commits a72454b, 3c5ce44, c23443b and 3434b20 (survivors 10, 18, 90, 91, 94, 96 and 103, all among those answered; on 3434b20 the verdict FIFO's clock mutant, 10 before, is drawn as 11); slice 27 of 30 and 17 of 20 on commits c23443b and 3434b20 | `signoff run --only mutants` on the bench of commit f260556; `signoff run --only design,bench,coverage,mutants` at the top on commits ff36976, a72454b and 3c5ce44, and at both levels in `make test` on clean clones of commits c23443b and 3434b20 |
| coverage, lines and branches | 90% | pass at both levels | `make test` (`coverage`) |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice sign-off 7, on slice layout 4 with the RTL and bench of commit 84e9fbe (`runs/signoff.csv`) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: electrical, slack, clocks, routing, LVS, DRC, rtl, levels and record fail, size open, 20 checks pass | top sign-off 1, on the first part of top route 6 |

## RTL freeze

The RTL is frozen at commit a1d3a20, the netlist of top placement 16 and of the top's first route.
Every later change under `rtl/` names its reason in the commit message: a failing path in a
layout report, a review row or a failing test. Since the freeze, commits 3d6f4e9 and 6af91f2 register the slices'
answers in the register block and stream a window command's slice operations, for the paths from
`u_slice0`'s `reg_ack` and `reg_rdata` that top global route 10 reported. Commits 655a174 and
6766013 shorten the writer's queue, issue and egress paths and the parser's `in_barrier` that top
global route 12 reported failing, cycle for cycle as before. Commits 4b11eb6, 66f5526 and 0b54c89
cut the top's logic from 48,329 to 44,280 cells for sign-off's `size` check, also cycle for cycle:
registers that drive the register block's, the parser's and the spine's ports are stored
inverted, since the kit's only allowed flop has an inverted output and each such bit had cost an
inverter, and read selects and ring compares are shared. Commits 38aa079, 161e92f, e13f9bc,
78f0594 and 84f983d answer the failing paths of top tree 17: the fetcher's id registers load on an
enable instead of a clock gate and its round robin is a flat masked pick (as is `gro_writer_pick`),
the egress banks' write data and address select on the write buffer's own valid flags, the queues'
completion head registers load on every edge, and the register block forms each slice request
from terms that do not wait for the acknowledge. All 13 bench runs pass after each of them, with
latency 16. The top's logic is 44,884 cells after them. Commit 3c9638f answers top global route
14, whose worst path ran from the link's address register across the columns three times to the
window data (-1,165 ps on the route's parasitics): the register bank keeps two copies of the
request address, one beside the local address table and one beside the rest of the bank, and
takes a request one cycle later. The bench passes (13 of 13, latency 16); the longest APB
transfer stays at 13 `pclk` cycles (run bist), and run apb_reset's longest goes from 8 to 9. Commit
7edb5a3 gives the bank's loads a core reset register of their own, for probe 15's worst path from
the reset synchronizer across the columns to the window data; no layout has been built from it
yet. Commit 563af6e rewrites the pick module, the table read and a declaration in the fetcher in
the same function, because the four-state check's Icarus build failed on them. Commits cd85f97
and 85d1bb5 register the window data words' write decode beside the bank's address copy and take
the window data's clock gate enables and fill select from it, for the window paths of top tree 24
and tree 27, cycle for cycle as before (bench 13 of 13, latency 16, `make fourstate` passes); the
top's logic is 44,964 cells after the first and 44,930 after the second. Commit 21658ab
leaves the forward decode out of a window write, since a window word's address is never
forwarded, for the window path of top tree 28 (-54.2 ps from `bank_addr[10]`); the equality rests
on that argument and on the bench (13 of 13, latency 16), and no layout has been built from it.
Commit 687c46f answers review row DR7b: a slice that waits for a buffer id is given the ids that
other slices hold, through five new slice ports (`buf_low`, `buf_wait`, `buf_spare_valid`,
`buf_spare_ready`, `buf_spare_id`). The slice's layouts and sign-off runs predate it, so the slice
must be laid out again. Failing bench checks call for the following changes, each with its test:
commits c21f2e2 (an IPv6 CE mark makes a segment class 1), 1eca188 (an MSDU of exactly 144 beats
is whole), ea447c9 (a short barrier carries the error flag) and e66dd29 (a cleared `CTRL.run`
stops the input after the MSDU in progress) in the parser; ac999d3 (an APB access that finds the
core in reset waits up to four `pclk` cycles for it before its error, so that the first access
after `rst_n` completes); and 64c504f (the writer's queue takes a command every cycle and the next
write on the last burst's grant, for the rate of lone MSDUs and of copies split at a 256-byte
block). The top's logic is 46,182 cells after them (synthesis of commit 3995675). Commit 42e68af
answers the workload run's rate checks: a completion that waits for one last B response is
requested in the cycle that response is counted, and each write slot presents, from registers,
the burst it shows after a grant, which the issue stage takes in the grant cycle. The top's logic
is 49,900 cells after it, against 48,278 on commit 7a1fb7d (both from the synthesis step of
`make place-top`). Timed by OpenSTA on that netlist at SS with ideal clocks and no wires, its
paths from `data_grant` arrive at 448.9 ps
against 486.0 ps before, and the worst path into `aws_offset` now starts at the B error register
(475.9 ps, against 481.9 ps from a queue's `tag_valid` before). Commit 612b44d lets a bypass
segment's decision go ahead with two free command-queue entries, its WRITE and ALONE, and makes the
slice's header-order FIFO 22 deep, so that one-beat lone MSDUs reach one in two cycles. Commit
05a2a71 takes the core reset out of the parser's and the writer's port readies and valids, which
the top's port gates already take, for the reset budget of `rst_n` to those ports (tree 33: +56.2 ps
at worst, against -58.8 ps on tree 32). Commit 17d53ff gives each writer queue five completion
entries, so that runs of one-beat lone MSDUs keep the bound of a mix; the top's logic is 52,042
cells after it (synthesis). The slice is laid out on this RTL (slice layout 4, runs/layout4.rst, and again, figure
for figure, slice layouts 5 and 6). The top is laid out on the RTL of commit 17d53ff to its tree
stage (runs/layout6.rst) and has no global or detailed route on it.

## Open items

- Slice layout 4 meets the slew limit through a fanout bound of 50 in the flow's slew repair,
  so the slew repair of the route ECO is not needed. It stays in the tree as
  `eco/slice_slew_repair.patch`, outside the build and CI, and applies to commit 6393ff4.
- The top's last finished layout is the one of top sign-off 1, built from the RTL of commit
  6af91f2. It lacks every mend of the faults above: the parser's (commits c21f2e2, 1eca188,
  ea447c9 and e66dd29), the APB slave's (ac999d3), the buffer-id mend's top half (687c46f), the
  reset gates of the port readies and valids (05a2a71) and the writer's rate mends (64c504f,
  7a1fb7d, 42e68af, 9ecd8b8, a72454b, 70c3817 and 17d53ff), and its slices are of the RTL before
  the slice's mends (687c46f and 612b44d). The slice's last finished layout, slice layout 6 (as
  layouts 4 and 5), is built from the slice RTL of commit 612b44d, which holds every slice mend;
  the slice RTL has not changed since. On the present RTL (commit 17d53ff, 52,042 logic cells) the
  top reached its tree stage (runs/layout6.rst): placement 38 with the slice's tree views read
  -72.3 ps with ideal clocks and tree 37 -106.2 ps at SS, led by `scan_out[6]`, whose repair
  buffers stood in the channels, and the slice link's `reg_req[0]`, which crosses the stack three
  times; its global route (global route 18) overflowed by 333 units after the first route and was
  stopped in its setup repair, which started from -642.9 ps.
  Placement 41 and tree 39, the same flow with the slice's final views, read -106.9 ps and
  -256.1 ps, led by queue 1's command ready, 65 of whose cells lie in a channel. Across the
  placements the lead moves between the slice link, the register bank, the writer's queues and
  the scan outputs, as cells of one block land in both columns and the channels.
  So the top has no global route, detailed route, route ECO, final database or stream on any RTL
  that holds the mends, and its sign-off, power and IR drop over the workload's peak window at
  each slice placement, the `rst_n` budget at sign-off and `make handoff` have not run on it. The
  top grid figures in the IR row are still those at the placed power. A build of the top from an
  empty folder, slice included, does not fit one working session: the slice took 3 h 43 min beside
  the top's runs (slice layout 6), the top's first global route 1 h 24 min alone where it
  overflowed, and one pass of the top's detailed route more than an hour.
- The writer's B error register (`b_error_q`) now gates the early completion request of all four
  queues and starts the worst synthesized path into `aws_offset`. A copy beside each queue can be
  made if the layout finds the net long. The lone, PSH and mixed streams of run `workload` stand
  exactly at their bounds with W busy in every cycle, so any cycle lost there fails the run.
- Run `workload`'s phase of lone three-beat MSDUs at `BUF_BASE` 0xE0 reads 75.0% on the RTL
  before commit a72454b too: with its committed case seed the writer's queue settles into a
  schedule that loses no cycle, and the miss (66.6%) showed only with other seeds, outside the
  repository. The two-beat phase at 0xF0 fails there (57.1%). The follow registers' load in the
  cycle that the slot takes the pending write is needed by no measured rate, since a completion
  fills that cycle in every stream, so only an assertion in the queue guards it, and sign-off's
  mutant runs switch assertions off. Merge writes at a block split are argued, not measured.
- The writer's mend for mixed streams (commit 70c3817) has two parts: the rest of a write goes
  ahead of waiting completions, and a queue takes a command in the cycle its slot takes the
  pending write. Phases 17 and 18 of run `workload` reach their bounds with either part alone, so
  only phase 19 (one, one and two beats) needs both. The second part adds a path from the issue
  stage's pick (`grant_next`) to each queue's registered command ready. The top's logic is 50,257
  cells after the mend (top placement 36). On tree 36, queue 3's command ready and follow flag are
  among the worst endpoints (-54.5 and -61.9 ps, from `u_slice3`'s command outputs), and the
  global route stage's setup repair left queue 3's `follow_ok` worst at -51.9 ps. The mutant draw
  on commit 3c5ce44 catches 28 of 30 and 15 of 20, with the survivors already answered. A completion can now wait behind every later burst of one write (up to
  nine for a copy of 144 beats), and no bench check bounds that wait.
- A BIST read check that leaves reset valid (`error_valid` reset to 1 in `gro_mbist`) passes all
  thirteen runs of `make bench`. After `rst_n` it counts what a macro's read port holds through
  the reset as a failed read. The macro models leave that port unknown after a cycle without
  `ce`, and a Verilator build with the options of sign-off's bench (`--binary --timing`) reads
  that as zeros, so no fail bit appears, and sign-off's bench and mutant check cannot show it.
  `make bench-x` (in `make test`), whose build gives those unknowns values at run time, shows it
  through run `core_reset`'s reads of every BIST status after `rst_n` (runs/mutant_survivors.rst,
  section Faults outside the draw).
- The top's mutant draw on commit 6393ff4 leaves seven survivors (runs/mutant_survivors.rst). Mutant
  109 is now caught by run `axi`. Mutant 103 is caught only by run `egress` of `make bench`, which
  sign-off's bench leaves out. Mutants 18, 91 and 96 are argued equivalent at the ports from monitor
  counts, not proved, and mutant 90 (a spare id given back while a segment waits) changes timing
  alone. The new checks were seen to fail only in a scratch build, not through `make bench-cases`.
- The top's clock tree. The tree builder balanced the clock gates' branches and the free register
  tree apart, and the registers spread over 286 ps at SS (tree 18), which the hold repair answered
  with 7,499 buffers on the setup paths. `flow/lib/clock_balance.tcl` now brings every register
  toward the median arrival after the tree (513 to 582 ps at SS in tree 22), but the hold repair
  still takes about 5,000 buffers: on a sample path the launch and capture clocks part near the
  root, so the 5% derate on about 360 ps of clock at FF is barely credited back
  (runs/top_tree19.rst). Two free-tree leaves of `u_regs.u_slices` stay about 75 ps late.
- Nets between the side columns are now reached through inverters at the mouths of the channel
  that their route takes (`flow/lib/channel_buffers.tcl`, in the resize stage), so that the
  placement estimate and the repairs see the detour that the router lays; before setup repair,
  global route probe 21 read -93.3 ps against probe 15's -274.2 ps, with no overflow
  (runs/top_channels.rst). The inverters are placed after global placement, so the placer still
  chooses each cell's column on the straight estimate: the register block's slice request flops
  stand beside the bank in the east column, away from the slices' pins. The core reset
  synchronizer stands fixed in the middle channel, about 340 um of route from the south slice's
  `rst_n` pin (-93.4 ps on probe 21 before setup repair). The inverters are placed once, in the
  resize stage: on tree 28 the tree stage's repairs had made two crossings again, one of them on a
  clock net, and two nets between two channels cross a slice, so that the route left 1,075 units
  of overflow after three congestion iterations (probe 23). No global route stage with its repairs
  has run on these trees, and the top runs of this record read the slice's views from its
  global-routed database, not its final one.
- The global route stage's setup repair on the route's parasitics spent 80 minutes in the router's
  incremental updates for 80 ps (top global route 14).

- The top misses setup. On the RTL before the registered slice answers it missed by 178.3 ps at
  SS after the global route stage's setup repair (top global route 10), led by `u_slice0`'s
  `reg_ack` and `reg_rdata`, which crossed 400 um to the register block and were used there in
  the same cycle. With those answers registered, placement 18 reads -4.5 ps with ideal clocks
  and its tree (top tree 15) -111.5 ps, led by `u_slice0`'s command outputs into the writer's
  queue 0. Top global route 12 reads -169.4 ps after its hold repair. Extracted after the first
  part of top route 6, the top misses by 186.5 ps, and by 166.5 ps at sign-off after the SLVT
  swaps (top sign-off 1, 320 endpoints, -8.79 ns in all). The register block's paths from
  `access_macro` and `addr` to `access_wdata` and `rdata` lead, through long nets that take 60
  to 230 ps each, followed by the writer's queues and the parser, whose misses are logic depth.
  The global route stage ended with slew misses on such nets that the level did not repair
  (515.7 ps against 320 ps), and sign-off 1 found 279 pins over the slew limit at SS. The route
  ECO repairs slews first, and with its useful skew it took the first part to -153.9 ps, but its
  result was never routed. RTL changes for the writer and the parser, and slew repair on the
  top's final global route, are prepared on branch `rtl-timing` for the next top implementation
  (timed alone at SS without wires, the writer's failing paths shorten by 172 to 226 ps and the
  parser's `in_barrier` by 58 ps).
- Flat timing (`make flat-timing`, the slices read as their netlists with their own parasitics)
  on top sign-off 1 reads setup -252.2 ps at SS and hold -78.0 ps at FF (total -86.1 ns), where
  sign-off with the slices' timing views reads -166.5 and -5.1 ps. The hold misses lie at slice
  inputs (`u_writer.out_ready[2]` to `u_slice2`'s `out_credit`, the spine's header and beat
  registers into `u_slice2`). The views understate the slice's input hold constraints: the fast
  view gives `out_ready` 64.5 ps, while the slice alone at FF with its extracted parasitics needs
  133.9 ps there (capture clock at 181.6 ps, 53.8 ps from the pin to the flop, 6.1 ps of library
  hold). The cause was the abstract stage's timing on its own extraction: in that session the FF
  view's capture clock at `out_credit` read 119.3 ps, and 162.5 ps with the same parasitics
  written and read back after the SDC. The views are now written that way
  (`flow/lib/abstract.tcl`). On slice layout 2 they give `out_ready` a hold arc of 93.8 and
  103.2 ps (rise and fall), every input 27 ps more hold at FF on average and every output 56 ps
  (FF) and 87 ps (SS) more clock-to-output. Top placements 20 on are timed with them. Flat timing
  has not been run again, since no top layout since sign-off 1 has been routed.
- Top sign-off 1 found 261 of the 696 port registers more than 44.4 ps from the mean clock
  arrival at SS (up to 86.4 ps at FF) and 38 clock pins over 60 ps of slew at TT (199.4 ps at
  `u_regs.op_rdata[37]`). The route ECO treats both (runs/top_route6.rst): on the first part it
  took the port registers to -40.1..+18.8 ps around the mean and buffered the 89 clock pins over
  57 ps at SS, but its result was not routed, so sign-off has not measured it.
- The top has no finished detailed route. A route in one piece outlasts a working session (top
  route 5: four passes in 5 h 05 min at twelve threads, 1,022 markers left). The two-part route
  with the route ECO between the parts did not help (top route 6: the resumed part's incremental
  pass ended with 29,026 markers against the first part's 6,873), so the top now routes in one
  piece, a pass at a time, and the route ECO works on the finished route. The markers lie over
  the two blocks of top logic beside the middle slices, in the west column and over the writer's
  core in the east. Padding every cell and placing for routability (placement 20) left 29,727
  markers after top route 7's first pass, against 36,470 for top route 6's, in the same places:
  the cells still stand at the placer's 60% target density inside those blocks, while the north
  and south thirds of both columns are nearly empty (runs/gro_top.place.png). A trial at 40%
  (placement 22) spread the blocks to about twice their height but read -104.8 ps at placement
  against -21.8 ps at 60%, so the flow keeps 60% until a density or placement regions are found
  that the slack allows.
  Top sign-off 1's LVS shorts (252), DRC markers (16 rules) and routing failures are top route
  6's markers.
- Sign-off's `rtl` check fails on the top (683 of 11,982 registers' next states and 8 slice inputs
  read as different from the RTL), while the final netlist is proved equal to the synthesized one
  and the bench passes on both netlists. Every differing register is in the parser, downstream of
  its ingress bus registers, or is a spine output into `u_slice2` and `u_slice3`. 177 registers
  have no partner in the check: synthesis merged some with equal registers, removed
  constant or unread ones, and named the flops that drive ports after the ports (the parser's
  `desc` is `hdr_data` in the netlist). Outside sign-off, the parser and the spine were proved
  equal to the RTL by complete induction with every input free after reset (runs/top_signoff1.rst).
  Synthesis now keeps the RTL register names at the top (`register_names` in
  `flow/gro_top/setup.tcl`): flops are named before the final purge, flops with `keep` are split to
  bits, and read ports stay asynchronous. The check, run on that synthesized netlist alone from a
  scratch configuration, passes ports, 299 outputs, 12,724 of 12,727 registers, clocks, resets and
  3,087 macro inputs, with three `cache_limit` bits of the fetcher resting on its 64 random runs.
  It has not yet run on a layout from that synthesis, so `gro_top:rtl` stays in `signoff/pending`.
  The slice keeps the former order, since its signed-off layout comes from it.
- Hold repair at the top's global route reads the clock network's parasitics from the route and
  the data nets' placement estimate (2,960 buffers in 158 seconds in top global route 10), since
  repair on the route's parasitics had run for over two hours without ending.
- The top's own logic is 52,042 cells against 42,000 (synthesis of commit 17d53ff; 50,257 on
  commit 3c5ce44; listed in `signoff/pending`).
- Slice layout 2 met the slice's former misses at sign-off (setup +1.5 ps at SS, clock pin and
  data slews, port buffers). The make rules do not list `flow/gro_slice/repair.tcl` among the
  prerequisites of the slice's databases, so a change to it alone does not rebuild them. The top's trees from tree 11 on are built on layout 2's
  views.
- The resizer's repair stopped on a routed database read in a new session (RSZ-0074 or a crash
  in the global router's callback) when it ran without the global router's incremental mode. The
  route ECO (`flow/lib/route_eco.tcl`) runs hold repair inside `global_route -start_incremental`
  and `-end_incremental`, with the extracted parasitics of the nets that stayed and wire load
  models for the nets that it makes (EST-0027), and routes again every net whose pins changed.
  The last stage (`flow/lib/eco.tcl`) still repairs setup only by swapping cells for their SLVT
  twins. The route ECO has run on a copy of the slice's routed database, with a tighter port
  tolerance than the slice needs (runs/top_port_clock.rst), and on the first part of top route 6,
  whose result was not routed (runs/top_route6.rst).
- The port gates of `s_axis_tready` and the AXI valids and readies take the core reset
  synchronizer's output straight, and nothing inside the parser or the writer gates them again
  (commit 05a2a71). The reset budget of `rst_n` to them is met on tree 33 (+56.2 ps at
  `m_axi_arvalid`) on estimated parasitics; no routed top has measured it.
- The register block registers each slice's `reg_ack` and `reg_rdata` with no gate in front of
  those flops, which adds a `clk` cycle to every slice operation. It issues the 20 slice operations
  of a window command with both bits set on a slice macro one every second `clk` cycle and retires
  them in order as their acknowledges arrive. That command takes 13 `pclk` cycles on APB in bench
  run `bist` (window macros 12 and 16), against the 16 that the Registers section of the interface
  specification allows. It took 20 with one operation at a time and 16 before the answers were
  registered. The bench's APB monitor, which sign-off's bench uses too, fails a run on any transfer
  longer than 16 `pclk` cycles, and the longest transfer of every other run is 7 or 8 cycles. The
  top's timing has not been run on this RTL, so the setup figures in the first item still come
  from the netlist that used the slice answers in the same cycle.
- The writer's command queues copy `BUF_BASE` a cycle late and rely on the interface's rule that
  it, `FREE_BASE`, `FREE_SIZE`, `CQ_BASE` and `CQ_SIZE` are written only while idle. The bench's
  APB monitor (`tb/gro_tb_apb.sv`) fails a run that writes one of them while `CTRL.run` is set or
  `STATUS.idle` is low; every run writes them only while idle, and `make bench-cases` writes
  `BUF_BASE_LO` during traffic and sees the run fail. Sign-off's bench, which may not reach inside
  the design, checks the `CTRL.run` half alone.
- A hand-made mutant of the egress bank picker (the pick among the fullest skid buffers taking the
  present round-robin pointer instead of the next one) passed all twelve sign-off bench runs,
  since the top never gives the picker a tie: the slices take the broadcast beats in step, and
  none of 57,624 bank writes in the thirteen `make bench` runs met a second waiting slice. Run
  `egress` drives a second `gro_writer_egress` alone from the bench, where a monitor at its ports
  decides about 1,000 ties and catches the mutant (`make bench-cases`). The rule comes from the
  RTL, since the specification's host writer section does not state it. That the top never
  presents a tie is measured, not proven, and sign-off's mutant check, whose bench leaves the
  monitor out, still passes the mutant.
- The egress skid buffers rely on the slices never sending together. When four slices send at
  once, as only run `egress` makes them do, a skid buffer can overflow, and the bench's driver
  holds such a beat back. The design's credits do not guard against it.
- The slice still takes about 4,000 hold buffers on data inputs, from about 80 ps of spread
  between gated clock branches.
- The own checks ran on top sign-off 1 (`make signoff-own`): the scan shift (21 top chains of 92
  to 2,970 flops and the slice's four), the four-state reset check and the IR sums for each slice
  placement pass. Flat timing fails (above), and so does `make targets`: the top's clock skew is
  167.5 ps at SS over 11,880 flops and the slice's 81.4 ps, against the 30 ps that placement
  timing allowed for the tree, and the slice's utilization is 57.9% against 54 +- 3%. The slice
  met timing at sign-off with that skew.
- Sign-off's mutant check left six survivors at the slice and seven at the top on the bench of
  commit f260556 (runs/mutant_survivors.rst); the top's later draw is in the item above. Two of them (slice 106, top 94) change only how often a
  slice reads its state again and need two flows of one set alternating at line rate into one
  slice, which no case in `tests/cases` holds; two act on the upper halves of 32-bit flush
  counters, beyond the bench's time budget; the others are argued equivalent at the top's ports
  or lie in states that no run reaches (a full verdict FIFO, a full skid buffer in bank 2). The
  arguments for slice 0 and 7 and top 90 and 95 are not proofs. Run `axi`'s catch of top mutant 8
  depends on the exact timing of its R backpressure.
- The egress banks' write data now follows the write buffer's valid flags, so in a read cycle
  the banks' data pins carry other values than before (nothing is written then). That the
  address, enables and test data at the bank pins are unchanged rests on reasoning and the bench;
  a formal comparison stopped at the clock gates. The fetcher's and the pick module's new forms
  were proved equal to the former ones outside the repository (yosys SAT, which failed on a
  planted wrong mask), and so was the register block's request logic (yosys equiv).
- The completion head registers of each queue (118 flops) no longer sit behind a clock gate,
  which costs clock power.
- The spine's copies of the ingress valid, last, error and own-valid flops for the south pair of
  slices are kept apart from the north pair's since synthesis splits flops that carry `keep` into
  single bits (top placement 20 holds `u_spine.pair_valid[0]` and `[1]` and the others alike).
  Top sign-off 1's layout had them merged.
