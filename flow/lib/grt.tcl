source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
set out $::env(OUT)

read_db $out/5_cts.odb
source flow/lib/read_corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# a level may add router options of its own
if {![info exists grt_options]} { set grt_options {} }
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion.rpt -verbose {*}$grt_options

# repair against the routed estimate, then route what moved
if {![info exists grt_incremental]} {
  set grt_incremental 0
}
if {$grt_incremental} {
  global_route -start_incremental
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns $repair_tns
# one call of the hold repair stops short here, and a second one carries on
for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 {*}$hold_options
}
detailed_placement

# The incremental route after repair ends congested on the slice (GRT-0116), so there every net
# is routed again with the same overflow iterations as the first pass. A level that allows
# congestion keeps its first routes and reroutes only the nets that repair changed.
if {$grt_incremental} {
  global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_repaired.rpt -verbose {*}$grt_options
} else {
  global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion_repaired.rpt -verbose {*}$grt_options
}
global_connect
check_placement -verbose
write_db $out/6_1_grt.odb
write_guides $out/route.guide

estimate_parasitics -global_routing
set stage grt
source flow/lib/report_stage.tcl
