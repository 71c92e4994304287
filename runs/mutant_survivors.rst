Mutant survivors
================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic at each level,
and runs the twelve runs of the bench (designs/gro_slice.json, designs/gro_top.json) on each. The
bench is the top's testbench at both levels, so a slice mutant sits in all four slices and can be
seen only at the top's ports. Both levels passed the check with survivors: seven at the slice
(sign-off's mutant folder from ``make test``) and eight at the top (its folder from a top
sign-off run), both on commit f260556. The top's check on commit 6393ff4 drew again and left
eight survivors, six of them changes already listed under other numbers. This record gives each
survivor its answer, and the table names the commit whose run drew it.

Method
------

Each survivor was applied by hand to a scratch copy of ``rtl/``, each behind a plusarg of its own
so that one build holds all fifteen, with the instance that sign-off names where it names one
(``u_slice3.u_regs``, ``u_slice1.u_pipe``, ``u_slice0.u_verdicts.g_row[1]``, bank 1, 2 or 3 of
``u_writer.u_buffer``). The mutant's place in sign-off's flattened netlist (``mutated.v``) was
read where the change text left its form open. The bench was built with Verilator 5.046
(``--binary --timing``, at most two build threads) and run from the repository root with the twelve
plusargs and ``+period_ns=0.888``. With every mutant off, the build matches the plain RTL's runs
in every figure and cycle count. A monitor bound into the scratch build counted the conditions
under which each mutant differs from the design. It reaches inside the design and serves this
analysis alone; the committed bench does not contain it.

All fifteen survivors passed every run of the bench as it stood, which confirms sign-off's
verdicts.

The survivors of commit 6393ff4 other than 10 and 94 were applied in the same way to a second
scratch copy (``u_slice2.u_pipe``, ``u_slice3.u_regs``, bank 2 or 3 of ``u_writer.u_buffer``,
and the modules of mutants 18 and 109), with Verilator 5.046 and four build threads, and its
monitor counted the conditions listed below. That build already held the ``rready`` check of run
``axi``, so its figures for mutant 109 are with the check. Sign-off's own run shows that all eight
survived the bench without it. Mutants 10 and 94 are the changes of top mutants 10 and 94 of
f260556 and were not measured again.

