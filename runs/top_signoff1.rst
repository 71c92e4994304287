Top sign-off 1, on the first part of top route 6
================================================

The first full ``signoff run`` on the top. Its database is the first part of top route 6 (passes
0 and 1 of the detailed route of global route 12, 6,873 router markers), taken through the stages
after the route as they stand: extraction, the route ECO's stage (which passes a level's route on
when the ECO runs between the parts), extraction again, the SLVT swaps, fill and the stream. The
route ECO's own changes (top route 6, *Top route 6, first part, and the route ECO between the
parts*) are not in it, since the resumed part that would have routed them was stopped. The run
therefore judges a layout with known shorts and opens, and with the port registers and clock pins
as the tree and global route left them. The netlist is the frozen RTL's with the registered slice
answers (commits a1d3a20, 3d6f4e9 and 6af91f2).

Stages after the route
----------------------

All at twelve threads on this machine:

=================== ========= =======================================================
stage               time      result
=================== ========= =======================================================
extraction          80 s
route ECO's stage   5 s       passed on unchanged (``route_eco part``)
extraction          77 s
ECO (SLVT swaps)    209 s     3,744 cells to SLVT in six rounds, setup -186.5 to
                              -166.4 ps at SS, hold -5.1 ps at FF
fill and database   25 s
stream              44 s      236 MB
=================== ========= =======================================================

Sign-off
--------

``signoff run signoff/gro_top.toml -j 12``, started at once from the stream.

