# Setup repair holds the reset port to 20 ps more than its budget. Its fanout lost about 18 ps
# between global and detailed routing in slice route 1, and the routed layout takes cell swaps
# alone.
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.5 * 888 + 20}] [get_ports rst_n]
