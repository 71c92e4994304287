set top gro_slice
set macros {fakeram7_64x256 fakeram7_128x64}
set blackboxes {}
set blocks {}
set kept_units {}
set sdc_func constraints/gro_slice.func.sdc
set sdc_shift constraints/gro_slice.shift.sdc

# synthesis
set clock_period 888

# floorplan
set utilization 0.54
set aspect 1.5
set core_margin 1.08
set macro_halo 3.0
set macro_count 3
set pin_layers {M4 M6}

# placement
set place_density 0.60
set min_layer M2
set max_layer M6
set resize_extra flow/gro_slice/resize.tcl

# Slew repair aims 15% under the limit and runs again on the final global route. Nets that the
# timing and hold repairs had changed came out at up to 392 ps against the 320 ps limit.
set repair_design_options {-slew_margin 15}
set repair_design_after_route 1

# Fanout bound of the slew repair. On slice layout 3 one net of 117 loads, spread over a long
# wire, read 345 ps at SS after the route against the 320 ps limit, though the global route
# stage's estimate had held it inside its margin.
set max_fanout 50

# repair after the tree
set repair_constraints flow/gro_slice/repair.tcl

# scan
set scan_groups {clk {0 1 2 3}}

# The clock tree is not built yet. Its skew is taken as 30 ps on top of the uncertainty, the
# port-register bound that timing holds the tree to later.
set skew_estimate 30
