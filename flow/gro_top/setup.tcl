set top gro_top
set macros {fakeram_256x128 fakeram_256x64}
set blackboxes {gro_slice}
set blocks {gro_slice}
set kept_units {gro_parser gro_spine gro_writer gro_regs}
set block_views(gro_slice,lef) $::env(PD)/gro_slice/gro_slice.lef
set block_views(gro_slice,lib) $::env(PD)/gro_slice/gro_slice_ss.lib
set block_views(gro_slice,lib_ff) $::env(PD)/gro_slice/gro_slice_ff.lib
set sdc_func constraints/gro_top.func.sdc
set sdc_shift constraints/gro_top.shift.sdc

# synthesis
set clock_period 888
set register_names 1

# floorplan
set column_utilization 0.54
set channel 12.0
set bus_track_share 0.35
set macro_halo 3.0
set macro_count 9
# the AXI pins face the egress banks, whose blockage covers M1 to M4
set pin_layers {M6}
set west_units {gro_parser gro_spine}
set east_units {gro_writer}

# placement
# The router left its markers on M2 to M4 over the writer's core and the register bank, where
# the cells stood at the placer's density with no gap between them (top route 6). They are now
# padded by two sites in global placement and one in legalization, and placed for routability.
set place_density 0.60
set place_options {-routability_driven -pad_left 2 -pad_right 2}
set place_padding 1
# the core reset synchronizer in the middle channel
set place_fixed flow/gro_top/place_fixed.tcl
# A single tie cell drove 159 inputs across the top, and sign-off read 5.5 ns of slew on its net
# (top route 3's database).
set tie_pins {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
# a buffer beside each slice pin of a net that reaches several slices
set split_block_inputs BUFx4_ASAP7_75t_L
# a pair of inverters in the channel that each net between the side columns must take
# (flow/lib/channel_buffers.tcl)
set channel_buffer INVx4_ASAP7_75t_L
# port buffers, placed toward their logic
set resize_extra flow/gro_top/resize.tcl

# Slew repair aims 15% under the limit, as in the slice, and runs again on the final global route:
# top global route 12 ended with slew misses on long nets up to 515.7 ps against 320 ps, which the
# route ECO then had to repair on the routed part (195 buffers on 251 nets in top route 6).
set repair_design_options {-slew_margin 15}
set repair_design_after_route 1
set min_layer M2
set max_layer M7

# scan
set scan_groups {clk {16 17 18 19} pclk {20}}

# The clock tree is not built yet. Its skew is taken as 30 ps on top of the uncertainty, the
# port-register bound that timing holds the tree to later.
set skew_estimate 30

# ir: SRAM estimates, and for each slice its SRAMs plus the logic power of its own run
set bump_size 16.0
set instance_mw(fakeram_256x128) 5.0
set instance_mw(fakeram_256x64) 3.0
set instance_mw(gro_slice) [expr {2 * 4.0 + 2.0}]
set block_views(gro_slice,power) $::env(PD)/gro_slice/reports/logic_mw.txt