Answers
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - mutant
     - change
     - answer
   * - slice
     - f260556
     - 0
     - ``w_alone`` cleared instead of held when the write-back register loads nothing
     - equivalent at the top's ports (below)
   * - slice
     - f260556
     - 3
     - high half of flush counter 1 (PSH) never clocked
     - long counter, stays
   * - slice
     - f260556
     - 6
     - bit 6 of the IP sum forced to 1 in the end-around-carry adder of ``u_flush_new``
     - equivalent, proved (below)
   * - slice
     - f260556
     - 7
     - ``out_last`` cleared instead of held between beats
     - equivalent at the top's ports, since ``gro_writer`` leaves ``out_last`` unread
   * - slice
     - f260556
     - 102
     - high half of flush counter 4 (CHANGE) adds 0 instead of 1
     - long counter, stays
   * - slice
     - f260556
     - 106
     - ``same_flow_q`` taken for a sweep in p2 instead of a segment
     - timing alone, stays
   * - slice
     - f260556
     - 107
     - ``drained`` ignores a descriptor waiting at the head of the order queue
     - one cycle late, below every filter, stays
   * - top
     - f260556
     - 8
     - bit 6 of the row held in slot 1 of bank 1's egress write buffer inverted
     - **caught** by run ``test=axi`` (below)
   * - top
     - f260556
     - 10
     - clock of the clock gate of row 1 of slice 0's verdict FIFO inverted
     - state not reached, stays
   * - top
     - f260556
     - 14
     - one bit of bank 2's pick among full skid buffers inverted
     - state not reached, stays
   * - top
     - f260556
     - 90
     - slice 3 takes a request held high as a new access in every cycle
     - equivalent under the register block's request pulses
   * - top
     - f260556
     - 94
     - slice 1 labels the state word at l3 with the wrong way
     - timing alone, stays
   * - top
     - f260556
     - 95
     - bank 3's write buffer pushes while the test port owns the banks
     - equivalent under the idle rule for test access
   * - top
     - f260556
     - 101
     - bank 2 pops slot 0 when slot 1 alone is full
     - as top mutant 103 of 6393ff4
   * - top
     - f260556
     - 107
     - the fetcher's ``rready`` drops for a cycle after a free-ring beat runs out
     - as top mutant 109 of 6393ff4
   * - top
     - 6393ff4
     - 10
     - the change of top mutant 10 of f260556
     - that answer stands, not measured again
   * - top
     - 6393ff4
     - 18
     - bit 104 of the free-buffer cache's read word, a constant 0, inverted in the test port's read select
     - equivalent (below)
   * - top
     - 6393ff4
     - 90
     - slice 2 gives a spare id back while a segment waits at p2
     - timing alone, stays
   * - top
     - 6393ff4
     - 91
     - the change of top mutant 90 of f260556
     - equivalent under the register block's request pulses (below)
   * - top
     - 6393ff4
     - 94
     - the change of top mutant 94 of f260556
     - that answer stands, not measured again
   * - top
     - 6393ff4
     - 96
     - the change of top mutant 95 of f260556
     - equivalent under the idle rule for test access (below)
   * - top
     - 6393ff4
     - 103
     - the change of top mutant 101 of f260556
     - **caught** by run ``test=egress`` of ``make bench``, which sign-off's bench leaves out (below)
   * - top
     - 6393ff4
     - 109
     - the change of top mutant 107 of f260556
     - **caught** by run ``test=axi`` (below)

Caught
------

Top mutant 8 writes a beat parked in slot 1 of bank 1's write buffer into the ring of the
neighbouring slice. No run of the bench put a beat in that slot: across the twelve runs slot 1
took 80 beats, 73 of them in bank 0 in the stream of run ``workload`` and the rest in banks 0, 2
and 3. Run ``axi`` now lowers R's acceptance from 70% to 30% once traffic starts, until its last
two phases set every channel to 100%. The fetcher then waits for R in the middle of its bursts,
and the shifted read pattern parks two beats in bank 1's slot 1. With the mutant the run fails:

.. code-block:: text

   [4782.868 ns, cycle 5386] ERROR axi: queue 2 entry 5 (buffer 122, length 202, gso 0, cause 0,
   flags 0x4, hash 0x126e): MSDU 50 byte 64 expected 0x45, seen 0xaa
   [5689.516 ns, cycle 6407] ERROR axi: queue 3 entry 9 (buffer 144, length 64, gso 16, cause 7,
   flags 0x1, hash 0x072f): aggregate byte 0 (MSDU 51 byte 0) expected 0xaa, seen 0x14

Without it every run passes. The kill rests on the run's exact timing, so a change to the writer,
the fetcher or the run's backpressure can move the beats out of that slot again. A setting of 30%
from the start of the run (before the ``CTRL`` write) leaves slot 1 of bank 1 unused.

Top mutant 109 (107 of f260556) drops ``m_axi_rready`` for one cycle when the fetcher has
unpacked the last id of a free-ring beat in a cycle without a new R beat. The fetcher's
``beat_valid`` register does not take ``beat_valid_next``, so no id is lost or repeated, and only
the ready changes. On the RTL, ``rready`` never falls during a read before an R beat is taken.
It is high in a cycle either because the beat register is empty, and then it stays empty without
a beat, or because the beat's last id is due, and that append goes ahead of a hand-out read and
empties the register. The AXI model now fails a read whose ``rready`` falls that way, and the
*Richelieu-GRO interface specification*, section AXI master, states the rule. Every run passes on
the RTL. With the mutant, run ``axi`` fails 13 times, first with:

