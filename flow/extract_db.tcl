# Extracted parasitics of one routed database of a stage, in a session of its
# own: EXTRACT_IN names the database and EXTRACT_OUT the SPEF, both in the
# level's build folder. A stage that extracts in its own session and then
# routes again finds its routed wires unusable (on the bank's SRAM tap trim
# the detailed router then saw every net unrouted and stopped in its first
# pass), so it calls this script as a separate process.

source flow/settings.tcl
read_db $build/$::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_OUT)
