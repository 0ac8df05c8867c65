# Partition views for the top from the placed database: the abstract LEF with
# the slow view, and the timing model of one corner per session, because a
# session with several corners writes the slow clock-to-output into every view

source flow/settings.tcl
read_db $build/place.odb
read_timing_views
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# The top derates the model's arcs itself, so the model is written without
# the partition's derates
unset_timing_derate

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
