# Threshold swaps on the routed partition: cells on paths that still miss
# setup at SS on the extracted parasitics take the SLVT master of their
# size, and buffers on paths with little hold margin at FF a slower one

source flow/settings.tcl
read_db $build/filled.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/final.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set report $build/swap_report.txt
set file [open $report w]
puts $file "Threshold swaps of $design"
close $file
report_corners $report "Before threshold swaps"

# An SLVT cell of the same size has the same footprint, so the wires stay as
# routed and the extracted parasitics hold. A cell is left alone where its
# output has less than 15 ps of hold slack, because the faster cell would
# take that from a hold path at FF.
proc faster_master {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base]} {
    return NULL
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return NULL
  }
  return $master
}

# The output pins on each failing path are read out before any other query,
# because a slack query or a swap invalidates the paths that the timer
# handed out
set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $ends]} break
  set end_count [llength $ends]
  set path_pins {}
  foreach end $ends {
    foreach pin [lrange [[$end path] pins] 1 end] {
      dict set path_pins [get_full_name $pin] $pin
    }
  }
  set candidates {}
  dict for {name pin} $path_pins {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getName] in $swapped} continue
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    if {[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getSigType] eq "CLOCK"} continue
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < 15.0} continue
    if {[faster_master $inst] ne "NULL"} {
      dict set candidates [$inst getName] $inst
    }
  }
  dict for {name inst} $candidates {
    $inst swapMaster [faster_master $inst]
    lappend swapped $name
  }
  utl::info FLW 150 "round [expr {$round + 1}]: $end_count endpoints miss setup, [dict size $candidates] cells swapped to SLVT"
  if {![dict size $candidates]} break
}

# Hold margin. Sign-off read one scan_in path 3.8 ps shorter at FF than the
# flow does, so a path with under 6 ps of hold slack has the buffer nearest
# its endpoint moved one threshold slower (SLVT to LVT, LVT to RVT), again of
# the same footprint, where that buffer keeps 8 ps of setup slack. One step
# of a small buffer costs a few ps at SS.
proc slower_master {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF.+)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
    return NULL
  }
  set master [$db findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return NULL
  }
  return $master
}

set slowed {}
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 6.0]
  if {![llength $ends]} break
  set end_count [llength $ends]
  set paths {}
  foreach end $ends {
    lappend paths [lrange [[$end path] pins] 1 end]
  }
  set candidates {}
  foreach pins $paths {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} break
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} break
      if {[slower_master $inst] eq "NULL" || [get_property $pin slack_max] < 8.0} continue
      dict set candidates [$inst getName] $inst
      break
    }
  }
  dict for {name inst} $candidates {
    $inst swapMaster [slower_master $inst]
    lappend slowed $name
  }
  utl::info FLW 151 "round [expr {$round + 1}]: $end_count endpoints under 6 ps of hold slack, [dict size $candidates] buffers made slower"
  if {![dict size $candidates]} break
}

set file [open $report a]
puts $file "Threshold swaps: [llength $swapped] cells to SLVT, [lrange $swapped 0 9]"
puts $file "Hold margin: [llength $slowed] buffers one threshold slower, [lrange $slowed 0 9]"
close $file
# The timer keeps the parasitics that it read before the swaps, which no
# longer fit the swapped cells' pins, so the report after them reads the
# files again
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/final.spef
}
report_corners $report "After threshold swaps"

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set file [open $report a]
puts $file [format "SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $file

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
