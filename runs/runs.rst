Runs
====

Setup timing is at SS with 5% derates and the SDC's setup uncertainty (27 ps). Up to placement,
clocks are ideal and parasitics are estimated from placement, and a second figure after the slash
adds 30 ps standing in for the clock tree's skew, with hold read at SS. From the clock tree on,
clocks are propagated, SS and FF are loaded together, and hold is the worse of the two, at FF
unless marked. Global-route figures use the router's parasitics. Area is standard-cell area
without macros, fill or taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - slice synthesis 1
     - gro_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,161 (99,765 cells)
   * - slice placement 1
     - gro_slice
     - detailed placement
     - n/a / -182.3
     - n/a / -111,996
     - -7.9
     - not run
     - not run
     - 14,462
   * - slice synthesis 2
     - gro_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - (43,452 cells)
   * - slice placement 2
     - gro_slice
     - detailed placement
     - n/a / -58.4
     - n/a / -1,163
     - -7.9
     - not run
     - not run
     - 7,793
   * - slice placement 3
     - gro_slice
     - stopped in repair
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
   * - slice placement 4
     - gro_slice
     - detailed placement
     - n/a / -25.2
     - n/a / -216
     - -7.9
     - not run
     - not run
     - 7,739
   * - slice placement 5
     - gro_slice
     - detailed placement
     - +26.5 / -3.5
     - 0 / -14
     - -7.9
     - not run
     - not run
     - 7,740
   * - slice placement 6
     - gro_slice
     - detailed placement
     - +23.9 / -6.1
     - 0 / -25
     - -7.9
     - not run
     - not run
     - 7,696
   * - top placement 1
     - gro_top
     - stopped in repair
     - -1,758 at repair start
     - n/a
     - n/a
     - not run
     - not run
     - n/a
   * - top placement 2
     - gro_top
     - detailed placement
     - -333.2 / -363.2
     - -499,306 / -587,637
     - -7.5
     - not run
     - not run
     - 8,901
   * - top placement 3
     - gro_top
     - failed legalization
     - -2,465 at repair start
     - n/a
     - n/a
     - not run
     - not run
     - n/a
   * - top placement 4
     - gro_top
     - detailed placement
     - -363.5 / -393.5
     - -289,102 / -371,238
     - -5.2
     - not run
     - not run
     - 9,222
   * - slice placement 7
     - gro_slice
     - detailed placement
     - +19.9 / -10.1
     - 0 / -186
     - -7.9
     - not run
     - not run
     - 7,417
   * - slice tree 1
     - gro_slice
     - clock tree, hold repair stopped short
     - +6.4
     - 0
     - -39.1 (FF)
     - not run
     - not run
     - 8,244
   * - slice tree 2
     - gro_slice
     - clock tree
     - +6.4
     - 0
     - +10.0 (FF)
     - not run
     - not run
     - 8,518
   * - slice global route 1
     - gro_slice
     - failed in the route after repair (GRT-0116)
     - +5.1 after repair
     - n/a
     - met after repair
     - 0 before repair
     - not run
     - n/a
   * - slice global route 2
     - gro_slice
     - global route
     - -12.8
     - -705
     - -15.4 (FF)
     - 0
     - not run
     - 8,715
   * - slice placement 8
     - gro_slice
     - detailed placement
     - +18.5 / -11.5
     - 0 / -199
     - -7.9
     - not run
     - not run
     - 7,419
   * - slice tree 3
     - gro_slice
     - clock tree
     - +5.2
     - 0
     - +10.0 (FF)
     - not run
     - not run
     - 7,896
   * - slice global route 3
     - gro_slice
     - global route
     - -7.7
     - -136
     - +2.6 (FF)
     - 0
     - not run
     - 7,929
   * - slice route 1
     - gro_slice
     - detailed route, extracted
     - -25.6
     - n/a
     - +3.5
     - 0
     - 0 (router)
     - n/a
   * - slice ECO 1 and sign-off
     - gro_slice
     - final database, signoff run
     - -6.4
     - -77
     - +3.5
     - n/a
     - 0 (signoff drc)
     - 7,929
   * - top placement 5
     - gro_top
     - detailed placement
     - -332.3 / -362.3
     - -261,652 / -320,487
     - -3.8
     - not run
     - not run
     - 9,462
   * - top placement 6
     - gro_top
     - detailed placement
     - -188.3 / -218.3
     - -63,060 / -115,210
     - -2.0
     - not run
     - not run
     - 9,509
   * - top placement 7
     - gro_top
     - detailed placement
     - -200.4 / -230.4
     - -75,320 / -122,756
     - -3.1
     - not run
     - not run
     - 9,526
   * - top placement 8
     - gro_top
     - detailed placement
     - -509.7 / -539.7
     - -396,823 / -523,553
     - -0.3
     - not run
     - not run
     - 9,827
   * - top placement 9
     - gro_top
     - detailed placement
     - -185.2 / -215.2
     - -101,026 / -171,000
     - -0.6
     - not run
     - not run
     - 9,458
   * - top placement 10
     - gro_top
     - detailed placement
     - -457.7 / -487.7
     - -364,326 / -461,320
     - -1.1
     - not run
     - not run
     - 9,772
   * - top tree 1
     - gro_top
     - clock tree
     - -645.0
     - -1,077,313
     - +10.0 (FF)
     - not run
     - not run
     - 11,619
   * - top placement 11
     - gro_top
     - detailed placement
     - -405.2 / -435.2
     - -746,094 / -890,209
     - +1.8
     - not run
     - not run
     - 9,829
   * - top tree 2
     - gro_top
     - clock tree
     - -768.3
     - -1,509,729
     - +10.0 (FF)
     - not run
     - not run
     - 11,281
   * - top placement 12
     - gro_top
     - detailed placement
     - -262.7 / -292.7
     - -463,793 / -598,967
     - -3.5
     - not run
     - not run
     - 9,381
   * - top tree 3
     - gro_top
     - clock tree
     - -524.1
     - -929,402
     - +10.0 (FF)
     - not run
     - not run
     - 9,901
   * - top global route 1
     - gro_top
     - stopped in overflow iterations
     - n/a
     - n/a
     - n/a
     - 640,309 before iterations
     - not run
     - n/a
   * - top placement 13
     - gro_top
     - detailed placement
     - -49.8 / -79.8
     - -5,026 / -21,644
     - +3.4
     - not run
     - not run
     - 10,043
   * - top tree 4
     - gro_top
     - stopped in hold repair
     - -329.3 after setup repair
     - n/a
     - -221.8 at hold repair start
     - not run
     - not run
     - n/a
   * - top tree 5
     - gro_top
     - stopped after the SRAM and slice feeds
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
   * - top tree 6
     - gro_top
     - clock tree
     - -444.9
     - -205,333
     - +10.0 (FF)
     - not run
     - not run
     - 10,741
   * - top global route 2
     - gro_top
     - stopped in overflow iterations
     - n/a
     - n/a
     - n/a
     - 219,038 before iterations
     - not run
     - n/a
   * - top placement 14
     - gro_top
     - detailed placement
     - -15.4 / -45.4
     - -37 / -1,849
     - -1.4
     - not run
     - not run
     - 10,162
   * - top tree 7
     - gro_top
     - clock tree (of placement 14)
     - -370.4
     - -327,442
     - +10.0 (FF)
     - not run
     - not run
     - 11,095
   * - top placement 15
     - gro_top
     - detailed placement, global route without the tree
     - +16.5 / -13.5
     - 0 / -90
     - +3.3
     - 77,708 before iterations
     - not run
     - 10,092
   * - top global route 3
     - gro_top
     - global route of placement 15 without the tree, 15 overflow iterations
     - n/a
     - n/a
     - n/a
     - 412 (from 77,708)
     - not run
     - n/a
   * - top placement 16
     - gro_top
     - detailed placement, global route without the tree or iterations
     - +16.5 / -13.5
     - 0 / -57
     - +3.3
     - 62,945 before iterations
     - not run
     - 10,128
   * - top tree 8
     - gro_top
     - clock tree (of placement 16)
     - -76.7
     - -14,955
     - +10.0 (FF)
     - not run
     - not run
     - 10,342
   * - top global route 4
     - gro_top
     - global route of tree 8, repair, second full route
     - -470.4
     - -290,051
     - -82.2 (FF)
     - 0
     - not run
     - 10,823
   * - top route 1
     - gro_top
     - detailed route of global route 4, stopped at 70% of its first iteration
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,712 router markers at 70%
     - n/a
   * - top tree 9
     - gro_top
     - clock tree of placement 16, a tree per column
     - -285.3
     - -72,203
     - +10.0 (FF)
     - not run
     - not run
     - 10,902
   * - top global route 5
     - gro_top
     - global route of tree 9, stopped in its repair
     - -390.2 (before repair)
     - -305,051
     - n/a
     - 0
     - not run
     - n/a
   * - top route 2
     - gro_top
     - detailed route of global route 4, stopped at 90% of its first iteration
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,924 router markers at 90%
     - n/a
   * - top global route 6
     - gro_top
     - global route of tree 8 with the incremental route, stopped by GRT-0228 in setup repair
     - -340.9 (before repair)
     - -78,486
     - -172.8 (FF, before repair)
     - 0
     - not run
     - n/a
   * - top global route 7
     - gro_top
     - global route of tree 8, repair, second full route keeping the first clock routes
     - -417.6
     - -203,617
     - +10.0 (FF)
     - 0
     - not run
     - 10,823
   * - top placement 17
     - gro_top
     - placement 16's netlist on slices at a 186.816 um pitch, tracks on the slices' pins
     - -78.1 / -108.1
     - -78 / -193
     - +3.4 (SS)
     - n/a
     - n/a
     - 10,109
   * - top tree 10
     - gro_top
     - clock tree of placement 17, tree 8's settings
     - -57.8
     - -2,695
     - +10.0 (FF)
     - not run
     - not run
     - 10,318
   * - top global route 8
     - gro_top
     - global route of tree 10, stopped in its hold repair
     - -100.2 (after setup repair)
     - n/a
     - -119.2 (before hold repair)
     - 0
     - not run
     - n/a
   * - slice layout 2
     - gro_slice
     - detailed route, ECO (no swap), fill, stream and views of layout 2, full sign-off (SIGNOFF PASS)
     - +1.5
     - 0
     - +2.5 (FF)
     - 0
     - 0 (router), pass (sign-off)
     - 7,971
   * - top tree 11
     - gro_top
     - clock tree of placement 17 on layout 2's views, each column from a buffer at the middle channel
     - -163.0
     - -32,741
     - +10.0 (FF)
     - not run
     - not run
     - 10,404
   * - top tree 12
     - gro_top
     - clock tree of placement 17 on layout 2's views, tree 10's settings
     - -68.3
     - -7,225
     - +10.0 (FF)
     - not run
     - not run
     - 10,292
   * - top global route 9
     - gro_top
     - global route of tree 11, stopped in its hold repair
     - -169.6 (after setup repair)
     - n/a
     - -21.2 (before hold repair)
     - 0
     - not run
     - n/a
   * - top global route 10
     - gro_top
     - global route of tree 12, hold repair on the clock's routes and the data nets' estimate
     - -235.6 (data nets estimated)
     - -73,206
     - +10.0 (FF)
     - 0
     - not run
     - 10,697
   * - top route 3
     - gro_top
     - detailed route of global route 10, first pass only (a part)
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,096 router markers after the first pass
     - n/a
   * - top tree 13
     - gro_top
     - clock tree of placement 17, SRAM clock sources chosen by measured arrival
     - -54.8
     - -4,361
     - +10.0 (FF)
     - not run
     - not run
     - 10,248
   * - top tree 14
     - gro_top
     - as tree 13, sources ranked by the square of distance, slices' feed first
     - -81.7
     - -5,674
     - +10.0 (FF)
     - not run
     - not run
     - 10,268
   * - top global route 11
     - gro_top
     - global route of tree 13, stopped in its setup repair by the session's end
     - -261.8 (before repair)
     - -31,151
     - n/a
     - 0
     - not run
     - n/a
   * - top route 4
     - gro_top
     - top route 3's part resumed with 3,204 nets' wires removed, stopped in its second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,075 router markers after the resumed first pass
     - n/a
   * - top sign-off 0
     - gro_top
     - sign-off on top route 3's database after the ECO, stopped before routing and DRC
     - -335.9
     - n/a
     - -37.5 (FF)
     - n/a
     - 1,297 shorts in LVS
     - n/a
   * - top placement 18
     - gro_top
     - RTL with registered slice answers, port buffers, one tie cell for each tied input
     - -4.5 / -34.5
     - -5 / -167
     - +32.9 (SS)
     - n/a
     - n/a
     - 10,298
   * - top tree 15
     - gro_top
     - tree 13's flow on placement 18
     - -111.5
     - -3,719
     - +10.0 (FF)
     - not run
     - not run
     - 10,551
   * - top global route 12
     - gro_top
     - global route of tree 15, hold repair on the clock's routed parasitics
     - -102.7 after setup repair, -169.4 after hold repair
     - -20,587
     - +10.0 (FF)
     - 0
     - not run
     - 11,105
   * - top route 5
     - gro_top
     - detailed route of global route 12 in one piece, stopped as its fifth pass began
     - not measured
     - not measured
     - not measured
     - n/a
     - 1,022 router markers after the fourth pass
     - n/a
   * - top route 6, first part
     - gro_top
     - passes 0 and 1 of the detailed route of global route 12, extracted
     - -186.5
     - -48,718
     - -5.1
     - n/a
     - 6,873 router markers after pass 1
     - n/a
   * - top route 6, route ECO
     - gro_top
     - route ECO on the first part (slew repair, useful skew, clock pin slews, port registers,
       hold, shift hold), second run
     - -153.9
     - -39,857
     - +10.0
     - n/a
     - 1,408 nets left to route
     - n/a
   * - top route 6, resumed part
     - gro_top
     - the route ECO's database resumed with 3,041 more nets' wires removed, stopped in its
       first repair pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,026 router markers after the incremental pass
     - n/a
   * - slice sign-off 4
     - gro_slice
     - full sign-off on slice layout 2 with the present RTL and bench: SIGNOFF PASS, 29 checks
     - +1.5
     - 0
     - +2.5
     - n/a
     - clean
     - 7,971
   * - top sign-off 1
     - gro_top
     - full sign-off on the first part of top route 6 after the SLVT swaps, fill and stream
     - -166.5
     - -8,790
     - -5.1
     - n/a
     - 6,296 routing markers, 252 shorts in LVS, 16 DRC rules
     - 11,105
   * - top placement 19
     - gro_top
     - cells padded (two sites in global placement, one in legalization), placed for routability;
       writer and parser RTL of commits 655a174 and 6766013; slice views read back
     - -52.6 / -82.6
     - -610 / -1,623
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,282
   * - top tree 16
     - gro_top
     - the flow's tree on placement 19
     - -282.2
     - -51,891
     - +10.0 (FF)
     - not run
     - not run
     - 10,504
   * - top placement 20
     - gro_top
     - placement 19's flow on the synthesis with RTL register names and the size changes
       (44,565 logic cells)
     - -27.3 / -57.3
     - -27 / -513
     - +32.8 (SS)
     - n/a
     - n/a
     - 10,101
   * - top tree 17
     - gro_top
     - the flow's tree on placement 20
     - -202.8
     - -51,520
     - +10.0 (FF)
     - not run
     - not run
     - 10,663
   * - top global route 13
     - gro_top
     - global route of tree 17, hold repair on the clock's routed parasitics
     - -120.0 after setup repair, -262.7 after hold repair
     - -78,686
     - +10.0 (FF)
     - 0
     - not run
     - 11,133
   * - top route 7
     - gro_top
     - pass 0 of the detailed route of global route 13, stopped at the session's deadline
     - not measured
     - not measured
     - not measured
     - n/a
     - 29,727 router markers after pass 0
     - n/a
   * - top placement 21
     - gro_top
     - placement 20's flow on the RTL of commits 38aa079 to 84f983d (44,884 logic cells)
     - -21.8 / -51.8
     - -86 / -490
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,135
   * - top tree 18
     - gro_top
     - the flow's tree on placement 21
     - -155.9
     - -11,771
     - +10.0 (FF)
     - not run
     - not run
     - 10,585
   * - top placement 22
     - gro_top
     - placement 21 at a target density of 40% (a trial, not kept)
     - -104.8 / -134.8
     - -1,943 / -11,256
     - +32.8 (SS)
     - n/a
     - n/a
     - 10,379
   * - top tree 19
     - gro_top
     - placement 21's tree with every clk register brought toward the median arrival (commit
       af70e9c)
     - -19.4
     - -55
     - +10.0 (FF)
     - not run
     - not run
     - 10,399
   * - top tree 20
     - gro_top
     - tree 19 with the builder's ``-no_insertion_delay`` (a trial, not kept)
     - -52.6
     - -1,358
     - +10.0 (FF)
     - not run
     - not run
     - 10,766
   * - top placement 23
     - gro_top
     - placement 21 at a target density of 50% (a trial, not kept)
     - -74.4 / -104.4
     - -1,996 / -7,628
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,242
   * - top tree 21
     - gro_top
     - tree 19's flow on placement 23 (a trial, not kept)
     - -124.3
     - -16,329
     - +10.0 (FF)
     - not run
     - not run
     - 10,613
   * - top global route 14
     - gro_top
     - global route stage on tree 19; stopped before hold repair (route parasitics missing for 22
       clock nets)
     - -506.4 after slew repair, -426.0 after setup repair
     - -22,247
     - not reached
     - 0
     - not run
     - not measured
   * - top placement 24
     - gro_top
     - placement 21's flow on the RTL of commit 3c9638f (44,871 logic cells)
     - -11.8 / -41.8
     - -12 / -103
     - +32.6 (SS)
     - n/a
     - n/a
     - 10,090
   * - top tree 22
     - gro_top
     - tree 19's flow on placement 24
     - -42.6
     - -2,435
     - +10.0 (FF)
     - not run
     - not run
     - 10,369
   * - top global route probe 15
     - gro_top
     - the global route stage's route and slew repair alone on tree 22
     - -274.2 before setup repair
     - -46,851
     - not measured
     - 0
     - not run
     - not measured
   * - top placement 25
     - gro_top
     - placement 21's flow on the RTL of commit 2c83f18 (44,887 logic cells)
     - -112.5 / -142.5
     - -500 / -868
     - +32.8 (SS)
     - n/a
     - n/a
     - 10,041
   * - top tree 23
     - gro_top
     - tree 19's flow on placement 25
     - -29.5
     - -717
     - +10.0 (FF)
     - not run
     - not run
     - 10,347
   * - slice sign-off 5
     - gro_slice
     - slice layout 2's flow rebuilt from the committed files (six threads, eight for the detailed route), full sign-off: SIGNOFF PASS, 29 checks
     - +1.5
     - 0
     - +2.5
     - 0
     - 0 (router), pass (sign-off)
     - 7,971
   * - top placement 26
     - gro_top
     - placement 21's flow on the RTL of commit d014718 with one pair of channel inverters mid-channel for each crossing load, seven threads
     - -46.8 / -76.8
     - -265 / -1,617
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,164
   * - top tree 24
     - gro_top
     - tree 19's flow on placement 26
     - -82.9
     - -17,527
     - +10.0 (FF)
     - not run
     - not run
     - 10,396
   * - top global route probe 16
     - gro_top
     - route on tree 24 with three congestion iterations, then slew repair
     - -224.0
     - -79,100
     - not measured
     - 2,598
     - not run
     - not measured
   * - top global route probe 17
     - gro_top
     - probe 16 with fifty congestion iterations; stopped in a second round of iterations
     - not reached
     - not reached
     - not reached
     - not resolved
     - not run
     - not measured
   * - top placement 27
     - gro_top
     - inverters at the channel mouths, the reset synchronizer fixed in the middle channel, RTL of commit cd85f97 (44,964 logic cells)
     - -44.0 / -74.0
     - -49 / -359
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,110
   * - top tree 25
     - gro_top
     - tree 19's flow on placement 27, the balance's feeds counted around the stack
     - -33.5
     - -3,655
     - +10.0 (FF)
     - not run
     - not run
     - 10,303
   * - top global route probe 18
     - gro_top
     - route on tree 25 with three congestion iterations
     - not measured
     - not measured
     - not measured
     - 6,708
     - not run
     - not measured
   * - top placement 28
     - gro_top
     - placement 27 with the regions read after a legalization (resize stage at twelve threads)
     - -6.0 / -36.0
     - -10 / -452
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,122
   * - top tree 26
     - gro_top
     - tree 25's flow on placement 28, twelve threads
     - -48.0
     - -3,698
     - +10.0 (FF)
     - not run
     - not run
     - 10,315
   * - top global route probe 19
     - gro_top
     - route on tree 26 with fifty congestion iterations; stopped after eleven
     - not reached
     - not reached
     - not reached
     - not resolved
     - not run
     - not measured
   * - top global route probe 20
     - gro_top
     - route on tree 26 with three congestion iterations
     - not measured
     - not measured
     - not measured
     - 595
     - not run
     - not measured
   * - top placement 29
     - gro_top
     - placement 28 with the inverters spread over each mouth and at most 120 crossings a channel
     - +3.3 / -26.7
     - 0 / -522
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,130
   * - top tree 27
     - gro_top
     - tree 25's flow on placement 29
     - -47.5
     - -6,490
     - +10.0 (FF)
     - not run
     - not run
     - 10,323
   * - top global route probe 21
     - gro_top
     - the global route stage's route and slew repair alone on tree 27
     - -93.3 before setup repair
     - -9,973
     - not measured
     - 0
     - not run
     - not measured
   * - top placement 30
     - gro_top
     - placement 29's flow on the RTL of commit 85d1bb5 (44,930 logic cells), twelve threads
     - -11.2 / -41.2
     - -11 / -496
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,185
   * - top tree 28
     - gro_top
     - tree 25's flow on placement 30, twelve threads
     - -57.9
     - -5,657
     - +10.0 (FF)
     - not run
     - not run
     - 10,374
   * - top global route probe 22
     - gro_top
     - the global route stage's route on tree 28; stopped in its congestion iterations after 40
     - not reached
     - not reached
     - not reached
     - not resolved
     - not run
     - not measured
   * - top global route probe 23
     - gro_top
     - route on tree 28 with three congestion iterations
     - not reached
     - not reached
     - not reached
     - 1,075
     - not run
     - not measured
   * - top tree 29
     - gro_top
     - tree 28's flow on placement 30, with the reset path to the port valids constrained and the channel inverters run again after the tree's setup repair (34 nets, 68 inverters), eight threads
     - -85.5
     - -5,900
     - +10.0 (FF)
     - not run
     - not run
     - 10,380
   * - top global route probe 24
     - gro_top
     - route on tree 29 with three congestion iterations: 206 of the 258 units on one clock net between the columns (a wire buffer of the clock repair at each side), the rest single units
     - not reached
     - not reached
     - not reached
     - 258
     - not run
     - not measured
   * - top global route probe 25
     - gro_top
     - the global route stage's route on tree 29; stopped in its congestion iterations after 27
     - not reached
     - not reached
     - not reached
     - not resolved
     - not run
     - not measured
   * - top placement 31
     - gro_top
     - placement 30's flow with the register block's slice handshake flops held in the west column by a placement region; the placer's region mode doubled the wire length estimate (2.05e9 against 1.11e9 database units) and the legalizer read the region as a fence (2,135 cells unplaced), so the run was stopped in its resize stage and the region taken out
     - not reached
     - not reached
     - not reached
     - n/a
     - n/a
     - not measured
   * - top tree 31
     - gro_top
     - tree 29's flow on placement 30 with a pass for clock nets after the clock repair (two crossings and 22 channel mouths led by BUFx12 pairs, before the balance), ten threads
     - -115.7
     - -5,257
     - +10.0 (FF)
     - not run
     - not run
     - 10,498
   * - top global route probe 26
     - gro_top
     - route on tree 31 with three congestion iterations: no net crosses the stack but one feed of the balance (which now takes no feed from the other column), single units elsewhere
     - not reached
     - not reached
     - not reached
     - 52
     - not run
     - not measured
   * - slice global route 4
     - gro_slice
     - slice layout 2's flow (placement, tree and global route stage) on the RTL of commit 3995675 with the buffer-id return path, eight threads; the first try stopped on two wire buffers of the slew repair that the legalizer could not reach, the second ran with the legalizer's reach at 100 um. Placement +22.4 ps with ideal clocks, tree +5.2 ps
     - -4.1
     - -5
     - -0.6 (FF)
     - 0
     - not run
     - 7,989
   * - top placement 32
     - gro_top
     - the committed flow on the RTL of commit 3995675 (parser, APB slave, writer queue and buffer-id return changes), with the slice's views from slice global route 4, ten threads; 645 nets leave their region (320 crossings)
     - -21.4 / -30.1
     - -32 / -111
     - +32.7 (SS)
     - n/a
     - n/a
     - not measured
   * - top tree 32
     - gro_top
     - the tree stage on placement 32 (clock pass, signal pass after the setup repair); led by the issue stage's data_grant into aws_offset (-102.0 ps), the parser's in_type from s_axis_tkeep (-92.6 ps) and the link's strobe into the local address table (-90.4 ps); rst_n to s_axis_tready -22.7 ps
     - -102.0
     - -20,693
     - +10.0 (FF)
     - not run
     - not run
     - 11,153
   * - slice power 1
     - gro_slice
     - ``signoff run --only power,ir`` on slice layout 2 with the power window of the workload's peak (3,810 ns): 33.8 mW against 29.7 mW over the whole run, drop 0.379% VDD and 0.372% VSS at that power (0.474% at 1.25 times)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - slice layout 3
     - gro_slice
     - the committed flow on the RTL of commit 612b44d (bypass decisions with two free queue entries, header-order FIFO of 22, and the buffer-id return path), eight threads, synthesis to stream; tree +0.9 ps, global route -7.0 ps (hold +7.4 ps at FF), extracted route -17.5 ps, 34 SLVT swaps; 42,425 cells synthesized
     - +0.2
     - 0
     - +1.1 (FF)
     - 0
     - 0 (router)
     - 8,056
   * - slice sign-off 6
     - gro_slice
     - full ``signoff run --record`` on slice layout 3 with the RTL and bench of commit 6393ff4: 27 checks pass and electrical fails (37 pins over the slew limit at SS on one net, worst 345.2 ps); power 34.0 mW over the peak window (3,806 ns), drop 0.379% VDD and 0.373% VSS (0.474% at 1.25 times)
     - +3.0
     - n/a
     - +1.1 (FF)
     - 0
     - pass (sign-off)
     - 8,056
   * - top placement 33
     - gro_top
     - the committed flow on the RTL of commit 5b5ecc3 (the writer's early completion request and next-burst registers, port readies and valids without the internal core reset), slice views from slice layout 3's final database, eight threads; 49,861 logic cells synthesized, utilization 51.6%
     - +8.8 / -21.2
     - 0 / -56
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,886
   * - top tree 33
     - gro_top
     - the tree stage on placement 33; led by queue 0's tag_valid into the issue stage's aws_len (-71.2 ps), the egress banks' picks into their macros (-69.1 ps) and the register bank's address into its read data (-68.8 ps); rst_n to the port gates +56.2 ps at worst
     - -71.2
     - -8,101
     - +10.0 (FF)
     - not run
     - not run
     - 11,207

   * - slice layout 4
     - gro_slice
     - slice layout 3's flow with a fanout bound of 50 in the slew repair (280 buffers on 140 nets at placement), RTL of commit 612b44d, eight threads, synthesis to stream; placement +24.0 ps ideal, tree +0.9 ps, global route -12.5 ps (hold +3.7 ps at FF), extracted route -29.6 ps, 16 SLVT swaps
     - +0.6
     - 0
     - +2.8 (FF)
     - 0
     - 0 (router)
     - 8,115
   * - slice sign-off 7
     - gro_slice
     - full ``signoff run --record`` on slice layout 4 with the RTL and bench of commit 84e9fbe: SIGNOFF PASS, 28 checks; power 34.1 mW over the peak window, 0.474% drop at 1.25 times
     - +0.7
     - n/a
     - +2.8 (FF)
     - 0
     - pass (sign-off)
     - 8,115
   * - top placement 34
     - gro_top
     - the committed flow on the RTL of commit 5b5ecc3 with slice layout 4's tree views, six threads; a global route probe on it (three congestion iterations) left 53 units of overflow, all at the west mouth of the middle channel, and read -39.5 ps
     - +16.6 / -13.4
     - 0 / -332
     - +32.8 (SS)
     - n/a
     - n/a
     - 10,862
   * - top tree 34
     - gro_top
     - the tree stage on placement 34; a global route probe on it (three iterations) left 69 units and read -155.4 ps, led by the register bank's address into its read data and its error flag into the word clock gates
     - -58.7
     - -3,974
     - +10.0 (FF)
     - not run
     - not run
     - 11,181
   * - top global route 15
     - gro_top
     - the global route stage on tree 34 with slice layout 4's final views, seven threads: no overflow after the first route, setup repair from -116.2 to -34.4 ps; stopped at the hold parasitics' merge (23 clock buffers without loads had no route)
     - -34.4 (after setup repair)
     - -12,944
     - not reached
     - 0
     - not run
     - not measured
   * - slice layout 5
     - gro_slice
     - the committed flow from synthesis to the stream on the RTL of commit 612b44d, eight threads beside the top's runs (3 h 4 min); every figure as slice layout 4, final database after 16 SLVT swaps
     - +0.6
     - 0
     - +2.8 (FF)
     - 0
     - 0 (router)
     - n/a
   * - top placement 35
     - gro_top
     - the committed flow on the RTL of commit f7b0bbd with slice layout 5's tree views, six threads; led by the slice link's acknowledge of u_slice3 into the request of u_slice0 across the stack
     - -28.9 / -58.9
     - -797 / -7,955
     - +32.9 (SS)
     - n/a
     - n/a
     - 10,897
   * - top tree 35
     - gro_top
     - the tree stage on placement 35; the register bank's write paths lead (208 endpoints to -92.2 ps)
     - -92.2
     - -12,387
     - +10.0 (FF)
     - not run
     - not run
     - 11,258
   * - top global route 16
     - gro_top
     - the global route stage on tree 35 with the slice's tree views, eight threads (2 h 11 min): 29 units after the first route, setup repair from -217.7 to -156.9 ps, no overflow after the second route
     - -129.1
     - -31,045
     - +10.0 (FF)
     - 0
     - not run
     - 11,560
   * - top route 8
     - gro_top
     - the detailed route on global route 16, ten threads beside other runs; pass 0 at 90% of the die after 1 h 8 min with 19,228 markers (33.1 GB) when the session closed, no part database
     - not reached
     - not reached
     - not reached
     - n/a
     - 19,228 markers at 90% of pass 0
     - n/a
   * - top placement 37
     - gro_top
     - a trial on the RTL of commit 3c5ce44 with the register bank's host write registered a cycle before the loads (50,780 logic cells), not in the repository; its tree's setup repair started from -141.1 ps at a window data word, against -138.0 ps on tree 36
     - -37.4 / -67.4
     - -37 / -86
     - n/a
     - n/a
     - n/a
     - n/a
   * - top placement 36
     - gro_top
     - the committed flow on the RTL of commit 3c5ce44 (the writer's mend for mixed streams, 50,257 logic cells) with slice layout 5's final views, six threads
     - -0.9 / -30.9
     - -1 / -83
     - +32.7 (SS)
     - n/a
     - n/a
     - 10,920
   * - top tree 36
     - gro_top
     - the tree stage on placement 36; led by the slice link's answers into the bank's read data and u_slice3's commands into queue 3's follow flag
     - -62.7
     - -4,945
     - +10.0 (FF)
     - not run
     - not run
     - 11,162
   * - top global route 17
     - gro_top
     - the global route stage on tree 36 with the slice's final views, eight threads (31 min): no overflow after the first route, setup repair from -105.3 to -51.9 ps, hold repair back to -99.5 ps (the bank's address into its read data)
     - -99.5
     - -7,151
     - +10.0 (FF)
     - 0
     - not run
     - 11,469
   * - slice layout 6
     - gro_slice
     - the committed flow from synthesis to the stream on the RTL of commit 612b44d, eight threads beside the top's runs (3 h 43 min); every figure as slice layout 4, final database after 16 SLVT swaps
     - +0.6
     - 0
     - +2.8 (FF)
     - 0
     - 0 (router)
     - n/a
   * - top placement 38
     - gro_top
     - the committed flow on the RTL of commit 17d53ff (five completion entries a writer queue, 52,042 logic cells) with slice layout 6's tree views, six threads; led by scan_out[6], whose repair buffers stood in the channels, and the slice link's ack[0] into reg_req[0]
     - -72.3 / -102.3
     - -154 / -300
     - +32.9 (SS)
     - n/a
     - n/a
     - 11,382
   * - top tree 37
     - gro_top
     - the tree stage on placement 38; setup repair from -138.1 ps, led by scan_out[6] and u_parser.in_type[0] (five hold buffers on s_axis_tkeep[2])
     - -106.2
     - -3,156
     - +10.0 (FF)
     - not run
     - not run
     - 11,735
   * - top global route 18
     - gro_top
     - the global route stage on tree 37 with the slice's tree views, six threads: 333 units of overflow after the first route (1 h 24 min), setup repair from -642.9 ps at u_slice3's in_data[88] unfinished after 40 min; stopped, no database
     - -642.9 (before repair)
     - -27,144
     - not reached
     - 333
     - not run
     - not measured
   * - top placement 39
     - gro_top
     - a trial of placement 38 with the scan ports under the west column, not in the repository; the slice link leads (reg_req[0])
     - -128.8 / -158.8
     - -158 / -306
     - +33.0 (SS)
     - n/a
     - n/a
     - 11,346
   * - top tree 38
     - gro_top
     - the tree stage on placement 39; setup repair from -211.4 to -203.2 ps, the hold repair after it to -255.5 ps (the slice link and the bank's window clock gates)
     - -255.5
     - -49,864
     - +10.0 (FF)
     - not run
     - not run
     - 11,757
   * - top placement 40
     - gro_top
     - a trial of placement 38 with u_regs.u_slices in a region over the west column, not in the repository; the resize step's detailed placement failed (DPL-0036), since the region kept every other cell out of the west column
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top placement 41
     - gro_top
     - the committed flow on the RTL of commit 17d53ff with slice layout 6's final views, eight threads; led by queue 3's base_block through the issue pick into queue 1's command ready, across a channel that holds 65 of queue 1's cells, and the slice link's reg_req[1]
     - -106.9 / -136.9
     - -371 / -561
     - +32.7 (SS)
     - n/a
     - n/a
     - 11,420
   * - top tree 39
     - gro_top
     - the tree stage on placement 41 with the slice's final views; setup repair from -212.1 ps (1,710 endpoints) to -253.5 ps, led by queue 1's command ready and follow flags, then the issue stage's AW offset
     - -256.1
     - -37,550
     - +10.0 (FF)
     - not run
     - not run
     - 12,034

The RTL is frozen at commit a1d3a20, from which top placement 16 and every later top run are
built. A later RTL change names its reason in its commit message and in the record of the run
that called for it. Commits 3d6f4e9 and 6af91f2 (the slices' registered answers and the
streamed window sequence) answer top global route 10, in *Top trees 11 to 14, global routes 9
and 10 and top route 3*.

The deciding runs have their own records:

- slice synthesis and the flush depth: *Slice synthesis and the flush depth*
- slice placement 1 and the scan enable net: *Slice placement: the scan enable net*
- slice placements 2 to 6: *Slice placement: stitching, repair and first timing*
- top placements 1 to 4: *Top placement*
- top placements 6 to 9, the writer's paths: *Top placement: the host writer's paths*
- IR of the top grid: *Top grid and static IR drop*
- slice trees 1 and 2: *Slice clock tree*
- slice placement 8, tree 3 and global route 3: *Slice scan order by clock branch*
- slice route 1, the ECO, the stream and sign-off: *Slice detailed route and first stream*
- top placements 10 and 11 and top trees 1 and 2: *Top placements 10 and 11 and the top's first clock trees*
- top placements 12 to 16, top trees 3 to 8 and top global routes 1 to 3: *Top placements 12 and
  13, trees 3 to 6 and the first global routes* and *Top placements 14 to 16*
- top global route 4, top route 1, top tree 9 and top global route 5: *Top global route 4 and the
  first top route*
- slice layout 2: *Slice layout 2*
- top route 2, top global routes 6 to 8, top placement 17 and top tree 10: *Top route 2 and the
  slices' track grid*
- top trees 11 to 14, top global routes 9 and 10 and top route 3: *Top trees 11 to 14, global
  routes 9 and 10 and top route 3*
- top route 4: *Top route 4, a resumed part*
- top sign-off 0: *Sign-off on top route 3's database*
- top placement 18, top tree 15 and top global route 12: *Top placement 18, tree 15 and global
  route 12*
- top route 5: *Top route 5, in one piece*
- port register clocks and the shift mode's reset paths (probes on global route 12 and top route
  3): *Top port register clocks and the shift mode's reset paths*
- top route 6 and the route ECO's trials on global route 12: *Top route 6, first part, and the
  route ECO between the parts*
- top sign-off 1 and the own checks on it: *Top sign-off 1, on the first part of top route 6*
- the mutant check's survivors at both levels: *Mutant survivors*
- the slice's timing views read back, top placements 19 to 22, top trees 16 to 18, top global
  route 13 and top route 7: *Top placements 19 to 22, trees 16 to 18, top route 7 and the slice's
  timing views*
- the register balance after the tree, top trees 19 to 23, top placements 23 to 25, top global
  route 14 and global route probe 15: *Top trees 19 to 23, global route 14 and the register bank's
  address*
- the slice rebuilt (slice sign-off 5), the channel inverters, top placements 26 to 29, top trees
  24 to 27 and global route probes 16 to 21: *Channel inverters between the columns: top
  placements 26 to 29, trees 24 to 27*; top placement 30, tree 28 and global route probes 22 and 23 there too
- slice layout 3 and sign-off 6, top placement 33 and tree 33: *Slice layout 3 and top placement 33*
- slice layout 4 and sign-off 7, top placement 34, tree 34 and global route 15: *Slice layout 4 and top tree 34*
- slice layout 5, top placements 35 to 37, trees 35 and 36, global routes 16 and 17 and top route 8:
  *Slice layout 5, top global routes 16 and 17 and the first pass of top route 8*
- slice layout 6, top placements 38 to 41, trees 37 to 39 and global route 18: *Slice layout 6 and
  the top on the RTL of commit 17d53ff*

``gro_slice.place.png`` and ``gro_top.place.png`` are written by ``make pictures`` from the
placed databases of slice placement 8 and top placement 41, ``gro_slice.route.png`` by the rule
``runs/gro_slice.route.png`` from the final database of slice layout 4, and ``gro_top.route.png``
from the final database of top sign-off 1.
