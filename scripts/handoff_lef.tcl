# Abstract LEF of a level's final database for the hand-off

source flow/settings.tcl
read_db $build/final.odb

# Every layer that the level uses is blocked over the whole outline, as in
# the partitions' own views (flow/views.tcl), so the pins and the supply
# pins are the only shapes that a parent routes to
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_FILE)
