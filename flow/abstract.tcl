# Placement-stage views of a partition for the top, in place_views beside the
# routed ones: the abstract LEF with the slow view, and the timing model of one
# corner per session, because a session with several corners writes the slow
# clock-to-output into every view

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
set folder $build/place_views
file mkdir $folder
set model $folder/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# Before the clock tree, the clock pin carries the whole unbuffered clock net,
# 0.6 to 1.6 pF, which the top's tree would have to drive. After the tree it
# drives the partition's three root buffers (flow/cts.tcl), so their input
# capacitance stands in for it.
set root_pin [lindex [get_lib_pins */BUFx16f_ASAP7_75t_L/A] 0]
set clock_pin_cap [format %.4f [expr {3 * [get_property $root_pin capacitance]}]]

# Before the clock tree, the model's clock tree arcs hold the delay of the
# unbuffered clock gates and clock net, up to 5 ns. Two views are written
# instead. In the first the arcs are zero, as the top's placement times both
# levels with an ideal clock. The second (_tree) holds the tree that the
# partition will get, so the top's own tree can be balanced against the
# partition's registers: the specification's 200 ps from the tap to the
# registers at SS, and at FF and TT the share of it that the first routed
# bank had (63% and 77%). The timer takes the tree arcs as a note only, so
# that view also moves the arcs themselves by the tree: clock to output and
# hold later, setup earlier. The routed views keep their own tree.
set tree_latency [dict get {SS 200.0 FF 126.0 TT 154.0} $corner]
set file [open $model]
set lines [split [read $file] "\n"]
close $file
foreach {suffix latency} [list "" 0.0 _tree $tree_latency] {
  set tree_arc 0
  set clock_pin 0
  set arc ""
  set table ""
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*timing\(\) \{} $line] || [regexp {^\s*pin\(} $line]} {
      set tree_arc 0
      set arc ""
      set clock_pin [regexp {^\s*pin\("clk"\)} $line]
    }
    regexp {timing_type : (rising_edge|setup_rising|hold_rising);} $line -> arc
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    set shift [dict get {rising_edge 1 setup_rising -1 hold_rising 1} [expr {$arc eq "" ? "rising_edge" : $arc}]]
    if {$arc ne "" && $latency != 0.0 && $table ni {rise_transition fall_transition}
        && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
      set moved [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift * $latency}]}]
      set line "${indent}values(\"[join $moved ,]\");"
    }
    if {$clock_pin && [regexp {^(\s*)capacitance : } $line -> indent]} {
      set line "${indent}capacitance : $clock_pin_cap;"
    }
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set tree_arc 1
    }
    if {$tree_arc && [regexp {^(\s*)values\(} $line -> indent]} {
      set line "${indent}values(\"$latency\");"
    }
    lappend edited $line
  }
  set file [open $folder/${design}_$view$suffix.lib w]
  puts -nonewline $file [join $edited "\n"]
  close $file
}