.. code-block:: text

   [2419.900 ns, cycle 2725] ERROR axi: rready fell at beat 12 of the read at 0x0040000000 with
   no R beat taken

The other runs pass with the mutant. In them ``beat_valid_next`` differs in 15 to 2,058 cycles
per run, but the monitor did not count the cycles in which the ready differs as well, so why they
do not break the rule was not measured. Run ``axi`` accepts R at 30% for most of its traffic,
and the random runs at 80%.

Top mutant 103 (101 of f260556) writes slot 0's stale word back to its own row in every cycle
that bank 2's write buffer holds slot 1 alone, and keeps slot 1 until the next write to the bank.
The forwarding path serves every read of slot 1's row from the buffer, so at the top's ports only
a read through the test window before bank 2's next write can show it. The state is reached but
never lasts to the end of traffic: bank 2 held slot 1 alone in runs ``bist`` (1 cycle),
``buffers`` (29) and ``random`` seed 1 (3), with the mutant for 44, 105 and 12 cycles, and it was
empty at the read-back of run ``bist`` in both cases. Run ``egress`` of ``make bench`` now reads
the banks of its own egress unit at random (40% on each read port), so the write buffers fill
and hold slot 1 alone (3,807 bank cycles in the run, and the run fails if there are none). It
checks that each bank takes each slice's beats in order and each beat once, which a direct write
ahead of a buffered one in another bank no longer breaks. The mutant, applied to bank 2 of
``gro_writer_egress``, fails at once:

.. code-block:: text

   [23.088 ns, cycle 26] ERROR egress: egress unit: bank 2 row 2 takes beat 10 of slice 0,
   expected beat 14 of that slice in row 2

Sign-off's bench leaves run ``egress`` out because it reaches inside the design, so sign-off
still counts this mutant as a survivor. A kill in the twelve runs needs traffic that ends with
two slices writing bank 2 in consecutive cycles, the first against a read of that bank, followed
by the window read-back. No case of ``tests/cases`` ends that way.

Equivalent
----------

Slice mutant 6 acts on the adder of the ``plus_one`` term alone: in the flattened netlist the
carry that selects ``plus_one`` comes from the unmutated adder. That carry is set only when the
unfolded sum is 0x1FFFF or more, since its upper bits are at most 1. ``new_ip`` is the sum of
a 16-bit ``ip_run``, 16-bit ``bytes`` and 13-bit ``add_ip``, at most 0x21FFD, and a sum of 0x1FFFF
has bit 6 set already, while one of 0x2FFFE or more is out of range. Yosys's SAT solver proves the
fold with and without the mutant equal for every value of the three operands (``sat -prove bad
0`` finds no model), and finds a counterexample at once when bit 6 is forced to 0 instead
(ip_run 0xF24C, bytes 0xF2E4, add_ip 0x1ACF, whose sum is 0x1FFFF). The check, read with ``read_slang``:

.. code-block:: systemverilog

   module s6_check (
     input  logic [15:0] ip_run,
     input  logic [15:0] bytes,
     input  logic [12:0] add_ip,
     output logic        bad
   );
     function automatic logic [18:0] add3(input logic [18:0] a, input logic [18:0] b,
                                          input logic [18:0] c);
       return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
     endfunction

     function automatic logic [15:0] fold(input logic [18:0] value, input logic mutant);
       logic [16:0] plain;
       logic [16:0] plus_one;
       plain = {1'b0, value[15:0]} + 17'(value[18:16]);
       plus_one = {1'b0, value[15:0] | (mutant ? 16'h0040 : 16'h0000)} + 17'(value[18:16]) + 17'd1;
       return plain[16] ? plus_one[15:0] : plain[15:0];
     endfunction

     logic [17:0] new_ip;

     assign new_ip = 18'(add3(19'(ip_run), 19'(bytes), 19'(add_ip)));
     assign bad = fold(19'(new_ip), 1'b0) != fold(19'(new_ip), 1'b1);
   endmodule

