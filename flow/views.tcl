# Views of the routed partition for the top: the timing model of one corner
# per session, because a session with several corners writes the slow
# clock-to-output into every view, and the abstract LEF with the slow one

source flow/settings.tcl
read_db $build/final.odb
source flow/corners.tcl
set ::clock_tree_built 1

# write_timing_model counts the clock port's driving cell into every arc
# (25 ps), and set_drive does not take it off again. So the views read a copy
# of the constraints without the clock port's driving cell; the top drives
# the pin from its own tree.
set view [string tolower $::env(VIEW_CORNER)]
set file [open $sdc_file]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*\[get_ports \{?clk\}?\]\s*$} $constraints "" constraints]
if {$dropped != 1} {
  utl::error FLW 140 "expected one driving cell on clk in $sdc_file, found $dropped"
}
set view_sdc $build/views_$view.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $view_sdc
read_spef $build/final.spef

# The top derates the model's arcs itself
unset_timing_derate

write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
