source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
set out $::env(OUT)

# A route too long for one working session runs in parts. ROUTE_END_ITER=N ends a part after the
# router's pass N (passes count from 0) and writes 6_2_route_part.odb, and ROUTE_RESUME=1 starts the
# next part from it. On a database that holds wires the router's first three passes route only the
# nets without wires and keep the others, and its later passes repair the markers as usual: a part
# of ORFS's gcd on this machine, stopped after pass 1 with 9 markers, resumed to none with its wire
# length unchanged. At the top a resumed part stopped with DRT-1231 on a pin without an access
# point (top route 3).
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
if {$resume} {
  read_db $out/6_2_route_part.odb
} else {
  read_db $out/6_1_grt.odb
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# the markers of each pass are written as well, so that a stopped route still shows them
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1
if {$end_iter < 64} {
  write_db $out/6_2_route_part.odb
} else {
  write_db $out/6_2_route.odb
}