Slice mutant 0 changes ``w_alone`` only in cycles after the write-back register loaded nothing,
so only while ``w_valid`` is low. ``w_alone`` reaches ``cmd_push``, which ``w_valid`` gates, and
``cmd_new[2]``. The queue loads a row from ``cmd_new`` only for a push, and its head register
takes an unpushed ``cmd_new[2]`` only in a cycle after which ``cmd_valid`` is low. The register block
counts causes under ``cmd_push``. The slice's ``cmd_data`` therefore differs only while
``cmd_valid`` is low, and ``gro_writer_queue`` reads ``cmd_data`` only in an accepted transfer.

Slice mutant 7 changes ``out_last`` only while ``out_valid`` is low, and ``gro_writer`` folds
``out_last`` into its unused signal. Neither mutant can change an output of ``gro_top``, and the
slice's bench may not look at the slice's own ports.

Top mutant 18 inverts bit 104 of the free-buffer cache's entry in ``tst_rdata``, whose upper 64
bits are tied to 0 because that macro is 64 bits wide. The change reaches ``selected`` only while
``read_macro`` is 4. BIST compares ``selected`` under the data mask of the memory it checks, and
it checks memory m one cycle after reading it, the cycle in which ``read_macro`` holds m, so bit
104 is masked whenever the change is present. The window takes ``access_rdata`` only in the
capture cycle, where ``read_macro`` equals ``access_macro`` (the select is held by the register
bank, which takes no new register access until the window access is done), and a select of 4
sets the upper half of ``access_rdata`` to 0. In run ``bist``, the only run that reads the cache
through the test port, ``read_macro`` was 4 in 7,138 cycles, with no window capture and no BIST
check from another macro in any of them. This is shown from the RTL and measured, not proved.

Top mutant 90 (91 of 6393ff4) differs only when ``reg_req`` of slice 3 is high in two consecutive cycles.
``gro_regs_slices`` registers one request pulse per ``op_issue``, and ``op_issue`` is never high
in two consecutive cycles, because a streamed window operation waits at least one cycle (``gap``), the
``ISSUE`` state lasts one cycle and goes to ``WAIT``, and ``WAIT`` issues again only on
``op_done``, which follows its issue by the slice's registered acknowledge. The monitor saw no request held into a second
cycle at any slice in the twelve runs, on f260556 and again on 6393ff4 (15 to 348 requests per
slice and run). This is shown from the RTL and measured, not proved.

Top mutant 95 (96 of 6393ff4) pushes into bank 3's write buffer only when a skid buffer offers a beat while
``tst_en`` is high. The register block gives the test port to BIST or the window only while
``STATUS.idle`` holds and refuses ``CTRL.run`` while a test is active, so no slice has a beat
for the writer then. The monitor saw no candidate beat while ``tst_en`` was high in any bank,
also on 6393ff4, where ``tst_en`` was high in 34,087 cycles of run ``bist`` and in no other run.
Shown from the RTL and measured, not proved.

Not reached at the ports
------------------------

Top mutant 10 clocks row 1 of slice 0's verdict FIFO on the falling edge, which is seen only when
the FIFO is full (23 stored rows behind the head) and pushes and pops in the same cycle with
both pointers on row 1. The deepest occupancy in the twelve runs was 7 stored rows (run
``buffers``). The header credit keeps at most about 20 descriptors in a slice, so a full verdict
FIFO may be out of reach altogether, but that is not proved.

Top mutant 14 changes bank 2's pick only while a skid buffer of some slice holds two beats for
that bank. No skid buffer reached two beats for bank 2 in any run, which agrees with the open item
on the egress bank picker: the top never gave the picker a tie, and here not even a full skid
buffer. Run ``egress`` of ``make bench``, which drives the egress block alone, reaches these
states, but sign-off's bench leaves it out.

