source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(OUT)

read_db $out/3_pdn.odb
source flow/lib/padding.tcl
source flow/lib/read_timing.tcl
read_sdc $sdc_func
set_dont_use $dont_use

# Scan enable and test mode are left free here, so that their nets are buffered like any
# other and shift paths are repaired too. Each mode holds them by case analysis at sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer

# a level may fix some cells before the placer starts
if {[info exists place_fixed]} {
  source $place_fixed
}

# cells first, then the pins against them, then cells again
if {![info exists place_options]} { set place_options {} }
global_placement -skip_io -density $place_density {*}$place_options
source flow/$level/pins.tcl
global_placement -timing_driven -density $place_density {*}$place_options

write_db $out/4_1_global.odb
