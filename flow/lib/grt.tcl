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
# a level may hold some ports to a tighter budget than its constraints while it repairs
if {[info exists repair_constraints]} {
  source $repair_constraints
}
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
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
estimate_parasitics -global_routing
repair_design {*}$repair_design_options
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns $repair_tns
# the level's tighter budgets hold for setup repair alone
if {[info exists repair_constraints]} {
  read_sdc $sdc_func
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
# one call of the hold repair stops short here, and a second one carries on
for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 {*}$hold_options
}
detailed_placement

# The incremental route after repair ends congested on the slice (GRT-0116), so every net is
# routed again with the same overflow iterations as the first pass.
global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion_repaired.rpt -verbose {*}$grt_options

# A level may repair slews once more on the final route, since nets that the timing and hold
# repairs changed had no wires in the estimate. Its few buffers are routed incrementally.
if {[info exists repair_design_after_route] && $repair_design_after_route} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design {*}$repair_design_options
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_final.rpt
}
global_connect
check_placement -verbose
write_db $out/6_1_grt.odb
write_guides $out/route.guide

estimate_parasitics -global_routing
set stage grt
source flow/lib/report_stage.tcl