Slice mutant 107 lets ``drained`` stay high for one cycle when a descriptor reaches an idle
pipeline, which takes it at the next even cycle. It differed from the design in 1 to 24 cycles
per slice and run. The parser's barrier counts ``drained`` only after 16 cycles of calm and the
register block's idle status only after 31. The mutant can release either one cycle early only
if that cycle ends such a window. Every run passes with the mutant, and no stimulus from the
ports was found that places a descriptor's arrival there.

Timing alone
------------

Slice mutant 106 and top mutant 94 leave the pipeline's state word without the way it came from,
and the decision then reads it again (``reread``). Slices 0 and 1, where the monitor looked,
never reread in the twelve runs. With mutant 94, slice 1 reread 695 times in run ``workload``, 243 in ``buffers``, 122 in
``merge`` and 28 in ``bist``, and with mutant 106 slices 0 and 1 reread up to 28 times per run. Every aggregate stays
correct and the rereads cost cycles alone. Runs ``bist`` and ``buffers`` flush one aggregate
differently with mutant 94 (72 and 846 completions against 73 and 845), which invariant scoring
allows. Neither moves a figure that the bench checks: the stream of run ``workload`` goes to
slice 0, and the isolated probes and short streams of run ``latency`` meet no reread. A kill needs
two flows of one set alternating at line rate into one slice (for 94, slice 1), which no case in
``tests/cases`` contains, and a throughput check on it.

Top mutant 90 of 6393ff4 lets slice 2 give a spare id back while a segment waits at p2, which the
*Richelieu-GRO specification*, section Buffer ids, does not allow. D reads the head in the next
even cycle, so that segment takes the next id or waits for one, and no id is used twice. The
state is reached only in run ``buffers``, whose pool runs low: 558 odd cycles in slice 2 in which
the design held a spare back for a segment at p2. With the mutant the run passes, and phase 6
takes 16,234 cycles against 16,152, with 1,821 completions against 1,833 and 168 merged MSDUs
against 157, which invariant scoring allows. The bench bounds no phase of the low pool by
cycles, and the spare channel is inside the top, so the run has no rule that the change breaks.

Long counters
-------------

Slice mutants 3 and 102 act on the upper 16 bits of the 32-bit flush counters of causes 1 (PSH)
and 4 (CHANGE), which step when the lower half wraps after 65,536 flushes of one cause in one
slice. The counters have no write or clear besides ``rst_n``. A flush needs an MSDU of at least
four beats, so 65,536 of them take at least 262,144 cycles of ingress. The twelve runs simulate
210,127 cycles in 21.1 s (about 10,000 cycles per second), so this alone would take about 26 s
against the 19 s left in the 40-second budget, and no case holds that many MSDUs.

Sign-off
--------

``signoff run`` with ``--only lock,design,bench,coverage,mutants`` (three threads) on commit
f260556 passed all five checks at both levels. Its mutant lines:

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
   * - slice
     - 27 of 30 caught (90%), 2 proved equivalent, 1 set aside
     - 17 of 20 caught (85%)
     - 0, 3, 7, 102, 106, 107
   * - top
     - 28 of 30 caught (93.3%)
     - 15 of 20 caught (75%)
     - 10, 14, 90, 94, 95, 101, 107

At the slice, sign-off's own prover decided mutant 6 as equivalent in this run (it had stayed
undecided before) and replaced it, together with mutant 31. At the top, mutant 8 was caught by run
``axi``, and top mutant 100, which only run ``axi`` had caught before, is still caught there.

At the top, ``signoff run --only mutants`` (four threads) on commit 6393ff4 and ``signoff run
--only design,bench,coverage,mutants`` (four threads) on commit ff36976, which adds the two bench
checks above, drew the same 30 and 20 mutants and passed every check run:

.. list-table::
   :header-rows: 1

   * - commit
     - all
     - control
     - survivors
   * - 6393ff4
     - 28 of 30 caught (93.3%)
     - 14 of 20 caught (70%), 1 proved equivalent
     - 10, 18, 90, 91, 94, 96, 103, 109
   * - ff36976
     - 28 of 30 caught (93.3%)
     - 15 of 20 caught (75%), 1 proved equivalent
     - 10, 18, 90, 91, 94, 96, 103

