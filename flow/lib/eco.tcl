source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(OUT)

# Last setup misses on the routed database, against extracted parasitics. Cells on failing
# paths take their SLVT twins, which have the same footprint and pins, so no wire moves. The
# resizer's own repair could not run here: on a database read in a new session it stopped on
# the first net it changed (RSZ-0074), or crashed in the global router's callback.
read_db $out/6_2_eco_route.odb
source flow/lib/read_corners.tcl
source $platform/setRC.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_2_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
puts [format "eco: before setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set db [ord::get_db]
set swapped 0
for {set round 0} {$round < 6 && [worst_slack -max] < 0} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr changed
    }
  }
  incr swapped $changed
  puts [format "eco: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round $changed [worst_slack -max] [worst_slack -min]]
  if {$changed == 0} {
    break
  }
}
puts "eco: $swapped cells to SLVT"
global_connect
write_db $out/6_3_eco.odb
