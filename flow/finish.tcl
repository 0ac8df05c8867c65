# Finishing: fill, supplies, the filled database and DEF, extracted
# parasitics and the sign-off timing of the flow

source flow/settings.tcl
# The routing stage's database, or the ECO stage's (ROUTED_DB=eco)
read_db $build/$::env(ROUTED_DB).odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $build/final_report.txt
set file [open $report w]
puts $file "Final $design"
close $file

# Fill. The narrowest filler is one site wide, so every gap of every row is
# filled; taps stay where they are. The placer matches each gap's threshold
# implant, so every flavour's fillers are offered. Decap is left out, since
# cells added after routing may break spacing to the wires above them.
log_step "fill"
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Rows left with an empty site
set row_sites 0
set used_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_sites [expr {([$box xMax] - [$box xMin]) / [[$row getSite] getWidth]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr used_sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
}
set file [open $report a]
puts $file "Row sites $row_sites, sites under cells $used_sites"
close $file

# The threshold swaps (flow/swap.tcl) write the final database from this one
log_step "filled database"
write_db $build/filled.odb
write_def $build/filled.def
write_verilog $build/filled.v

# Parasitics from the kit's extraction rules, after the database is saved
# because extraction drops the router's patches
log_step "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/final.spef
}
report_corners $report "Routed, extracted parasitics"

# Tree, paths and electrical checks of the routed level
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $build/final_paths.txt {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# SRAM clock lead on the registers that drive each SRAM's inputs, at every
# corner: their mean arrival less the SRAM's, from the extracted parasitics
proc rise_arrival {pin scene} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] || $name ne $scene} continue
      set time [expr {[$path arrival] * 1e12}]
      set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
    }
    $paths finish
  }
  return $arrival
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set file [open $report a]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set drivers {}
  foreach driver [get_fanin -to $inputs -startpoints_only -only_cells] {
    set pin [get_pins -quiet "[get_full_name $driver]/CLK"]
    if {[llength $pin]} {
      lappend drivers $pin
    }
  }
  foreach timing_corner $timing_corners {
    set arrivals {}
    foreach pin $drivers {
      lappend arrivals [rise_arrival $pin $timing_corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set sram [rise_arrival [get_pins "[$inst getName]/clk"] $timing_corner]
    puts $file [format "SRAM clock %s %s: %.1f ps, drivers %.1f to %.1f ps (mean %.1f), ahead by %.1f ps" \
      [$inst getName] $timing_corner $sram [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [expr {$mean - $sram}]]
  }
}
close $file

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
puts $file [format "utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $file "cells [dict get $counts cells], taps [dict get $counts taps], fill [dict get $counts fill]"
puts $file [format "SLVT %d of %d cells (%.2f%%)" [dict get $counts SLVT] [dict get $counts cells] \
  [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $file
