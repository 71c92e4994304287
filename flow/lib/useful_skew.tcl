# Useful skew on a built tree, for the route ECO (route_eco.tcl).
#
# A register that misses setup can take its clock later, when the paths that start at it have
# the room. The repair works on whole leaf nets of the tree: a leaf whose sinks are all flops,
# none of them on a port path (port_clock.tcl keeps those at the mean arrival), takes a chain of
# delay buffers between its driver and its sinks. The delay is the leaf's worst setup miss and a
# margin, held below the worst setup slack of the paths that start at its flops less the margin,
# below the worst hold slack at the flops' data inputs less the margin, and below useful_skew_max.
# The hold bound keeps the hold repair that follows from working on the same paths: a first try
# without it on global route 12 took setup from -95.5 to -79.0 ps, and the hold repair after it
# to -180.6 ps. Each buffer counts useful_skew_step ps at the slow corner (a BUFx4 with one load
# took 27.0 and 27.8 ps at SS on global route 12).
#
# The ECO's session times the slow corner from the extracted parasitics; a leaf's sinks keep
# their net, so its wire stays as extracted.

if {![info exists useful_skew_buffer]} {
  set useful_skew_buffer BUFx4_ASAP7_75t_L
}
if {![info exists useful_skew_step]} {
  set useful_skew_step 25.0
}
if {![info exists useful_skew_margin]} {
  set useful_skew_margin 5.0
}

proc useful_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# worst setup slack at the slow corner of the paths that start at a register's clock pin
proc useful_skew_out_slack {clock_pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner ss -from $clock_pin -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc useful_skew_repair {max_ps excluded} {
  global useful_skew_buffer useful_skew_step useful_skew_margin
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $useful_skew_buffer]
  if {$master eq "NULL"} {
    error "useful skew: no master $useful_skew_buffer"
  }
  set excluded_set [dict create]
  foreach inst $excluded {
    dict set excluded_set [$inst getName] 1
  }

  # the failing flops' leaf nets, each with its worst miss
  set leaves [dict create]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set name [[$clock getNet] getName]
    set slack [get_property $path slack]
    if {![dict exists $leaves $name] || $slack < [dict get $leaves $name]} {
      dict set leaves $name $slack
    }
  }

  set made 0
  set shifted 0
  set index 0
  while {[$block findInst skewbuf_$index] ne "NULL"} {
    incr index
  }
  dict for {name miss} $leaves {
    set net [$block findNet $name]
    set driver [useful_skew_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    # every sink a flop off the port paths
    set room 1e9
    set hold_room 1e9
    set usable 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock] \
          || [string match ICG* [[$inst getMaster] getName]] || [dict exists $excluded_set [$inst getName]]} {
        set usable 0
        break
      }
      set room [expr {min($room, [useful_skew_out_slack [get_pins [$inst getName]/CLK]])}]
      # A later clock takes the same from the hold slack at the flop's data inputs. The scan
      # inputs are left out: a hold buffer in front of SI delays only the chain, which has a whole
      # shift period, and the scan enable is held constant in every mode.
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {CLK SI SE}} {
          set slack [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] slack_min]
          if {$slack ne "" && $slack ne "INF"} {
            set hold_room [expr {min($hold_room, $slack)}]
          }
        }
      }
      incr sinks
    }
    if {!$usable || $sinks == 0} {
      continue
    }
    set delay [expr {min(-$miss + $useful_skew_margin, $room - $useful_skew_margin, \
      $hold_room - $useful_skew_margin, $max_ps)}]
    set count [expr {int(floor($delay / $useful_skew_step))}]
    if {$count < 1} {
      puts [format "useful skew: %s misses by %.1f ps, room %.1f ps, hold room %.1f ps: left" $name $miss $room $hold_room]
      continue
    }
    # the chain between the driver and the leaf net, at the driver
    lassign [[$driver getInst] getLocation] x y
    $driver disconnect
    set upstream [odb::dbNet_create $block skewnet_$index]
    $upstream setSigType CLOCK
    $driver connect $upstream
    for {set step 0} {$step < $count} {incr step} {
      set inst [odb::dbInst_create $block $master skewbuf_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $upstream
        } elseif {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      incr index
      if {$step == $count - 1} {
        $output connect $net
      } else {
        set upstream [odb::dbNet_create $block skewnet_$index]
        $upstream setSigType CLOCK
        $output connect $upstream
      }
    }
    incr made $count
    incr shifted
    puts [format "useful skew: %s (%d flops) misses by %.1f ps, room %.1f ps, hold room %.1f ps: %d buffers" \
      $name $sinks $miss $room $hold_room $count]
  }
  puts "useful skew: $shifted leaves delayed, $made buffers"
}
