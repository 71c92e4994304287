# Clock arrival at the registers on port paths. Port budgets count from the mean clock arrival
# at the registers, and sign-off holds every register on a port path of a clock within 5% of
# its period of that mean, at each corner. The tree builder balances the free register tree and
# the gated branches apart: on top global route 12, the free tree's registers came 75 ps before
# the mean (u_parser's inputs from s_axis_tdata), and the branch behind u_writer.u_fetch's
# beat gate 105 ps after it (m_axi_rdata), 264 of 696 port registers over 44.4 ps in all.
#
# port_clock_balance moves those registers toward the mean, in rounds, at the slow corner:
# - an early register takes a delay buffer between its net and its clock pin, one a round,
#   shared by the early port registers of that net;
# - a late register behind a clock gate has the gate's clock input moved to an earlier net above
#   it, never across another gate, so that the whole branch moves and the gate still gates it;
#   a late register on the free tree has its own clock pin moved up the same way.
# It returns the nets that it changed. The tolerance is in ps at the slow corner, where the limit
# is 44.4.

# defaults, which a level or a stage may set beforehand
foreach {name value} {
  port_clock_buffer BUFx4_ASAP7_75t_L
  port_clock_tolerance 25.0
  port_clock_rounds 4
  port_clock_skip_ports {clk pclk scan_en test_mode rst_n presetn}
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}

proc port_clock_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc port_clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc port_clock_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc port_clock_arrival {iterm} {
  return [get_property [port_clock_sta_pin $iterm] arrival_max_rise]
}

# the registers that a port reaches through logic alone, or that reach a port; macros aside
proc port_clock_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $::port_clock_skip_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo] > 0} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        # a clock gate ends the search but, as sign-off counts, is not a port register
        if {[port_clock_sequential $inst]} {
          if {![port_clock_is_gate $inst]} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend todo $other_net
          }
        }
      }
    }
  }
  return [dict values $registers]
}

proc port_clock_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc port_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# the clock input of a buffer, inverter or gate of the tree
proc port_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# From a clock pin up: the clock gate that it sits behind (NULL if none), and the nets above its
# own net, each with the arrival at its driver's output, up to that gate or the port.
proc port_clock_above {iterm} {
  set nets {}
  set gate NULL
  set net [$iterm getNet]
  while {1} {
    set driver [port_clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[port_clock_is_gate $inst]} {
      set gate $inst
      break
    }
    set input [port_clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set up [port_clock_driver $net]
    if {$up eq "NULL"} {
      break
    }
    lappend nets [list $net [get_property [port_clock_sta_pin $up] arrival_max_rise]]
  }
  return [list $gate $nets]
}

# moves a pin to the net above it whose arrival is nearest its own less the advance wanted
proc port_clock_lift {iterm advance changed_name} {
  upvar $changed_name changed
  lassign [port_clock_above $iterm] _ nets
  if {[llength $nets] == 0} {
    return 0
  }
  set now [port_clock_arrival $iterm]
  set goal [expr {$now - $advance}]
  set best {}
  foreach candidate $nets {
    lassign $candidate net arrival
    set error [expr {abs($arrival - $goal)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
  }
  lassign $best error net arrival
  # a move that would leave the branch further from the mean on the other side is not made
  if {abs($advance - ($now - $arrival)) >= abs($advance)} {
    return 0
  }
  dict set changed [[$iterm getNet] getName] 1
  dict set changed [$net getName] 1
  $iterm disconnect
  $iterm connect $net
  return 1
}

proc port_clock_report {tag registers mean} {
  set over 0
  set low 0
  set high 0
  foreach inst $registers {
    set offset [expr {[port_clock_arrival [port_clock_pin $inst]] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {abs($offset) > $::port_clock_tolerance} {
      incr over
    }
  }
  puts [format "port clock: %s mean %.1f ps, %d port registers from %+.1f to %+.1f ps, %d over %.1f" \
    $tag $mean [llength $registers] $low $high $over $::port_clock_tolerance]
}

# est: the command that updates parasitics after each round
proc port_clock_balance {clock est} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [port_clock_registers] {
    set iterm [port_clock_pin $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set names [lmap object [get_property [port_clock_sta_pin $iterm] clocks] {get_property $object name}]
    if {$clock ni $names} {
      continue
    }
    lappend registers $inst
  }
  set changed [dict create]
  set mean [port_clock_mean $clock]
  port_clock_report before $registers $mean
  set units [$block getDbUnitsPerMicron]
  for {set round 0} {$round < $::port_clock_rounds} {incr round} {
    set early [dict create]
    set late [dict create]
    # the earliest port register behind each clock gate, which a gate's move must not push out
    set earliest [dict create]
    foreach inst $registers {
      set iterm [port_clock_pin $inst]
      set offset [expr {[port_clock_arrival $iterm] - $mean}]
      lassign [port_clock_above $iterm] gate _
      set mover [expr {$gate eq "NULL" ? [$inst getName] : [$gate getName]}]
      if {![dict exists $earliest $mover] || $offset < [dict get $earliest $mover]} {
        dict set earliest $mover $offset
      }
      if {$offset < -$::port_clock_tolerance} {
        dict lappend early [[$iterm getNet] getName] $iterm
      } elseif {$offset > $::port_clock_tolerance} {
        dict lappend late $mover $offset
      }
    }
    if {[dict size $early] == 0 && [dict size $late] == 0} {
      break
    }
    set moves 0
    dict for {net_name iterms} $early {
      set pins {}
      set x 0
      set y 0
      foreach iterm $iterms {
        lappend pins [port_clock_sta_pin $iterm]
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set x [expr {double($x) / [llength $iterms] / $units}]
      set y [expr {double($y) / [llength $iterms] / $units}]
      insert_buffer -buffer_cell $::port_clock_buffer -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name port_clock -net_name port_clock
      # the buffer and its net take a number after the names given
      dict set changed $net_name 1
      dict set changed [[[lindex $iterms 0] getNet] getName] 1
      incr moves
    }
    dict for {name offsets} $late {
      set inst [$block findInst $name]
      set offsets [lsort -real $offsets]
      set advance [lindex $offsets [expr {[llength $offsets] / 2}]]
      set advance [expr {min($advance, [dict get $earliest $name] + $::port_clock_tolerance)}]
      if {$advance <= 0} {
        continue
      }
      if {[port_clock_is_gate $inst]} {
        set iterm [port_clock_input $inst]
      } else {
        set iterm [port_clock_pin $inst]
      }
      incr moves [port_clock_lift $iterm $advance changed]
    }
    puts "port clock: round $round, [dict size $early] nets buffered, [dict size $late] branches late, $moves changes"
    if {$moves == 0} {
      break
    }
    eval $est
    set mean [port_clock_mean $clock]
  }
  port_clock_report after $registers $mean
  return [dict keys $changed]
}
