# Parasitics of a level's final database at one corner for the hand-off

source flow/settings.tcl
read_db $build/final.odb

# The kit ships one set of extraction rules with a single model, so each
# corner is extracted with that model and its parasitics come out the same
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_FILE)
