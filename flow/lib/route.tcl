source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
set out $::env(OUT)

read_db $out/6_1_grt.odb

# A block whose origin is off the die's track grid has its pins between the level's tracks, and
# the router found no access point for some of them (DRT-0073). Each layer listed in
# block_tracks is laid again on the blocks' own tracks, which every block must share.
if {[info exists block_tracks]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {layer x_offset x_pitch y_offset y_pitch} $block_tracks {
    set offsets {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} {
        continue
      }
      set origin_y [lindex [$inst getOrigin] 1]
      set pitch [expr {round($y_pitch * $dbu)}]
      lappend offsets [expr {($origin_y + round($y_offset * $dbu)) % $pitch}]
    }
    if {[llength [lsort -unique $offsets]] != 1} {
      error "route: the blocks' $layer tracks differ ($offsets)"
    }
    odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch \
      -y_offset [expr {double([lindex $offsets 0]) / $dbu}] -y_pitch $y_pitch
    puts "route: $layer tracks at y offset [expr {double([lindex $offsets 0]) / $dbu}]"
  }
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/6_2_route.odb
