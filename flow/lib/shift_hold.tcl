source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(OUT)

# The pins that miss hold or removal in shift mode on the routed database from a port, one to a
# line, for the route ECO (route_eco.tcl), which runs in functional mode. Paths between registers
# are timed alike in both modes and repaired there; the ports differ (rst_n is asynchronous in
# functional mode and clocked in shift). It runs in a session of its own, since one session's
# constraints do not give way to another mode's.
read_db $out/6_2_route.odb
source flow/lib/read_corners.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_2_route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
set handle [open $out/reports/shift_hold_pins.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  if {![[get_property $path startpoint] is_top_level_port]} {
    continue
  }
  puts $handle [get_full_name [get_property $path endpoint]]
  incr count
}
close $handle
puts [format "shift hold: %d pins miss, worst %.1f ps (ss) %.1f ps (ff)" $count \
  [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
