source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(OUT)

# Chains are stitched in a session of their own, before any parasitics are estimated, since
# the stitch removes the ties that held the scan outputs low.
read_db $out/4_1_global.odb
source flow/lib/padding.tcl
source flow/lib/read_timing.tcl
read_sdc $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer

source flow/lib/scan_stitch.tcl

# one tie cell for each tied input, so that no constant net spans the level
if {[info exists tie_pins]} {
  foreach tie_pin $tie_pins {
    lassign [split $tie_pin /] cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
  }
}

if {[info exists split_block_inputs]} {
  set block [ord::get_db_block]
  source flow/lib/split_inputs.tcl
  global_connect
}

# a level may buffer its ports or split nets ahead of the repair
if {[info exists resize_extra]} {
  source $resize_extra
}

# a level with partitions may buffer the nets that must detour between them
if {[info exists channel_buffer]} {
  set block [ord::get_db_block]
  source flow/lib/channel_buffers.tcl
  global_connect
}

# drivers and fanout, then setup with the tree's expected skew as margin, then legal rows
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
estimate_parasitics -placement
apply_max_fanout
repair_design {*}$repair_design_options
repair_timing -setup -skip_last_gasp -setup_margin $skew_estimate
detailed_placement
global_connect
check_placement -verbose
write_db $out/4_place.odb

source flow/lib/report_place.tcl
