# Clock pin slew repair on a built tree, for the route ECO (route_eco.tcl).
#
# Sign-off limits the slew at every register clock pin (60 ps at TT). The tree builder's leaves
# can still reach far: on global route 12 of the top, one leaf of the register block's gated
# clock held 20 flops in two groups 136 um apart with its buffer between them (187 ps at TT with
# the global route's parasitics), a wire buffer of the tree's own repair drove one flop 128 um
# away (197 ps), and each pair of slices hung from one buffer 187 um long (74 to 116 ps). The
# repair gives each group of the pins over the limit a buffer of its own beside them, driven
# from the net that they were on; the other pins of the net stay. Groups gather the pins within
# clock_slew_group_um of the first pin left. The buffers are placed at their group's centre and
# legalized with the route ECO's other cells.
#
# The ECO's session times the slow corner; clock_slew_limit is the slew there that stands for
# sign-off's limit at TT (the level sets it from a measured ratio).

if {![info exists clock_slew_buffer]} {
  set clock_slew_buffer BUFx12_ASAP7_75t_L
}
if {![info exists clock_slew_group_um]} {
  set clock_slew_group_um 30.0
}

proc clock_slew_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register clock pins over the limit, as {slew dbITerm}, worst first
proc clock_slew_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $slew [sta::sta_to_db_pin $pin]]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc clock_slew_repair {limit} {
  global clock_slew_buffer clock_slew_group_um
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_slew_buffer]
  if {$master eq "NULL"} {
    error "clock slew: no master $clock_slew_buffer"
  }
  set reach [expr {round($clock_slew_group_um * [$block getDbUnitsPerMicron])}]
  set over [clock_slew_over $limit]
  if {$over eq {}} {
    puts [format "clock slew: no register clock pin over %.1f ps" $limit]
    return {}
  }
  puts [format "clock slew: %d register clock pins over %.1f ps, worst %.1f ps at %s" [llength $over] $limit \
    [lindex $over 0 0] [[[lindex $over 0 1] getInst] getName]/[[[lindex $over 0 1] getMTerm] getName]]

  # the pins by net
  set nets [dict create]
  foreach entry $over {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  set made {}
  set index 0
  while {[$block findInst clkslew_$index] ne "NULL"} {
    incr index
  }
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set left $pins
    while {$left ne {}} {
      # a group: the pins within reach of the first pin left
      lassign [clock_slew_center [lindex $left 0]] fx fy
      set group {}
      set rest {}
      foreach iterm $left {
        lassign [clock_slew_center $iterm] x y
        if {abs($x - $fx) + abs($y - $fy) <= $reach} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set left $rest
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [clock_slew_center $iterm] x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set inst [odb::dbInst_create $block $master clkslew_$index]
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block clkslew_net_$index]
      $out_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out_net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out_net
        }
      }
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      puts [format "clock slew: clkslew_%d at %.1f %.1f um drives %d pins from %s" $index \
        [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $group] $name]
      lappend made $inst
      incr index
    }
  }
  return $made
}
