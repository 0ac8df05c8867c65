# Extracted parasitics of the routed database, for the ECO that follows

source flow/settings.tcl
read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
