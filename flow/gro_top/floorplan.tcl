set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row 0.27
set site 0.054

# Column widths and the south band follow a grid common to the rows, the site and the signal
# tracks.
set grid_x 1.728
set grid_y 4.32
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Own cell area by column, from the units' areas that synthesis reported before it flattened
# them, scaled by what the scan flops added since.
set slices {}
set srams {}
set mapped_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "gro_slice"} {
      lappend slices $inst
    } else {
      lappend srams $inst
    }
    continue
  }
  set mapped_area [expr {$mapped_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set area(west) 0.0
set area(east) 0.0
set area(south) 0.0
set unit_total 0.0
set handle [open $out/synth_units.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {Chip area for module '\\(\w+)\$\S+\.(u_\w+)': ([0-9.]+)} $line -> module unit unit_area]} {
    set column south
    if {$module in $west_units} {
      set column west
    } elseif {$module in $east_units} {
      set column east
    }
    set area($column) [expr {$area($column) + $unit_area}]
    set unit_total [expr {$unit_total + $unit_area}]
  }
}
close $handle
set scale [expr {$mapped_area / $unit_total}]
foreach column {west east south} {
  set area($column) [expr {$area($column) * $scale}]
}

set slice_master [[ord::get_db] findMaster gro_slice]
set slice_width [expr {[$slice_master getWidth] / $dbu}]
set slice_height [expr {[$slice_master getHeight] / $dbu}]
# The slice pitch is a multiple of 0.192 um, the M4 and M6 pitches of the abstract's pins, so one
# set of tracks serves all four slices. A multiple of 4.32 um put every other slice's M6 pins half
# a pitch off the tracks (top route 2).
set pin_grid 192
set pitch [expr {int(round(($slice_height + $channel) * $dbu)) / $pin_grid * $pin_grid / $dbu}]
set stack_height [expr {3 * $pitch + $slice_height}]

# The egress banks and u_freebuf stand in one column against the east edge, with the
# writer's logic beside them. The parser and spine fill the west column.
set sram_width 0.0
foreach inst $srams {
  set sram_width [expr {max($sram_width, [[$inst getMaster] getWidth] / $dbu)}]
}
# Each side column must also carry the buses of two slices past its busiest point, beside the
# parser in the west and the writer's core in the east, on M3, M5 and M7. At half their tracks
# the columns overflowed at global route by 30 tracks a row in the west and 86 in the east (top
# tree 3), since the cells' own wiring and the grid take more than the other half.
set tracks_per_um [expr {$bus_track_share * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
set west_pins 0
set east_pins 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {clk scan_en test_mode}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] < [$slice_master getWidth] / 2} {
    incr west_pins
  } else {
    incr east_pins
  }
}
# The writer's cells crowd along the bank column rather than the whole stack, and its own buses
# to the banks come on top of the slice buses, so the east column adds the two needs. Taking the
# larger left the east column about 95 tracks a row short (top global route 2).
set column_height 0.0
foreach inst $srams {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / $dbu + 2 * $macro_halo}]
}
set west_route [expr {2 * $west_pins / $tracks_per_um}]
set east_route [expr {2 * $east_pins / $tracks_per_um}]
set west_width [snap_up [expr {max($area(west) / $column_utilization / $stack_height, $west_route)}] $grid_x]
set east_width [snap_up [expr {$area(east) / $column_utilization / $column_height + $east_route + $sram_width + 2 * $macro_halo}] $grid_x]
puts [format "floorplan: slice pins %d west, %d east; routes need %.1f and %.1f um" $west_pins $east_pins $west_route $east_route]
set core_width [expr {$west_width + $slice_width + $east_width}]
set south_height [snap_up [expr {$area(south) / $column_utilization / $core_width}] $grid_y]
set core_margin 1.08
set core_height [snap_up [expr {$south_height + $stack_height}] $row]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: west %.0f um2, east %.0f um2, south %.0f um2 of cells" $area(west) $area(east) $area(south)]
puts [format "floorplan: columns %.2f and %.2f um, south band %.2f um, die %.2f x %.2f um" \
  $west_width $east_width $south_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# slices, u_slice0 at the north
set slice_x [expr {$core_margin + $west_width}]
foreach inst $slices {
  if {![regexp {u_slice(\d)$} [$inst getName] -> index]} {
    error "floorplan: unexpected partition [$inst getName]"
  }
  set slice_y [expr {$core_margin + $south_height + (3 - $index) * $pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($slice_x * $dbu)}] [expr {round($slice_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: slice pitch %.3f um, channel %.3f um" $pitch [expr {$pitch - $slice_height}]]

# M4 and M6 tracks are laid on the slices' pin grid
proc pin_layer {iterm} {
  if {[$iterm getSigType] in {POWER GROUND}} {
    return ""
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        return [[$box getTechLayer] getName]
      }
    }
  }
  return ""
}
proc pin_phase {iterm pitch} {
  set box [$iterm getBBox]
  return [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
}
set tech [ord::get_db_tech]
foreach {layer x_offset x_pitch y_pitch} {M4 0.009 0.036 0.048 M6 0.012 0.048 0.064} {
  set pitch_dbu [expr {round($y_pitch * $dbu)}]
  set phases {}
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      if {[pin_layer $iterm] eq $layer} {
        lappend phases [pin_phase $iterm $pitch_dbu]
      }
    }
  }
  set phases [lsort -unique $phases]
  if {[llength $phases] != 1} {
    error "floorplan: slice pins on $layer lie on [llength $phases] track phases ($phases)"
  }
  set track_offset($layer) [lindex $phases 0]
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset [expr {$track_offset($layer) / $dbu}] -y_pitch $y_pitch
  puts [format "floorplan: %s tracks at y offset %.3f um" $layer [expr {$track_offset($layer) / $dbu}]]
}

# egress banks north to south by index, then u_freebuf, centred on the stack
set order {}
foreach index {0 1 2 3} {
  lappend order [lsearch -inline -glob [lmap inst $srams {$inst getName}] *u_egress$index*]
}
lappend order [lsearch -inline -glob [lmap inst $srams {$inst getName}] *u_freebuf*]
set sram_x [expr {$core_margin + $core_width - $sram_width - 0.048}]
set sram_top [expr {$core_margin + $south_height + ($stack_height + $column_height) / 2}]
# place_macro puts each bank's pins on the M4 tracks laid above
foreach name $order {
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / $dbu}]
  set sram_top [expr {$sram_top - $height}]
  place_macro -macro_name $name -location [list $sram_x $sram_top] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set sram_top [expr {$sram_top - 2 * $macro_halo}]
}

# every M4 and M6 pin of the slices and banks on a track
set off_track 0
foreach inst [concat $slices $srams] {
  foreach iterm [$inst getITerms] {
    set layer [pin_layer $iterm]
    if {$layer in {M4 M6}} {
      set pitch_dbu [expr {$layer eq "M4" ? 48 : 64}]
      if {[pin_phase $iterm $pitch_dbu] != $track_offset($layer)} {
        incr off_track
      }
    }
  }
}
if {$off_track > 0} {
  error "floorplan: $off_track slice or bank pins off the M4 and M6 tracks"
}

source flow/$level/pins.tcl
