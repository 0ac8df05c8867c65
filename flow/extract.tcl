# Extracted parasitics of a routed database, for the ECO that follows: the
# routing stage's (route.odb to route.spef) or the one that EXTRACT_FROM
# names (eco.odb to eco.spef for the top's second ECO round)

source flow/settings.tcl
set extract_from [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "route"}]
read_db $build/$extract_from.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$extract_from.spef
