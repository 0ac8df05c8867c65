# Partition views for the top from the placed database: the abstract LEF with
# the slow view, and the timing model of one corner per session, because a
# session with several corners writes the slow clock-to-output into every view

source flow/settings.tcl
read_db $build/place.odb
read_timing_views
read_sdc $sdc_file

# write_timing_model counts the clock port's driving cell into every arc, so
# the clock port is driven ideally whatever the constraints say
set_drive 0 [get_ports clk]

source $platform/setRC.tcl
estimate_parasitics -placement

# The top derates the model's arcs itself, so the model is written without
# the partition's derates
unset_timing_derate

set view [string tolower $corner]
set model $build/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# Before the clock tree, the model's clock tree arcs hold the delay of the
# unbuffered clock gates and clock net, up to 5 ns. The partition itself is
# timed with an ideal clock, so its view is made ideal too: the clock tree
# arcs are set to zero and the top sees the registers at the clock pin's time.
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set tree_arc 0
set ideal {}
foreach line $lines {
  if {[regexp {^\s*timing\(\) \{} $line] || [regexp {^\s*pin\(} $line]} {
    set tree_arc 0
  }
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    set tree_arc 1
  }
  if {$tree_arc && [regexp {^(\s*)values\(} $line -> indent]} {
    set line "${indent}values(\"0.0\");"
  }
  lappend ideal $line
}
set file [open $model w]
puts -nonewline $file [join $ideal "\n"]
close $file
