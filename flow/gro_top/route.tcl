set clock_min_layer M4
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
# SLVT cells take fillers of their own threshold beside them (DPL-0050)
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
# The top's crossings over the slices leave a few hundred units of global overflow after the
# iterations (top global route 3); the detailed router resolves them or reports them as DRC.
set grt_options {-allow_congestion}
# the clock keeps its first routes through the second global route
set grt_keep_clock_routes 1
# hold repair reads the clock network's parasitics from the first route and the data nets' estimate
set grt_hold_clock_routes 1
# The ECO runs on the finished route and routes again only the nets it changed. Run between the
# parts of top route 6 instead, it left 3,041 more nets without wires for the resumed part, whose
# first pass ended with 29,026 markers where the first part had left 6,873.
set route_eco 1
# The ECO's slow-corner limit for register clock pin slew: sign-off's limit is 60 ps at TT, and on
# global route 12 the slow corner read 1.02 to 1.16 times TT on the pins near or over it.
set clock_slew_limit 57.0
# Useful skew in the route ECO (flow/lib/useful_skew.tcl), at most this many ps a leaf. On global
# route 12 it delayed 8 leaves by one buffer each (setup -95.5 to -83.1 ps at SS before the port
# balancing, and -96.1 against -102.4 ps after the ECO's hold repair); the hold slack at the flops'
# data inputs bounds it.
set useful_skew_max 60.0
# slew repair in the route ECO, on the extracted parasitics, with the slice's margin
set route_eco_repair_design {-slew_margin 15}
