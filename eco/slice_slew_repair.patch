diff --git a/flow/gro_slice/route.tcl b/flow/gro_slice/route.tcl
index 4c73f67..d1a6a23 100644
--- a/flow/gro_slice/route.tcl
+++ b/flow/gro_slice/route.tcl
@@ -3,3 +3,8 @@ set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
 # SLVT cells take fillers of their own threshold beside them (DPL-0050)
 set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
   FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
+# Slew repair on the extracted parasitics after the detailed route, with no other ECO step. On
+# slice layout 3 the route took a buffer's net of 117 loads to 345 ps at SS, against 320 ps, where
+# the global route stage's estimate had it within the limit.
+set route_eco design
+set route_eco_repair_design {-slew_margin 15}
diff --git a/flow/lib/route_eco.tcl b/flow/lib/route_eco.tcl
index 73e9f5c..f3108a0 100644
--- a/flow/lib/route_eco.tcl
+++ b/flow/lib/route_eco.tcl
@@ -22,10 +22,13 @@ set out $::env(OUT)
 set from [expr {[info exists ::env(ROUTE_ECO_FROM)] ? $::env(ROUTE_ECO_FROM) : "6_2_route"}]
 set on_part [expr {$from ne "6_2_route"}]
 set mode [expr {[info exists route_eco] ? $route_eco : 0}]
+# A level that sets route_eco to "design" gets the slew and load repair alone, with no clock moves
+# and no hold or shift mode repair.
+set design_only [expr {$mode eq "design"}]
 # the shift mode's list first, in a session of its own (shift_hold.tcl, which reads the same
 # database)
-set active [expr {$on_part || $mode eq "1"}]
-if {$active && [info exists sdc_shift]} {
+set active [expr {$on_part || $mode eq "1" || $design_only}]
+if {$active && !$design_only && [info exists sdc_shift]} {
   exec -ignorestderr openroad -no_init -no_splash -threads 1 -exit flow/lib/shift_hold.tcl \
     >@ stdout 2>@ stderr
 }
@@ -76,6 +79,10 @@ foreach net [$block getNets] {
     dict set before [$net getName] [route_eco_pins $net]
   }
 }
+set masters_before [dict create]
+foreach inst [$block getInsts] {
+  dict set masters_before [$inst getName] [[$inst getMaster] getName]
+}
 set locked {}
 foreach inst [$block getInsts] {
   if {[$inst getPlacementStatus] eq "PLACED"} {
@@ -106,7 +113,7 @@ proc route_eco_clock_arrival {pin} {
 }
 # the shift mode's list, with each pin's register clock arrival before the ECO moves clocks
 set shift_pins {}
-if {[info exists sdc_shift]} {
+if {!$design_only && [info exists sdc_shift]} {
   set handle [open $out/reports/shift_hold_pins.txt]
   foreach line [split [read $handle] "\n"] {
     if {$line eq ""} {
@@ -135,38 +142,41 @@ if {[info exists route_eco_repair_design]} {
   route_eco_report "design repaired"
 }
 
-# one round of port balancing: the moves are chosen from the extracted arrivals alone
-set port_clock_rounds 1
-source flow/lib/port_clock.tcl
-# Useful skew first (flow/lib/useful_skew.tcl), on the extracted arrivals and leaving the port
-# registers alone, for a level that sets useful_skew_max (ps); then the clock pin slews
-# (flow/lib/clock_slew.tcl), since their buffers move arrivals; the balancing can hang a register
-# on a longer net, so the slews are looked at once more after it.
-if {[info exists useful_skew_max]} {
-  source flow/lib/useful_skew.tcl
-  useful_skew_repair $useful_skew_max [port_clock_registers]
-  route_eco_report "useful skew"
-}
-if {[info exists clock_slew_limit]} {
-  source flow/lib/clock_slew.tcl
-  clock_slew_repair $clock_slew_limit
-}
-if {[info exists port_clock_clocks]} {
-  foreach clock $port_clock_clocks {
-    port_clock_balance $clock {}
-  }
-}
-route_eco_report "port clocks moved"
-if {[info exists clock_slew_limit]} {
-  clock_slew_repair $clock_slew_limit
-}
+# clocks and hold, for a level that takes the whole ECO
+if {!$design_only} {
+  # one round of port balancing: the moves are chosen from the extracted arrivals alone
+  set port_clock_rounds 1
+  source flow/lib/port_clock.tcl
+  # Useful skew first (flow/lib/useful_skew.tcl), on the extracted arrivals and leaving the port
+  # registers alone, for a level that sets useful_skew_max (ps); then the clock pin slews
+  # (flow/lib/clock_slew.tcl), since their buffers move arrivals; the balancing can hang a register
+  # on a longer net, so the slews are looked at once more after it.
+  if {[info exists useful_skew_max]} {
+    source flow/lib/useful_skew.tcl
+    useful_skew_repair $useful_skew_max [port_clock_registers]
+    route_eco_report "useful skew"
+  }
+  if {[info exists clock_slew_limit]} {
+    source flow/lib/clock_slew.tcl
+    clock_slew_repair $clock_slew_limit
+  }
+  if {[info exists port_clock_clocks]} {
+    foreach clock $port_clock_clocks {
+      port_clock_balance $clock {}
+    }
+  }
+  route_eco_report "port clocks moved"
+  if {[info exists clock_slew_limit]} {
+    clock_slew_repair $clock_slew_limit
+  }
 
-# hold, with the extracted parasitics of the nets that stayed; the nets that the ECO made have none
-# until the resizer estimates them
-for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
-  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$hold_options
+  # hold, with the extracted parasitics of the nets that stayed; the nets that the ECO made have none
+  # until the resizer estimates them
+  for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
+    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$hold_options
+  }
+  route_eco_report "hold repaired"
 }
-route_eco_report "hold repaired"
 
 set buffers 0
 foreach entry $shift_pins {
@@ -187,6 +197,18 @@ foreach entry $shift_pins {
 }
 puts "route eco: [llength $shift_pins] pins that miss hold in shift mode delayed, $buffers buffers"
 
+# The ECO's own cells stand two sites clear of their neighbours. Abutting a scan flop, a slew
+# buffer of slice layout 3 left its SE pin without an access point, and the detailed router then
+# stopped (DRT-1231).
+set eco_cells {}
+foreach inst [$block getInsts] {
+  if {![dict exists $masters_before [$inst getName]]} {
+    lappend eco_cells $inst
+  }
+}
+if {[llength $eco_cells] > 0} {
+  set_placement_padding -instances [get_cells [lmap inst $eco_cells {$inst getName}]] -left 2 -right 2
+}
 detailed_placement
 foreach inst $locked {
   $inst setPlacementStatus PLACED
