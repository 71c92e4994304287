# The core reset synchronizer drives the synchronous resets of both columns, the slices' rst_n
# pins and the AXI valid gates on the east edge. Its flops stand fixed in the middle channel, one
# hop from either column: the placer had put them in the west column and the reset's gate in the
# east, so that the reset crossed the stack twice (placement 26: -76.8 ps to m_axi_wvalid).
# Sourced by flow/lib/place.tcl before global placement, once the taps stand.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set north [[$block findInst u_slice1] getBBox]
set south [[$block findInst u_slice2] getBBox]
set sync_y [expr {([$south yMax] + [$north yMin]) / 2}]
set sync_x [expr {([$north xMin] + [$north xMax]) / 2}]
foreach name {u_core_reset_sync.meta$_DFF_PN0_ u_core_reset_sync.held$_DFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "place: no $name"
  }
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$sync_y < [$box yMin] || $sync_y >= [$box yMax] || $sync_x < [$box xMin] || $sync_x >= [$box xMax]} {
      continue
    }
    set step [$row getSpacing]
    set x [expr {[$box xMin] + (($sync_x - [$box xMin]) / $step) * $step}]
    # the first free sites to the east, clear of the taps and of the other flop by the padding
    set taken {}
    foreach other [$block getInsts] {
      if {[$other isPlaced] && [[$other getBBox] yMin] == [$box yMin]} {
        # two sites clear on each side, for the placement padding
        lappend taken [list [expr {[[$other getBBox] xMin] - 2 * [$row getSpacing]}] [expr {[[$other getBBox] xMax] + 2 * [$row getSpacing]}]]
      }
    }
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set x [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set placed 1
    puts [format "place: %s fixed at %.3f, %.3f um" $name [expr {$x / $dbu}] [expr {[$box yMin] / $dbu}]]
    break
  }
  if {!$placed} {
    error "place: no row at the middle channel for $name"
  }
}
