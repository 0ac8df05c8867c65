# Views of the routed partition for the top: the timing model of one corner
# per session, because a session with several corners writes the slow
# clock-to-output into every view, and the abstract LEF with the slow one

source flow/settings.tcl
read_db $build/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build/final.spef

# write_timing_model counts the clock port's driving cell into every arc, so
# the clock port is driven ideally whatever the constraints say
set_drive 0 [get_ports clk]

# The top derates the model's arcs itself
unset_timing_derate

set view [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