Mutant 109 is caught by run ``axi`` in the second run. Mutant 103 still survives there, because
the run that catches it is not in sign-off's bench.

Bench time
----------

All twelve runs in sequence on the scratch build, on the same machine with no other job
running, and the sum of the runs' wall times in sign-off's bench check (its own build, three runs
at a time):

.. list-table::
   :header-rows: 1

   * - bench
     - run ``axi``
     - twelve runs, scratch build
     - sign-off, slice
     - sign-off, top
   * - before
     - 1.39 s, 14,636 cycles
     - 20.5 s
     - 32.1 s
     - 31.1 s
   * - after
     - 1.26 s, 14,331 cycles
     - 21.1 s
     - 32.1 s
     - 28.3 s

Faults outside the draw
-----------------------

Two one-line faults of the RTL passed every run of the bench and every step of ``make test`` on
commit 787334a. Each now fails a check. Each was applied to a scratch copy of ``rtl/``, built with
Verilator 5.046 (``--binary --timing``, four build threads) and run from the repository root with
``+period_ns=0.888``; ``make bench-cases`` applies both again with ``sed`` and runs them.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - why the bench passed it
     - the check that now fails it
   * - ``gro_slice_pipe``, ``fold``: ``value[16:0]`` in place of ``value[15:0]``, so that the fold
       adds bit 16 of its input twice
     - The result is one off only when bit 16 of the input is set, which needs a running word
       sum whose low half plus high part passes 0xFFFF. For a good segment's TCP sum that needs a
       pseudo-header sum whose complement is below the sum's high part (a few hundred for 1,200
       bytes). For one drawn payload of 1,200 bytes, 286 of the 65,536 values of its first word
       made the payload sum carry. No segment of the cases reached either.
     - Run ``merge`` (commit 94864ec), with segments built to carry in the payload sum, the TCP
       sum or both. The whole fault: 45 errors, the first ``TCP checksum 0x46b5 does not verify``
       and ``model 0x46b6``. The fold in the checksum check alone: 43 errors, a good segment taken
       alone (``cause 0 is not legal``). The fold of the payload sum alone: 12 errors, the merged
       checksum one off.
   * - ``gro_mbist``: ``error_valid`` reset to 1 in place of 0
     - In the first cycle after reset the engine takes what the macro's read port held through
       the reset as a failed read. The macro models give that port X after a cycle without
       ``ce``, which the bench's Verilator build reads as zeros, so no fail bit is set. The plain
       build passed all thirteen runs with the fault, ``core_reset``'s new status reads included.
     - Run ``core_reset``, which now reads ``BIST_STATUS`` and each slice's ``SSTATUS`` after
       ``rst_n``, in the build of ``make bench-x``. With the X values all ones and random from
       seed 7: 10 errors, the first ``BIST_STATUS`` reading 0x04921004 (the fail bits of
       egress bank 0 and of each slice's ``u_key0``) where 0 is expected.

Sign-off's own bench and mutant check still cannot show the second fault, since its Verilator
build reads the macro models' X as zeros as ``make bench`` does. On the design as it stands, the
thirteen runs of ``make bench-x`` pass with the X values all ones and with random ones.

Not run
-------

No formal proof was made for slice mutant 0, slice mutant 7, top mutants 90 and 95 of f260556 or
top mutants 18, 91 and 96 of 6393ff4 beyond the reasoning above, nor for the reach of top mutants
10 and 14. ``make bench-cases`` was not run, and it does not yet feed the ``rready`` check or the
egress unit's bank order check their mutants, which were seen to fail only in the scratch build.
No stimulus of the twelve runs was found for top mutant 103 of 6393ff4, and top mutant 90 of
6393ff4 has no check. The bench times above were not measured again. The new checks add no
simulated cycles, and ``make bench`` ran all thirteen runs in 44.5 s on a shared machine.
