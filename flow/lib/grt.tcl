source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
set out $::env(OUT)

read_db $out/5_cts.odb
source flow/lib/padding.tcl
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

# The clock routes of the first pass are saved with the pins they reach, so that they can be
# given back after the second pass (see below).
if {![info exists grt_keep_clock_routes]} {
  set grt_keep_clock_routes 0
}
proc grt_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin]]
  }
  return [lsort $pins]
}
set clock_guides {}
if {$grt_keep_clock_routes} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend clock_guides [list [$net getName] [grt_clock_pins $net] $guides]
  }
}

# repair against the routed estimate, then route again
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
# A level may repair hold with the clock's parasitics from this route and the data nets' placement
# estimate (see below); the route's parasitics are then written for each corner.
if {![info exists grt_hold_clock_routes]} {
  set grt_hold_clock_routes 0
}
estimate_parasitics -global_routing
apply_max_fanout
repair_design {*}$repair_design_options
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns $repair_tns
# the level's tighter budgets hold for setup repair alone
if {[info exists repair_constraints]} {
  read_sdc $sdc_func
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
# Hold repair on the global route's parasitics re-routes each net it changes and ran for over two
# hours at the top without ending (top global route 8). A level may instead repair hold with the
# clock network's parasitics from the route, which set the skew, and the placement estimate of the
# data nets, which is shorter than the route and so errs towards more hold buffers. Both come from
# SPEF files, merged net by net, since reading one file drops the parasitics of every other net.
proc grt_clock_network_nets {} {
  set block [ord::get_db_block]
  set todo [list [$block findNet clk]]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    # a buffer left without loads by the tree's moves has no route and no parasitics
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact {A CLK} [[$iterm getMTerm] getName]] < 0} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [dict keys $seen]
}
if {$grt_hold_clock_routes} {
  set names [grt_clock_network_nets]
  set handle [open $out/grt_clock_nets.txt w]
  puts $handle [join $names "\n"]
  close $handle
  puts "grt: [llength $names] clock network nets keep the route's parasitics for hold repair"
  # The route's parasitics are written after the repairs, whose new nets the incremental route has
  # routed: written before them, 22 of the clock network's 2,145 nets had none (top global route
  # 14, where the slew repair had buffered clock nets).
  estimate_parasitics -global_routing -spef_file $out/grt_route.spef
  estimate_parasitics -placement -spef_file $out/grt_place.spef
  foreach corner {ss ff} {
    puts [exec python3 scripts/spef_merge.py $out/grt_place_$corner.spef $out/grt_route_$corner.spef \
      $out/grt_clock_nets.txt $out/grt_hold_$corner.spef]
    read_spef -corner $corner $out/grt_hold_$corner.spef
  }
}
# one call of the hold repair stops short here, and a second one carries on
for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 {*}$hold_options
}
# The slew repair's wire buffers can stand over an SRAM, farther from a row than the legalizer's
# default reach (two left unplaced in the slice, on the RTL of commit 3995675).
detailed_placement -max_displacement {100 100}

# The second pass below keeps the clock's first routes, which no estimate after it reads, so the
# stage's figures are taken here, on the first pass's routes and placement estimates for the
# nets that repair changed (with grt_hold_clock_routes, on the clock's routes and every data
# net's placement estimate).
if {$grt_keep_clock_routes} {
  set stage grt
  source flow/lib/report_stage.tcl
}

global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion_repaired.rpt -verbose {*}$grt_options

# A level may repair slews once more on the final route, since nets that the timing and hold
# repairs changed had no wires in the estimate. Its few buffers are routed incrementally.
if {[info exists repair_design_after_route] && $repair_design_after_route} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  apply_max_fanout
  repair_design {*}$repair_design_options
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_final.rpt
}

# The second pass takes some clock nets along other paths than the first, and the hold buffers
# placed against the first pass's skew could become setup misses. Each clock net whose pins have
# not moved gets its first routes back for the detailed route. The incremental route, which would
# keep them too, stopped in the setup repair with GRT-0228 at the top (top global route 6).
if {$grt_keep_clock_routes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set kept 0
  set moved 0
  foreach entry $clock_guides {
    lassign $entry name pins guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [grt_clock_pins $net] ne $pins} {
      incr moved
      continue
    }
    $net clearGuides
    foreach item $guides {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::Rect guide_box $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr kept
  }
  puts "grt: first routes kept on $kept clock nets, $moved clock nets with moved pins routed again"

  # the guides as the database now holds them
  set handle [open $out/route.guide w]
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    puts $handle [$net getName]
    puts $handle "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $handle ")"
  }
  close $handle
} else {
  write_guides $out/route.guide
}
global_connect
check_placement -verbose
write_db $out/6_1_grt.odb

if {!$grt_keep_clock_routes} {
  estimate_parasitics -global_routing
  set stage grt
  source flow/lib/report_stage.tcl
}
