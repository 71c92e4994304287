# The partitions' stack and the free space around it, for the scripts that must know which way a
# net between the side columns is routed. The slices block M1 to M6 and the top's M7 runs north
# to south, so a net can cross the stack only in a channel between two slices or in the band
# south or north of them.
#
# channels_init reads the stack from the database: ::channels_x0 and ::channels_x1 (um) bound it,
# and ::channels_list holds each free y interval {y0 y1} from south to north. A point {x y} lies
# in region W (west of the stack), E (east of it) or Ck (inside the stack's x range, in channel
# k). channels_detour gives the channel through which a route between two points is shortest and
# its extra length over the straight estimate.

proc channels_init {blocks} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set x0 ""
  set x1 ""
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set left [expr {[$box xMin] / $dbu}]
    set right [expr {[$box xMax] / $dbu}]
    if {$x0 eq "" || $left < $x0} { set x0 $left }
    if {$x1 eq "" || $right > $x1} { set x1 $right }
  }
  if {[llength $boxes] == 0} {
    error "channels: no partition found"
  }
  set core [$block getCoreArea]
  set list {}
  set below [expr {[$core yMin] / $dbu}]
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box y0 y1
    # a channel must hold a few rows
    if {$y0 - $below >= 2.0} {
      lappend list [list $below $y0]
    }
    set below $y1
  }
  if {[$core yMax] / $dbu - $below >= 2.0} {
    lappend list [list $below [expr {[$core yMax] / $dbu}]]
  }
  set ::channels_x0 $x0
  set ::channels_x1 $x1
  set ::channels_list $list
  set ::channels_dbu $dbu
}

proc channels_region {point} {
  lassign $point x y
  if {$x < $::channels_x0} {
    return W
  }
  if {$x > $::channels_x1} {
    return E
  }
  set index 0
  foreach channel $::channels_list {
    lassign $channel a b
    if {$y >= $a && $y <= $b} {
      return C$index
    }
    incr index
  }
  # inside a partition: a partition's own pin
  return S
}

# {channel extra}: channel -1 when the straight route does not pass the stack
proc channels_detour {p q} {
  lassign $p px py
  lassign $q qx qy
  if {max($px, $qx) <= $::channels_x0 || min($px, $qx) >= $::channels_x1} {
    return [list -1 0.0]
  }
  set straight [expr {abs($py - $qy)}]
  set best -1
  set best_extra 0.0
  set index 0
  foreach channel $::channels_list {
    lassign $channel a b
    # up or down to the channel, through it, and back to the other point
    set ya [expr {min(max($py, $a), $b)}]
    set yb [expr {min(max($qy, $a), $b)}]
    set route [expr {abs($py - $ya) + abs($ya - $yb) + abs($yb - $qy)}]
    set extra [expr {$route - $straight}]
    if {$best < 0 || $extra < $best_extra} {
      set best $index
      set best_extra $extra
    }
    incr index
  }
  return [list $best $best_extra]
}
