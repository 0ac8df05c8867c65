# Tap arrivals of the top's clock at SS and FF against the H-tree's budgets,
# written as a run record

source flow/settings.tcl
set failed 0
proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

# The top's latest stage with its clock tree, unless CHECK_DB names one; by
# stage, since a stage rerun on unchanged inputs writes a newer file
set database ""
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  foreach stage {cts route final} {
    set path $build/$stage.odb
    if {[file exists $path]} {
      set database $path
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "FAIL $design: no database with a clock tree (cts, route or final) under $build"
  exit 1
}
puts "database: $database"
read_db $database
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
set_wire_rc -clock -layer M6
set spef [file rootname $database].spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $spef
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Budgets at SS, and the spread at both corners, in ps
set tap_budget 360.0
set spread_limit 20.0

# Late rising arrival at a pin at one corner
proc arrival {pin corner} {
  set worst ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] || $scene ne $corner} continue
      set time [expr {[$path arrival] * 1e12}]
      set worst [expr {$worst eq "" ? $time : max($worst, $time)}]
    }
    $paths finish
  }
  return $worst
}

sta::worst_slack_cmd max
set taps {}
foreach cell [get_cells -filter "ref_name == tlb_bank || ref_name == tlb_xbar" *] {
  lappend taps [get_full_name $cell]
}
set taps [lsort $taps]
if {[llength $taps] != 5} {
  fail "[llength $taps] partition taps, not five"
}
set own_pins {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend own_pins $pin
  }
}

set rows {}
set spreads {}
foreach corner $timing_corners {
  set values {}
  foreach tap $taps {
    set value [arrival [get_pins $tap/clk] $corner]
    if {$value eq ""} {
      fail "$tap: no clock arrival at its clk pin at $corner"
      continue
    }
    dict set rows $tap $corner $value
    lappend values $value
    puts [format "FIGURE %s_tap_ps_%s %.1f" $tap [string tolower $corner] $value]
    if {$corner eq "SS" && $value > $tap_budget} {
      fail [format "%s: tap at %.1f ps at SS, the budget is %.0f ps" $tap $value $tap_budget]
    }
  }
  if {[llength $values] == 0} continue
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  dict set spreads $corner $spread
  puts [format "FIGURE tap_spread_ps_%s %.1f" [string tolower $corner] $spread]
  if {$spread > $spread_limit} {
    fail [format "taps spread over %.1f ps at %s, the limit is %.0f ps" $spread $corner $spread_limit]
  }
  set own {}
  foreach pin $own_pins {
    set value [arrival $pin $corner]
    if {$value ne ""} {
      lappend own $value
    }
  }
  if {[llength $own]} {
    dict set rows own $corner [list [tcl::mathfunc::min {*}$own] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [tcl::mathfunc::max {*}$own]]
  }
}

# The record
set file [open $::env(TAPS_REPORT) w]
puts $file "Top clock taps"
puts $file "=============="
puts $file ""
puts $file "Clock arrivals at the five partition taps, from the ``clk`` pin at the"
puts $file "southwest corner, on [file tail $database] with parasitics $parasitics, the"
puts $file "partitions read through their [expr {$top_views eq "place" ? "placement-stage" : "routed"}] views. Arrivals are late, rising,"
puts $file "with the 5% derates of the constraints. The budgets are [format %.0f $tap_budget] ps from the pin to any"
puts $file "tap at SS and a spread of at most [format %.0f $spread_limit] ps across the taps at SS and FF."
if {$top_views eq "place"} {
  puts $file "The placement-stage views carry the partitions' planned tree, not a built"
  puts $file "one, so these figures are estimates until the routed views are read."
}
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - Tap"
foreach corner $timing_corners {
  puts $file "     - $corner (ps)"
}
foreach tap $taps {
  puts $file "   * - ``$tap``"
  foreach corner $timing_corners {
    puts $file [format "     - %s" [expr {[dict exists $rows $tap $corner] ? [format %.1f [dict get $rows $tap $corner]] : "none"}]]
  }
}
puts $file "   * - spread"
foreach corner $timing_corners {
  puts $file [format "     - %s" [expr {[dict exists $spreads $corner] ? [format %.1f [dict get $spreads $corner]] : "none"}]]
}
puts $file "   * - top's own registers in both clock domains, earliest / mean / latest"
foreach corner $timing_corners {
  puts $file [format "     - %s" [expr {[dict exists $rows own $corner] ? [join [lmap value [dict get $rows own $corner] {format %.1f $value}] " / "] : "none"}]]
}
puts $file ""
puts $file [expr {$failed ? "The check failed: $failed of its limits are missed." : "Every tap is within its budget and the spread within its limit."}]
close $file

if {$failed} {
  puts "TAPS FAIL ($failed)"
  exit 1
}
puts "TAPS PASS"
