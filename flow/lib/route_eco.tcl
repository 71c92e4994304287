source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
set out $::env(OUT)

# ECO on the routed database, against its extracted parasitics: the port registers' clock
# arrivals are moved toward the mean (flow/lib/port_clock.tcl), hold is repaired after them,
# and the nets that changed are routed again. Only the ECO's own cells are legalized; every
# other cell is locked in place meanwhile. The result is 6_2_eco_route.odb, which is extracted
# again before the last SLVT swaps (eco.tcl). A level that does not set route_eco passes its
# routed database on unchanged.
# the shift mode's list first, in a session of its own (shift_hold.tcl)
if {[info exists route_eco] && $route_eco && [info exists sdc_shift]} {
  exec -ignorestderr openroad -no_init -no_splash -threads 1 -exit flow/lib/shift_hold.tcl \
    >@ stdout 2>@ stderr
}
read_db $out/6_2_route.odb
if {![info exists route_eco] || !$route_eco} {
  write_db $out/6_2_eco_route.odb
  exit
}
source flow/lib/read_corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_2_route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set eco_delay_buffer BUFx2_ASAP7_75t_L
proc route_eco_report {tag} {
  puts [format "route eco: %s setup %.1f ps (ss), hold %.1f ps (ss) %.1f ps (ff)" $tag \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
}
route_eco_report before

# each net's pins and their places, so that a net whose pins changed is routed again
set block [ord::get_db_block]
proc route_eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [route_eco_pins $net]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
# one round: the moves are chosen from the extracted arrivals alone
set port_clock_rounds 1
source flow/lib/port_clock.tcl
if {[info exists port_clock_clocks]} {
  foreach clock $port_clock_clocks {
    port_clock_balance $clock {}
  }
}
route_eco_report "port clocks moved"

# hold, with the extracted parasitics of the nets that stayed; the nets that the ECO made have none
# until the resizer estimates them
for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$hold_options
}
route_eco_report "hold repaired"

# The shift mode's own checks: rst_n is a clocked port there, and its removal check at the core
# reset synchronizer missed by 6.3 ps at SS on top route 3's layout, which the functional
# constraints (with rst_n asynchronous) cannot show. shift_hold.tcl lists the pins that miss hold
# in shift mode, from a session of its own, and each takes a buffer in front of it here.
if {[info exists sdc_shift]} {
  set pins {}
  set handle [open $out/reports/shift_hold_pins.txt]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      lappend pins [get_pins $line]
    }
  }
  close $handle
  foreach pin $pins {
    insert_buffer -buffer_cell $eco_delay_buffer -load_pins $pin -buffer_name eco_delay -net_name eco_delay
  }
  puts "route eco: [llength $pins] pins that miss hold in shift mode delayed"
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [route_eco_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "route eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/reports/route_eco_drc.rpt -verbose 1
global_connect
write_db $out/6_2_eco_route.odb
