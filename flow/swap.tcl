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

# With SWAP_PORT_BUDGETS=signoff the ports are timed as sign-off times them:
# sign-off loads one corner at a time and counts the port budgets from the
# register nearest that corner's mean clock latency, while the constraints
# with SS and FF loaded together count from the register nearest both means.
# So a copy of the constraints counts the late budgets from the register
# nearest the SS mean and the early ones from the register nearest the FF
# mean, as the crossbar partition's ECO stage does. On its seventh build the
# swaps, judged on the constraints as written, left setup +2.3 ps at SS, and
# its sign-off read -2.1 ps on one output (bank_lookup_data[221], from
# g_lookup[3].u_lookup.lookup_q[20]). The bank's swaps stay as they were
# signed off, on the constraints as written.
if {[info exists ::env(SWAP_PORT_BUDGETS)]} {
  if {$::env(SWAP_PORT_BUDGETS) ne "signoff"} {
    error "SWAP_PORT_BUDGETS is signoff or unset, not $::env(SWAP_PORT_BUDGETS)"
  }
  proc signoff_reference {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
      utl::error FLW 211 "no mean latency of $clock at $corner"
    }
    set mean [dict get $means $corner]
    set best ""
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      set off [expr {abs([dict get $rising $name $corner] - $mean)}]
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $pin]
      }
    }
    if {$best eq ""} {
      utl::error FLW 212 "no register of $clock has a latency at $corner"
    }
    set file [open $::report a]
    puts $file [format "Port budgets at %s count from %s, %.1f ps off the mean of %.1f ps" $corner \
      [get_full_name [lindex $best 1]] [expr {[lindex $best 0] * 1e12}] [expr {$mean * 1e12}]]
    close $file
    return [list -clock $name -reference_pin [lindex $best 1]]
  }
  set file [open $sdc_file]
  set constraints [read $file]
  close $file
  set edits [list \
    {set outside [at_mean_arrival clk]} "set outside_late \[signoff_reference clk SS\]\nset outside_early \[signoff_reference clk FF\]" \
    {{*}$outside -max} {{*}$outside_late -max} \
    {{*}$outside -min} {{*}$outside_early -min}]
  foreach {old new} $edits expected {1 2 2} {
    set found [regsub -all [string map {\\ \\\\ \{ \\\{ \} \\\} \[ \\\[ \] \\\] \$ \\\$ * \\*} $old] $constraints [string map {\\ \\\\ & \\&} $new] constraints]
    if {$found != $expected} {
      utl::error FLW 213 "expected $expected of '$old' in $sdc_file, found $found"
    }
  }
  set swap_sdc $build/swap.sdc
  set file [open $swap_sdc w]
  puts -nonewline $file $constraints
  close $file
  read_sdc $swap_sdc
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $build/final.spef
  }
  report_corners $report "Before threshold swaps, ports timed as at sign-off"
} else {
  report_corners $report "Before threshold swaps"
}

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

# With SWAP_CLOCK_SLEW set (ps at SS), a clock gate or buffer whose
# registers see more clock slew than that takes the SLVT master of its
# size, which drives its wire harder. Sign-off judges clock slew at TT
# (60 ps); on the crossbar partition's seventh build the worst gate copies
# read 60.6 and 58.2 ps there and 75.8 and 72.4 ps at SS, about 1.25 times
# as much, so the crossbar partition sets 68 ps (about 54 ps at TT). Those
# gate copies drive 15 registers each: the tree stage caps a group by
# count (20), and a group spread over the queue's rows still loads its gate
# with long wires. The swap moves those registers' clock a few ps earlier,
# before the setup swaps below judge their paths.
if {[info exists ::env(SWAP_CLOCK_SLEW)]} {
  set slew_limit [expr {double($::env(SWAP_CLOCK_SLEW))}]
  set clock_swapped {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      set worst [expr {max($worst, [get_property [get_pins "[$inst getName]/CLK"] slew_max])}]
    }
    if {$driver eq "" || $worst <= $slew_limit} continue
    set master [faster_master $driver]
    if {$master eq "NULL"} {
      utl::warn FLW 214 "[$driver getName] drives [format %.1f $worst] ps of clock slew at SS and has no faster master"
      continue
    }
    lappend clock_swapped [format "%s %s (%.1f ps)" [$driver getName] [[$driver getMaster] getName] $worst]
    $driver swapMaster $master
  }
  set file [open $report a]
  puts $file [format "Clock drivers over %.0f ps of register clock slew at SS, to SLVT: %d: %s" $slew_limit \
    [llength $clock_swapped] [join $clock_swapped "; "]]
  close $file
}

# The output pins on each failing path are read out before any other query,
# because a slack query or a swap invalidates the paths that the timer
# handed out
# SWAP_SETUP_MARGIN (ps, default 0) swaps on paths with less setup slack
# than that. Sign-off extracts the parasitics again: on the crossbar
# partition's seventh build, with the ports timed from the same register as
# sign-off's, the swap stage read +1.6 ps at SS where sign-off read -2.0 ps
# on bank_lookup_data[221], so the crossbar partition takes 5 ps.
set setup_margin [expr {[info exists ::env(SWAP_SETUP_MARGIN)] ? double($::env(SWAP_SETUP_MARGIN)) : 0.0}]
set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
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
  utl::info FLW 150 "round [expr {$round + 1}]: $end_count endpoints under $setup_margin ps of setup slack, [dict size $candidates] cells swapped to SLVT"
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
