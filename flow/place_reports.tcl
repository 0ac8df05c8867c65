# Placed reports: timing at the slow corner, electrical checks, utilization,
# cell mix, and congestion from a global route

set report $build/place_report.txt

set file [open $report w]
puts $file "Placed $design at $corner"
close $file
foreach command {report_wns report_tns {report_worst_slack -max} {report_check_types -max_slew -max_capacitance -max_fanout -violators} report_design_area} {
  tee -file $report -append $command
}
tee -file $build/place_paths.txt {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
tee -file $build/place_endpoints.txt {
  report_checks -path_delay max -group_path_count 200 -format end -digits 1
}
tee -file $build/place_unconstrained.txt {check_setup -verbose -unconstrained_endpoints}

# Utilization as sign-off counts it: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 taps 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(SDF|DFF|ICG)} $name]} { dict incr counts flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {_(L|R|SL)$} $name -> vt]} { dict incr counts ${vt}VT }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]

set summary [open $report a]
puts $summary [format "core area %.1f um2, cells and taps %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
puts $summary [format "utilization %.1f%%" $utilization]
puts $summary "cells [dict get $counts cells] (flops and clock gates [dict get $counts flops], buffers [dict get $counts buffers]), taps and end caps [dict get $counts taps]"
puts $summary [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_share]
close $summary

source flow/layout_dump.tcl
