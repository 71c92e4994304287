# tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 60
# The clock gates form the top's macro tree. Clusters of ten within 100 um, in place of four within
# 350 um, took the flops' arrivals from 597-721 to 540-656 ps and halved the delay buffers in a
# tree-only run on top placement 16.
set cts_extra {-macro_clustering_size 10 -macro_clustering_max_diameter 100}

# Every register of clk is then brought toward the median arrival (flow/lib/clock_balance.tcl).
# On top tree 18's database under the placement estimate, it took the registers from 499-785 ps
# at SS (10,493 more than 15 ps from the median) to 573-717 ps (456), with 315 delay buffers and
# 180 feed buffers; that tree's hold repair had taken 7,499 buffers.
set clock_balance_clocks {clk}

# The registers on clk's port paths are moved toward the mean clock arrival after the tree and
# again on the routed database (flow/lib/port_clock.tcl). On global route 12's database under the
# placement estimate, one round took them from -50.5 to +98.0 ps (308 over 25 ps) to -23.2 to
# +23.6 ps, with 13 delay buffers and two clock gates moved up the tree.
set port_clock_clocks {clk}

# repair after the tree, in ps
set setup_margin 5
set hold_margin 10

# While the writer still misses setup by far, setup repair is held to the worst tenth of the
# failing endpoints, and hold repair may go on where setup already fails.
set repair_tns 10
set hold_options {-allow_setup_violations}

# The tree builder puts the slices, the SRAMs and every clock gate on one macro tree and delays
# the register tree to meet the slices' internal insertion delay (top tree 2: registers up to
# 1,281 ps). The slices and SRAMs are therefore held off the clock net while the tree is built
# over the registers and clock gates. Each SRAM then takes a buffer of its own from that tree,
# and the slices a feed of their own. A buffer near the clock port drives
# one buffer for the two northern slices and one for the two southern ones, each halfway
# between its two pins, so that the four pins see equal wire. Delay buffers then go ahead of
# whichever side arrives early, until the slices' flops (pin arrival plus the mean of the view's
# clock tree paths) meet the mean arrival at the top's flops.
set slice_feed_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
# the SRAM buffer and its wire, the cost of distance against arrival, in ps, and the sources tried
set sram_buffer_delay 90.0
set sram_ps_per_um 0.5
set sram_trials 4
# stop when the two sides are within half a delay buffer, in ps
set balance_tolerance 13.0
set balance_max_buffers 24

proc clock_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_make_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_buffer_pins {inst} {
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in $iterm
    } elseif {[$iterm isOutputSignal]} {
      set out $iterm
    }
  }
  return [list $in $out]
}

proc clock_make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_pre_cts {} {
  set block [ord::get_db_block]
  set ::held_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "clk"} {
        continue
      }
      lappend ::held_clock_pins $iterm
      $iterm disconnect
    }
  }
  puts "clock: [llength $::held_clock_pins] slice and SRAM clock pins held off the tree"
  if {[llength $::held_clock_pins] != 9} {
    error "clock: expected 9 slice and SRAM clock pins on clk"
  }
  if {$::clock_columns} {
    clock_split_columns
  }
}

