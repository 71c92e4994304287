# units: ps, fF

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# the tester holds scan enable and test mode high while shifting, which bypasses the reset
# synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains, 0 to 19 on clk and 20 on pclk
for {set chain 0} {$chain < 21} {incr chain} {
  if {$chain < 20} {
    set reference $core
  } else {
    set reference $apb
  }
  set_input_delay {*}$reference -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

# core data and reset ports, held by the tester during shift
set core_in [get_ports -filter "direction == input" {rst_n s_axis_* m_axi_*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports -filter "direction == output" {s_axis_tready m_axi_*}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# apb data and reset ports
set apb_in [get_ports -filter "direction == input" {presetn apb_*}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# The register handshake crosses between pclk and clk through two-flop synchronizers in every
# mode. One core period bounds each crossing path from a register, as in functional mode. In
# test mode rst_n passes around the core reset synchronizer, and reaches the pclk side's
# synchronizer of the core reset as a port that the tester drives 4000 ps after clk: that path
# is timed against pclk's next edge, as the other ports are against theirs (with the bound taken
# from every clk launch, it missed by 4.4 ns on top route 3's layout, since the bound counted
# the port's budget).
set_max_delay 888 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
