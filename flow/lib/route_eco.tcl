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
#
# A level whose route runs in parts sets route_eco to "part": the ECO then works on the first
# part (ROUTE_ECO_FROM=6_2_route_part, with that part's extracted parasitics), leaves the changed
# nets without wires and writes 6_2_route_part_eco.odb, from which the route resumes
# (ROUTE_RESUME_FROM). The resumed part's first pass routes those nets along with the markers it
# repairs, so the ECO costs no detailed route of its own; the finished route then passes through
# this stage unchanged. On ORFS's gcd, five buffers put in on a part of two passes kept their
# global routes in the database, and the resumed part routed them and ended clean.
set from [expr {[info exists ::env(ROUTE_ECO_FROM)] ? $::env(ROUTE_ECO_FROM) : "6_2_route"}]
set on_part [expr {$from ne "6_2_route"}]
set mode [expr {[info exists route_eco] ? $route_eco : 0}]
# the shift mode's list first, in a session of its own (shift_hold.tcl, which reads the same
# database)
set active [expr {$on_part || $mode eq "1"}]
if {$active && [info exists sdc_shift]} {
  exec -ignorestderr openroad -no_init -no_splash -threads 1 -exit flow/lib/shift_hold.tcl \
    >@ stdout 2>@ stderr
}
read_db $out/$from.odb
source flow/lib/padding.tcl
if {!$active} {
  write_db $out/6_2_eco_route.odb
  exit
}
source flow/lib/read_corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {ss ff} {
  read_spef -corner $corner $out/$from.spef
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
  puts [format "route eco: %s setup %.1f ps (ss, total %.1f ps), hold %.1f ps (ss) %.1f ps (ff)" $tag \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ss] \
    [worst_slack -min -corner ff]]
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

# The shift mode's own checks: rst_n is a clocked port there, and its removal check at the core
# reset synchronizer missed by 6.3 ps at SS on top route 3's layout, which the functional
# constraints (with rst_n asynchronous) cannot show. shift_hold.tcl lists the pins that miss hold
# in shift mode from a port, with their slack at SS and FF, from a session of its own on the
# database as it was before this ECO; each pin takes a chain of delay buffers in front of it here.
# The chain is counted from the slack less the move of the pin's register clock that the
# balancing made meanwhile, at a delay per buffer below the BUFx2's (9.6 to 11.5 ps at FF in the
# hold repair's paths on global route 12), and at least one buffer a pin.
set eco_delay_ss 15.0
set eco_delay_ff 9.0
set eco_delay_margin 5.0
set eco_delay_max 12
proc route_eco_clock_arrival {pin} {
  regsub {/[^/]+$} [get_full_name $pin] /CLK name
  set clock [get_pins -quiet $name]
  if {$clock eq ""} {
    error "route eco: no clock pin $name"
  }
  return [get_property $clock arrival_max_rise]
}
# the shift mode's list, with each pin's register clock arrival before the ECO moves clocks
set shift_pins {}
if {[info exists sdc_shift]} {
  set handle [open $out/reports/shift_hold_pins.txt]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> name ss ff]} {
      error "route eco: unreadable line in shift_hold_pins.txt: $line"
    }
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "route eco: no pin $name"
    }
    lappend shift_pins [list $pin $ss $ff [route_eco_clock_arrival $pin]]
  }
  close $handle
}

global_route -start_incremental

# Slews, loads and fanouts on the extracted parasitics first, for a level that sets
# route_eco_repair_design (its options): a long net that the global route stage's estimate read
# close to its limit can be routed far over it (top route 6's first part: 470 ps at SS into
# wire31292, against 320 ps).
if {[info exists route_eco_repair_design]} {
  repair_design {*}$route_eco_repair_design
  route_eco_report "design repaired"
}

# one round of port balancing: the moves are chosen from the extracted arrivals alone
set port_clock_rounds 1
source flow/lib/port_clock.tcl
# Useful skew first (flow/lib/useful_skew.tcl), on the extracted arrivals and leaving the port
# registers alone, for a level that sets useful_skew_max (ps); then the clock pin slews
# (flow/lib/clock_slew.tcl), since their buffers move arrivals; the balancing can hang a register
# on a longer net, so the slews are looked at once more after it.
if {[info exists useful_skew_max]} {
  source flow/lib/useful_skew.tcl
  useful_skew_repair $useful_skew_max [port_clock_registers]
  route_eco_report "useful skew"
}
if {[info exists clock_slew_limit]} {
  source flow/lib/clock_slew.tcl
  clock_slew_repair $clock_slew_limit
}
if {[info exists port_clock_clocks]} {
  foreach clock $port_clock_clocks {
    port_clock_balance $clock {}
  }
}
route_eco_report "port clocks moved"
if {[info exists clock_slew_limit]} {
  clock_slew_repair $clock_slew_limit
}

# hold, with the extracted parasitics of the nets that stayed; the nets that the ECO made have none
# until the resizer estimates them
for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$hold_options
}
route_eco_report "hold repaired"

set buffers 0
foreach entry $shift_pins {
  lassign $entry pin ss ff arrival
  set now [route_eco_clock_arrival $pin]
  set moved [expr {$now - $arrival}]
  set count 1
  foreach slack [list $ss $ff] delay [list $eco_delay_ss $eco_delay_ff] {
    set count [expr {max($count, int(ceil(($eco_delay_margin - ($slack - $moved)) / $delay)))}]
  }
  set count [expr {min($count, $eco_delay_max)}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $eco_delay_buffer -load_pins $pin -buffer_name eco_delay -net_name eco_delay
  }
  incr buffers $count
  puts [format "route eco: %s, shift hold slack %.1f ps (ss) %.1f ps (ff), its clock at %.1f ps (moved %+.1f ps): %d buffers" \
    [get_full_name $pin] $ss $ff $now $moved $count]
}
puts "route eco: [llength $shift_pins] pins that miss hold in shift mode delayed, $buffers buffers"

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
if {$on_part} {
  # the resumed route routes them
  write_db $out/${from}_eco.odb
  exit
}
detailed_route -output_drc $out/reports/route_eco_drc.rpt -verbose 1
global_connect
write_db $out/6_2_eco_route.odb
