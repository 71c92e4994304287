source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(OUT)

# Extraction drops the router's patches from the database, so it runs in a session of its own
# that writes only the parasitics.
# EXTRACT_FROM names the database: the route's, or the route ECO's
set from [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "6_2_route"}]
read_db $out/$from.odb
source flow/lib/read_corners.tcl
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$from.spef
