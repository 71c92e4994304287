source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(OUT)

# The pins that miss hold or removal in shift mode on the routed database from a port, one to a
# line with their slack at SS and FF, for the route ECO (route_eco.tcl), which runs in functional mode. Paths between registers
# are timed alike in both modes and repaired there; the ports differ (rst_n is asynchronous in
# functional mode and clocked in shift). It runs in a session of its own, since one session's
# constraints do not give way to another mode's.
# the route ECO's database: the routed one, or the route's first part (ROUTE_ECO_FROM)
set from [expr {[info exists ::env(ROUTE_ECO_FROM)] ? $::env(ROUTE_ECO_FROM) : "6_2_route"}]
read_db $out/$from.odb
source flow/lib/read_corners.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $out/$from.spef
}
set ::clock_tree_built 1
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
# each pin with its worst slack at each corner, in ps: "pin ss ff", where a corner at which the pin
# does not miss reads 0.0
set slacks [dict create]
foreach corner {ss ff} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    if {![[get_property $path startpoint] is_top_level_port]} {
      continue
    }
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $slacks $pin]} {
      dict set slacks $pin {ss 0.0 ff 0.0}
    }
    dict set slacks $pin $corner [get_property $path slack]
  }
}
set handle [open $out/reports/shift_hold_pins.txt w]
dict for {pin corners} $slacks {
  puts $handle [format "%s %.1f %.1f" $pin [dict get $corners ss] [dict get $corners ff]]
}
close $handle
puts [format "shift hold: %d pins miss, worst %.1f ps (ss) %.1f ps (ff)" [dict size $slacks] \
  [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
