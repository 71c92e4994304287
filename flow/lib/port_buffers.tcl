# port buffers, the clock port aside
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each port buffer stands a quarter of the way from its pin to the logic it serves, at least 8 um
# in and at most halfway. Left at the pins, some 600 of them filled the west band's edge and
# global routing overflowed there by 542 tracks, and by 29 with a quarter alone. Halfway, the
# outside driver took the longer wire (20.7 ps from hdr_data[356] at SS).
set inset_min [expr {8 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set others {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend others [$iterm getInst]
      }
    }
  } else {
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {$driver ne "NULL"} {
      lappend others $driver
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach inst $others {
    lassign [inst_center $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dx [expr {$x / [llength $others] - $pin_x}]
  set dy [expr {$y / [llength $others] - $pin_y}]
  set distance [expr {max(1.0, hypot($dx, $dy))}]
  set inset [expr {min($distance / 2, max($distance / 4, $inset_min))}]
  $buffer setLocation [expr {round($pin_x + $dx * $inset / $distance)}] [expr {round($pin_y + $dy * $inset / $distance)}]
  incr moved
}
puts "resize: $moved port buffers moved toward their logic"