# The top's logic lies in two columns, west and east of the slices, and the slices take M1 to
# M6, so that a horizontal clock wire between the columns can only pass through a channel. The
# tree builder's estimate ignores that: a net from one column to the other across the middle of
# a slice was estimated straight and routed by a channel (tree 8: 540-656 ps estimated, 551-879
# ps after global route). Each column's sinks therefore hang from a buffer of their own at their
# mouth of the middle channel, and the tree is built below those two buffers; only the wire
# between them crosses, in the channel (a tree-only run: routed arrivals within 41 ps of the
# estimate).
#
# Top tree 11 built that on placement 17 with layout 2's views. Its routed arrivals followed the
# estimate (653-826 ps estimated, 681-864 ps after one global route, hold at FF -20.1 ps there), but
# its setup after the tree was -163.0 ps at SS against -68.3 ps for tree 12 with the tree of one
# root, mostly on inputs from m_axi_wready into the writer's realigner, and -169.6 ps after the
# global route stage's setup repair. It is kept here, off, while the columns' balance is worked on.
set clock_columns 0
set column_buffer BUFx16f_ASAP7_75t_L
proc clock_split_columns {} {
  global column_buffer
  set block [ord::get_db_block]
  set clk [$block findNet clk]
  set west_edge {}
  set east_edge {}
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gro_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {$west_edge eq {} || [$box xMin] < $west_edge} {
      set west_edge [$box xMin]
    }
    if {$east_edge eq {} || [$box xMax] > $east_edge} {
      set east_edge [$box xMax]
    }
    lappend spans [list [$box yMin] [$box yMax]]
  }
  if {[llength $spans] != 4} {
    error "clock: expected four slices, found [llength $spans]"
  }
  set spans [lsort -integer -index 0 $spans]
  # the channel between the second and third slice from the south
  set channel_y [expr {([lindex $spans 1 1] + [lindex $spans 2 0]) / 2}]
  set ::clock_column_middle [expr {($west_edge + $east_edge) / 2}]
  set west {}
  set east {}
  foreach iterm [$clk getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lindex [clock_pin_center $iterm] 0] < $::clock_column_middle} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  set mouth(west) [expr {$west_edge - [clock_um 6.0]}]
  set mouth(east) [expr {$east_edge + [clock_um 2.0]}]
  foreach side {west east} {
    set pins [set $side]
    if {[llength $pins] == 0} {
      error "clock: no sinks in the $side column"
    }
    set buffer [clock_make_buffer clkbuf_column_$side $column_buffer $mouth($side) [expr {$channel_y - [clock_um 0.6]}]]
    set net [clock_make_net clk_column_$side]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [clock_buffer_pins $buffer] in out
    $in connect $clk
    $out connect $net
    set ::clock_column_buffer($side) $buffer
    puts [format "clock: %s column, %d sinks, buffer at %.1f %.1f" $side [llength $pins] \
      [expr {$mouth($side) / 1000.0}] [expr {$channel_y / 1000.0}]]
  }
  detailed_placement
}

# the column whose buffer drives a net, through buffers, inverters and clock gates (their A or
# CLK input)
proc clock_column_of_net {net} {
  set name [$net getName]
  if {[info exists ::clock_column_cache($name)]} {
    return $::clock_column_cache($name)
  }
  set column none
  if {$name eq "clk_column_west"} {
    set column west
  } elseif {$name eq "clk_column_east"} {
    set column east
  } else {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
          && [lsearch -exact {A CLK} [[$iterm getMTerm] getName]] >= 0} {
          set column [clock_column_of_net [$iterm getNet]]
          break
        }
      }
    }
  }
  set ::clock_column_cache($name) $column
  return $column
}

# mean arrival at the top's flops of each column
proc clock_column_arrivals {} {
  array unset ::clock_column_cache
  set sum(west) 0.0
  set sum(east) 0.0
  set count(west) 0
  set count(east) 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set dbpin [sta::sta_to_db_pin $pin]
    if {[[[$dbpin getInst] getMaster] isBlock]} {
      continue
    }
    set column [clock_column_of_net [$dbpin getNet]]
    if {$column eq "none"} {
      continue
    }
    set sum($column) [expr {$sum($column) + [get_property $pin arrival_max_rise]}]
    incr count($column)
  }
  foreach side {west east} {
    if {$count($side) == 0} {
      error "clock: no flops traced to the $side column"
    }
  }
  return [list [expr {$sum(west) / $count(west)}] [expr {$sum(east) / $count(east)}] $count(west) $count(east)]
}

# Each column's tree is balanced within itself by the tree builder; the earlier column takes
# delay buffers ahead of its mouth buffer until the two means are within the tolerance.
proc clock_balance_columns {} {
  global balance_tolerance balance_max_buffers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set last_gap 0
  for {set step 0} {$step <= $balance_max_buffers} {incr step} {
    lassign [clock_column_arrivals] west east nwest neast
    set gap [expr {$west - $east}]
    puts [format "clock: column balance %d: west %.1f ps (%d flops), east %.1f ps (%d flops), gap %.1f ps" \
      $step $west $nwest $east $neast $gap]
    if {abs($gap) <= $balance_tolerance || $step == $balance_max_buffers || ($step > 0 && $gap * $last_gap < 0)} {
      break
    }
    set last_gap $gap
    set side [expr {$gap > 0 ? "east" : "west"}]
    set buffer $::clock_column_buffer($side)
    lassign [clock_buffer_pins $buffer] in _
    set net [$in getNet]
    $in disconnect
    set before [clock_make_net clk_column_delay_${side}_$step]
    $in connect $before
    lassign [$buffer getLocation] bx by
    set inst [clock_make_buffer clkdelay_column_${side}_$step $::delay_buffer $bx $by]
    lassign [clock_buffer_pins $inst] din dout
    $din connect $net
    $dout connect $before
    estimate_parasitics -placement
  }
  detailed_placement
}