============= ======= ==================================================================
check         result  finding
============= ======= ==================================================================
lock          pass
size          open    48,030 cells against 42,000, buffers and ties aside (pending row)
design        pass
structure     pass    27 constant outputs and 8 unread inputs, all listed
bench         pass    16 of 16 runs
crossings     pass    8 of 8
placement     pass
equiv         pass    final netlist against synthesis, with ``scan_en`` at 0
coverage      pass
grid          pass
gatesim       pass    24 of 24 runs
parasitics    pass
electrical    fail    279 pins over the 320 ps slew limit at SS (worst 741.3 ps at
                      ``_68948_/A1``, 607.6 ps at ``u_writer.data_offset[30]``'s SI),
                      143 at TT and 135 at FF; one pin 0.05 fF over its capacitance limit
                      (``u_writer.data_offset[29]`` QN, 46.13 fF against 46.08 fF)
slack         fail    setup -166.5 ps at SS (320 of 27,102 endpoints, -8.79 ns in all) and
                      -25.1 ps at TT; hold -5.1 ps at FF (8 endpoints, ``u_spine.hdr_data``
                      into ``u_slice2``); removal in shift mode -72.6 ps at SS from
                      ``rst_n`` to the core reset synchronizer's two flops
corners       pass
power         pass
macros        pass
mutants       pass    8 survivors listed in the run's notes (see below)
exceptions    pass
clocks        fail    port registers up to 74.6 ps from the mean at SS (261 of 696 over
                      44.4 ps), 73.3 ps at TT, 86.4 ps at FF; 38 of 11,974 clock pins over
                      60 ps of slew at TT (worst 199.4 ps at ``u_regs.op_rdata[37]``)
constrained   pass
sdc           pass
lvs           fail    252 shorts, among them VDD to VSS
ir            pass
rtl           fail    683 of 11,982 registers' next states and 8 of 3,087 slice macro
                      inputs read as different from the RTL (see below)
drc           fail    16 of 19 rules broken on 396 of the die's 1,976 windows, on M3 to
                      M7 and V3, most at x 44 to 58 um and y 286 to 302 um (M4 bends and
                      spacing, 146 to 240 markers a rule)
routing       fail    no open among 74,337 signal nets; 6,296 rule markers in 33 rules,
                      most of them end-of-line keep-out on M2 (1,500) and spacing on M3
                      (1,387), with 657 shorts on M2 to M4
levels        fail    the slice's sign-off report predated the register block's RTL
                      changes (commits 3d6f4e9 and 6af91f2), which its bench reads; after
                      slice sign-off 4 on the present RTL and bench (SIGNOFF PASS, 29
                      checks), ``--only levels`` passes
goals         pass
record        error   runs/signoff.csv has no row for the top yet
============= ======= ==================================================================

The run took 1 h 55 min, most of it in the routing check (6,898 s) and DRC (4,739 s). Its last
line::

    SIGNOFF FAIL gro_top (not signed off): 20 passed; failed: rtl, routing, drc, lvs, slack,
    clocks, electrical, levels, record; open: size; not applicable: frozen, antenna, rebuilt, faults

The worst setup path is the register block's, as in the first part's own extraction:
``u_regs.access_macro[0]`` to ``u_regs.access_wdata[18]``, through ``wire31292`` (BUFx12f, 228.9
ps) and ``rebuffer31867`` (127.2 ps). The slew misses are on the long nets that the route ECO's
slew repair treats and the route did not yet carry, and the clock figures are those the ECO's
port balancing and clock pin buffers answer. The shorts and the DRC markers are the router's
markers left after pass 1. The markers of the DRC deck that stock blocks break too (770,846 in
21 rules) are not judged.

The rtl check
-------------

The ``rtl`` check compares the final netlist with the RTL, register by register. Every differing
register lies in the parser (``u_parser.hdr_data``, 336 bits, and the checksum, hash and mask
registers fed from the ingress bus) or is one of the slice inputs that the spine drives into
``u_slice2`` and ``u_slice3``; 111 registers of the RTL and 19 of the netlist have no partner.
The equivalence of the final netlist with the synthesized one passes, and the gate-level
simulation passes all 24 runs, so the difference, or the failure to pair, lies between the RTL
and synthesis.

The differing registers were then proved equal to the RTL outside sign-off, with ABC's
``dprove`` on the RTL as slang reads it against the ASAP7 netlist, the cells read from their
Liberty functions. Reset was held for three cycles and every input left free after it, so that
any keep pattern, last and valid order and protocol breach is covered. Each result is a complete
induction proof:

================================================================= =================
comparison                                                        result
================================================================= =================
parser alone, every output                                        equal
the parser module of the top's own synthesis, every output        equal
the same, with its 931 registers held to the RTL's of the same    equal (44 s)
name and 8 merge identities
spine, every output                                               equal
================================================================= =================

Each proof was seen to fail on a bad input: an RTL mutant that misses a gap in a last beat's
keep, one that tests the wrong protocol number, a register compared with the wrong flop, and a
false merge identity. Random simulation of the RTL against the netlist (Verilator, 12 seeds of
2,000,000 cycles with damaged frames and resets; Icarus, 350,000 cycles with X) found no
difference. ``--compat=vcs`` leaves the elaborated design unchanged.

The registers that have no partner were merged, renamed or removed by synthesis:

================================================ ==========================================
RTL register                                     netlist
================================================ ==========================================
``early[0]``, ``in_keep[15]``, ``msdu_len``,     merged with ``first``, ``in_full``,
``desc.v6``, ``desc.set``, ``tcp_len[1:0]``      ``desc.msdu_len``, ``is_v6``,
                                                 ``desc.hash[7:2]``, ``ip_len[1:0]``
11 bits of ``word_pos`` and ``word_beat``        merged with ``tcp_word`` or each other
``pay_start[1:0]``, ``desc.hdr_len[1:0]``        constant 0, removed
``in_type[6:5]``, ``word_seen[2:1]``             never read, removed
``desc``                                         named ``hdr_data``, after the port it drives
``in_data``                                      named ``half`` and ``layout6``
================================================ ==========================================

The flow names each flop after the net that it drives, so that a register on a port takes the
port's name, and registers that synthesis merges take one name. The spine's copies of the
ingress valid, last, error and own-valid flops for the south pair of slices were also merged
with the north pair's, since ``wreduce`` narrowed each two-bit copy to one bit despite its
``keep``. Behaviour is unchanged, but all four slices now take those four signals from one flop
each. The writer's and the register block's unpaired registers (``cq_prod``, ``free_beats_q``,
``data_reads``, ``data_len``, ``idle_count``, ``group_error``) were not examined.

Mutant survivors
----------------

The mutants check passes (26 of 30 and 14 of 20 are needed), and its notes name the survivors.
They had not been answered. Each of the eight top survivors and the seven of the slice's
function run is answered in *Mutant survivors*: a change to bench run ``axi`` now catches
top mutant 8, slice mutant 6 is proved equivalent, and the rest stay, each with its reason.

Own checks
----------

``make signoff-own`` on this run's database and sign-off folder:

============== ======= ==============================================================
check          result  figures
============== ======= ==============================================================
scan-shift     pass    21 top chains of 92 to 2,970 flops, 66,923 bits shifted out as
                       expected (Verilator, 450 s to build); the slice's four chains too
fourstate      pass    600 cycles after reset
flat-timing    fail    func at SS: setup -252.2 ps (total -63.7 ns), hold -34.3 ps;
                       func at FF: hold -78.0 ps (total -86.1 ns); shift: hold -34.3
                       ps at SS and -78.0 ps at FF
targets        fail    top clock skew 167.5 ps at SS and 178.3 ps at FF over 11,880
                       flops, against the 30 ps that placement timing allowed; slice
                       skew 81.4 and 48.5 ps, slice utilization 57.9% against 54 +- 3%
slice-ir       pass    every slice placement within its limit on both rails
============== ======= ==============================================================

The flat hold misses lie at the slices' inputs. The worst, ``u_writer.out_ready[2]`` to
``u_slice2``'s ``out_credit`` flop, has its capture clock at 465.0 ps flat. Timed alone at FF
with its extracted parasitics, the slice puts that flop's clock at 181.6 ps and its input
path at 53.8 ps, so the pin needs 133.9 ps of hold, with 6.1 ps of library hold, where the
slice's fast timing view gives 64.5 ps. The views are written from the slice's functional SDC,
whose port budgets count from the flop at the tree's mean arrival.

Not done
--------

The route ECO's result was not routed, so this run does not measure it. DRC reads a fifth of the
die's windows, as sign-off draws them.
