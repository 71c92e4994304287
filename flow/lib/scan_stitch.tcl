# Chains are stitched by clock branch and then by location. The tree balances the flops behind
# one clock gate closely but two gates' branches only coarsely, so a link from one branch to
# another needs hold delay. Each clock's flops are grouped by the net on their clock pins, the
# groups follow each other from nearest to nearest, and inside a group the chain runs east and
# west in turn along strips of ten rows.
set block [ord::get_db_block]

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Once the port is moved to its chain, the tie (and any buffer
# that synthesis put behind it) drives nothing and is removed.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    if {[$driver findITerm A] ne "NULL"} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    set box [$inst getBBox]
    set branch [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $branch]
  }
}

# The second stage of a synchronizer is the flop that its first stage's QN reaches, directly
# or through inverters and buffers. Placement repair had put a buffer between the stages of a
# register block synchronizer whose first stage lay 158 um from its second, so a chain of up to
# eight is followed.
proc sync_partner {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 9} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || $load eq $inst} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$load getMaster] getName]]} {
          return $load
        }
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return ""
}

set stitched 0
foreach {clock chains} $scan_groups {
  set members [lsearch -all -inline -index 0 $flops $clock]
  set count [llength $members]
  if {$count == 0} {
    error "scan: no scan flops on $clock"
  }

  # branches and their centres
  array unset branch_flops
  foreach flop $members {
    lappend branch_flops([lindex $flop 4]) $flop
  }
  set centres {}
  foreach branch [array names branch_flops] {
    set x 0
    set y 0
    foreach flop $branch_flops($branch) {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set size [llength $branch_flops($branch)]
    lappend centres [list $branch [expr {$x / $size}] [expr {$y / $size}]]
  }

  # branches from nearest to nearest, from the westmost one
  set remaining [lsort -integer -index 1 [lsort -integer -index 2 $centres]]
  set current [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  set branch_order [list [lindex $current 0]]
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach centre $remaining {
      set distance [expr {abs([lindex $centre 1] - [lindex $current 1]) + abs([lindex $centre 2] - [lindex $current 2])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend branch_order [lindex $current 0]
  }

  # strips of ten rows inside a branch, east and west in turn
  set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set sequence {}
  foreach branch $branch_order {
    array unset strips
    foreach flop $branch_flops($branch) {
      lappend strips([expr {[lindex $flop 2] / $strip}]) $flop
    }
    set east 1
    foreach key [lsort -integer [array names strips]] {
      if {$east} {
        lappend sequence {*}[lsort -integer -increasing -index 1 $strips($key)]
      } else {
        lappend sequence {*}[lsort -integer -decreasing -index 1 $strips($key)]
      }
      set east [expr {!$east}]
    }
  }
  set sequence [lmap flop $sequence {lindex $flop 3}]

  set chain_count [llength $chains]
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend lengths [expr {($index + 1) * $count / $chain_count - $index * $count / $chain_count}]
  }

  # Each synchronizer's second stage follows its first in the chain, so the first stage feeds
  # nothing but the second, and no chain ends on a first stage.
  foreach inst $sequence {
    if {![string match *u_sync.meta* [$inst getName]]} {
      continue
    }
    set partner [sync_partner $inst]
    if {$partner eq "" || [lsearch -exact $sequence $partner] < 0} {
      error "scan: no second stage in the chain for [$inst getName]"
    }
    set sequence [lsearch -all -inline -not -exact $sequence $partner]
    set sequence [linsert $sequence [expr {[lsearch -exact $sequence $inst] + 1}] $partner]
  }

  set start 0
  foreach chain $chains length $lengths {
    set end [expr {$start + $length - 1}]
    if {$chain eq [lindex $chains end]} {
      set end [expr {[llength $sequence] - 1}]
    } elseif {[string match *u_sync.meta* [[lindex $sequence $end] getName]]} {
      incr end
    }
    set order [lrange $sequence $start $end]
    set start [expr {$end + 1}]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out connect $net
    remove_dead_driver $tied
    puts "scan: chain $chain on $clock holds [llength $order] flops"
    incr stitched [llength $order]
  }
  if {$start != [llength $sequence]} {
    error "scan: [expr {[llength $sequence] - $start}] flops on $clock were left out of the chains"
  }
}
puts "scan: $stitched flops stitched"
