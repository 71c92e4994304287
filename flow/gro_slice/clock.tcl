# tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20

# Leaves gather sinks within 40 um. At 60 um one leaf left two clock pins at 61.8 ps slew at TT,
# against the 60 ps limit.
set cts_cluster_diameter 40

# repair after the tree, in ps
set setup_margin 5
set hold_margin 10
set repair_tns 100
set hold_options {}