# a buffer of the tree whose input comes from the port through buffers alone is free of the
# clock gates
proc clock_is_free {inst} {
  lassign [clock_buffer_pins $inst] in out
  if {$in eq "NULL" || $out eq "NULL" || [$out getNet] eq "NULL"} {
    return 0
  }
  set net [$in getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    lassign [clock_buffer_pins [$driver getInst]] up _
    set net [$up getNet]
  }
  return 0
}

proc clock_mean_flop_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_mean_slice_arrival {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "gro_slice"} {
      lappend arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# mean of the slice view's shortest and longest rising clock tree path, in ps
proc clock_slice_insertion {} {
  set handle [open $::block_views(gro_slice,lib)]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in the slice view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# one delay buffer between a net's driver and its loads, at the given place
proc clock_delay_net {net index x y} {
  global delay_buffer
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [clock_make_buffer clkdelay_$index $delay_buffer $x $y]
  set after [clock_make_net clk_delay_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $after
  }
  lassign [clock_buffer_pins $inst] in out
  $in connect $net
  $out connect $after
  return $after
}

proc clock_post_cts {} {
  global slice_feed_buffer balance_tolerance balance_max_buffers
  set block [ord::get_db_block]
  set clk [$block findNet clk]
  if {$::clock_columns} {
    clock_balance_columns
  }

  # Each SRAM takes a buffer of its own beside its clock pin, fed from the free buffer whose
  # output arrives closest to the top's mean flop arrival less the new buffer's delay, with
  # distance counted against it. The nearest branch alone gave arrivals 77 to 229 ps early
  # (top tree 4), and a shared leaf 210 um away failed hold by 400 ps (top tree 3). A BUFx8 and
  # its wire took 84 to 185 ps (top tree 5).
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [expr {[clock_mean_flop_arrival] - $::sram_buffer_delay}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [clock_is_free $inst]} {
      lassign [clock_buffer_pins $inst] _ out
      set arrival [get_property [get_pins [$inst getName]/[[$out getMTerm] getName]] arrival_max_rise]
      lappend candidates [list $inst $arrival]
    }
  }
  puts "clock: [llength $candidates] free buffers, SRAM target [format %.1f $target] ps"
  set slice_pins {}
  set sram_pins {}
  foreach iterm $::held_clock_pins {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "gro_slice"} {
      lappend slice_pins $iterm
      continue
    }
    lappend sram_pins $iterm
    lassign [clock_pin_center $iterm] px py
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate buffer arrival
      lassign [$buffer getLocation] lx ly
      set distance [expr {(abs($lx - $px) + abs($ly - $py)) / double([$block getDbUnitsPerMicron])}]
      set cost [expr {abs($arrival - $target) + $::sram_ps_per_um * $distance}]
      lappend ranked [list $cost $buffer $arrival $distance]
    }
    set index [llength $sram_pins]
    set buffer [clock_make_buffer clkbuf_sram_$index $::sram_clock_buffer [expr {$px - [clock_um 4.0]}] $py]
    set net [clock_make_net clk_sram_$index]
    lassign [clock_buffer_pins $buffer] in bout
    $bout connect $net
    $iterm connect $net

    # The cost above counts wire linearly, and a buffer 209 um away left bank 0's pin 53 ps
    # late (tree 12). The best few by cost are therefore tried, and the one whose measured pin
    # arrival is nearest the registers' mean is kept (tree 13: -54.8 ps at SS after the tree,
    # against -68.3 ps).
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set goal [expr {$target + $::sram_buffer_delay}]
    set best NULL
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::sram_trials - 1}]] {
      lassign $entry cost source arrival distance
      lassign [clock_buffer_pins $source] _ out
      if {[$in getNet] ne "NULL"} {
        $in disconnect
      }
      $in connect [$out getNet]
      estimate_parasitics -placement
      set reached [get_property $pin arrival_max_rise]
      puts [format "clock: %s tried %s at %.1f ps, %.1f um away: pin at %.1f ps" [$inst getName] \
        [[$out getNet] getName] $arrival $distance $reached]
      if {$best eq "NULL" || abs($reached - $goal) < abs($best_reached - $goal)} {
        set best $source
        set best_reached $reached
      }
    }
    lassign [clock_buffer_pins $best] _ out
    $in disconnect
    $in connect [$out getNet]
    puts [format "clock: %s from %s, pin at %.1f ps against %.1f ps" [$inst getName] [[$out getNet] getName] \
      $best_reached $goal]
  }
  estimate_parasitics -placement

  # the slices' feed
  set north {}
  set south {}
  set ys {}
  foreach iterm $slice_pins {
    lappend ys [lindex [clock_pin_center $iterm] 1]
  }
  set ys [lsort -integer $ys]
  set middle [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
  set pin_x [lindex [clock_pin_center [lindex $slice_pins 0]] 0]
  set feed_x [expr {$pin_x - [clock_um 8.0]}]
  foreach iterm $slice_pins {
    if {[lindex [clock_pin_center $iterm] 1] > $middle} {
      lappend north $iterm
    } else {
      lappend south $iterm
    }
  }
  set root [clock_make_buffer clkbuf_slice_root $slice_feed_buffer $feed_x $middle]
  set trunk [clock_make_net clk_slice_trunk]
  lassign [clock_buffer_pins $root] in out
  $in connect $clk
  $out connect $trunk
  foreach side {north south} {
    set pins [set $side]
    set y 0
    foreach iterm $pins {
      incr y [lindex [clock_pin_center $iterm] 1]
    }
    set y [expr {$y / [llength $pins]}]
    set buffer [clock_make_buffer clkbuf_slice_$side $slice_feed_buffer $feed_x $y]
    set net [clock_make_net clk_slice_$side]
    lassign [clock_buffer_pins $buffer] in out
    $in connect $trunk
    $out connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
  }

  # balance: the slices' flops against the top's
  set insertion [clock_slice_insertion]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_delay_buffers 0
  # the port's own loads other than the slice feed are the register tree's root
  set top_net $clk
  set last_gap 0
  for {set step 0} {$step <= $balance_max_buffers} {incr step} {
    set flops [clock_mean_flop_arrival]
    set slices [expr {[clock_mean_slice_arrival] + $insertion}]
    set gap [expr {$flops - $slices}]
    puts [format "clock: balance %d: top flops %.1f ps, slice flops %.1f ps (pins + %.1f), gap %.1f ps" \
      $step $flops $slices $insertion $gap]
    # a gap that changes sign is as close as one buffer gets
    if {abs($gap) <= $balance_tolerance || $step == $balance_max_buffers || ($step > 0 && $gap * $last_gap < 0)} {
      break
    }
    set last_gap $gap
    if {$gap > 0} {
      # slices early: a delay ahead of the slice feed's root
      lassign [clock_buffer_pins $root] in _
      set net [$in getNet]
      $in disconnect
      set before [clock_make_net clk_slice_delay_in_$step]
      $in connect $before
      set inst [clock_make_buffer clkdelay_slice_$step $::delay_buffer [lindex [$root getLocation] 0] [lindex [$root getLocation] 1]]
      lassign [clock_buffer_pins $inst] din dout
      $din connect $net
      $dout connect $before
    } else {
      # top flops early: a delay between the port and every load but the slice feed
      set loads {}
      foreach iterm [$top_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root && ![string match clkdelay_slice* [[$iterm getInst] getName]]} {
          lappend loads $iterm
        }
      }
      set after [clock_make_net clk_top_delay_$step]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $after
      }
      lassign [clock_pin_center [lindex $loads 0]] lx ly
      set inst [clock_make_buffer clkdelay_top_$step $::delay_buffer $lx $ly]
      lassign [clock_buffer_pins $inst] din dout
      $din connect $top_net
      $dout connect $after
      set top_net $after
    }
    incr ::clock_delay_buffers
    estimate_parasitics -placement
  }
  foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "clock: %s at %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
  }
  if {abs($gap) > $balance_tolerance && $gap * $last_gap >= 0} {
    puts "clock: WARNING balance not reached, gap [format %.1f $gap] ps"
  }
}
