# Top finishing: fill, supplies, the final database, DEF and netlist,
# extracted parasitics and the flow's own timing of the routed top

source flow/settings.tcl
read_db $build/eco2.odb
source flow/corners.tcl
# With the clock tree built, the placement-stage views are the ones that
# carry the partitions' planned tree
set tree_views [expr {$top_views eq "place" ? "_tree" : ""}]
foreach timing_corner $timing_corners {
  foreach partition $partitions {
    read_liberty -corner $timing_corner [partition_view $partition _[string tolower $timing_corner]$tree_views.lib]
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $build/final_report.txt
set file [open $report w]
puts $file "Final $design"
close $file

# Fill every gap of every row; the placer matches each gap's implant
log_step "fill"
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# global_connect passes over dont_touch cells, which left the trunk and
# H-tree buffers without supplies
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

log_step "final database"
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extraction after the database is saved, since it drops the router's patches
log_step "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/final.spef
}
report_corners $report "Routed, extracted parasitics"
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $build/final_paths.txt {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Utilization as sign-off counts it, and the threshold mix
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 fill 0 taps 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      dict incr counts SLVT
    }
  }
}
set file [open $report a]
puts $file [format "utilization %.1f%% (cells and taps %.1f um2, partitions %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $file "cells [dict get $counts cells], taps [dict get $counts taps], fill [dict get $counts fill]"
puts $file [format "SLVT %d of %d cells (%.2f%%)" [dict get $counts SLVT] [dict get $counts cells] \
  [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $file
