# ECO on the routed top: the partitions' clock taps that the router could not
# reach, data slew, hold and setup on extracted parasitics, then an
# incremental route of what changed. ECO_ROUND=2 runs the repairs again on
# the first round's routed and extracted result (eco.odb, eco.spef) and
# writes eco2.odb: the first round repairs the nets that it changes on
# placement estimates, and on the top rebuilt on 2026-12-25 the finishing
# stage then read setup -34.5 ps at SS on the event counters, which the
# sign-off confirmed (-30.6 ps). The second round keeps the taps as the
# first balanced them.

source flow/settings.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round ni {1 2}} {
  error "ECO_ROUND is 1 or 2, not $eco_round"
}
set eco_input [expr {$eco_round == 1 ? "route" : "eco"}]
set eco_output [expr {$eco_round == 1 ? "eco" : "eco2"}]
read_db $build/$eco_input.odb
source flow/corners.tcl
foreach timing_corner $timing_corners {
  foreach partition $partitions {
    read_liberty -corner $timing_corner [partition_view $partition _[string tolower $timing_corner].lib]
  }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells
source flow/eco_common.tcl
source flow/clock_rules.tcl
clock_rule_spacing 64

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $build/${eco_output}_report.txt
set file [open $report w]
puts $file "ECO of $design, round $eco_round"
close $file

# Cells, places and connections before any change
eco_snapshot
proc read_parasitics {} {
  eco_parasitics $::build/$::eco_input.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics
report_corners $report "Routed top, extracted parasitics"

# Incremental global route on the routing stage's layers, started before
# any change: the router routes only the nets that change after the start.
# With the start after the tap balance, three of the four new nets from the
# tap delay buffers to the banks' clock pins were left with no wire at all
# (top rebuilt with the ECO stage of commit 4999b94), and the detailed
# router reported no marker.
log_step "global route, incremental"
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.3
set_global_routing_layer_adjustment M7 0.3
global_route -start_incremental -congestion_iterations 5 -allow_congestion

# Tap balance. The five taps came within 3 ps of each other at the top's
# clock tree, but routed the west half of the H-tree was 22 ps slower than
# the east half at SS (its wire from the root ran 148 um against 86 um),
# and the taps spread over 26 ps. A tap earlier than the latest one gets a
# delay buffer between its tap buffer and the partition's clock pin, of
# the size that brings it nearest the latest tap at the worse of SS and FF
# without passing it at either corner, or none. A tap that came after the
# latest would add its delay to the latest register's insertion delay: in a
# scratch run on the routed top, a BUFx2 took the crossbar partition's tap
# from 16 ps early to 8 ps late at SS. The H-tree's own long wires keep
# their routes; only the nets into and out of the new buffer are routed
# again.
proc rise_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} continue
      if {$scene ne $corner} continue
      set time [expr {[$path arrival] * 1e12}]
      set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
    }
    $paths finish
  }
  if {$arrival eq ""} {
    utl::error FLW 190 "no clock arrival at [get_full_name $pin] at $corner"
  }
  return $arrival
}
proc tap_arrivals {} {
  global block timing_corners
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach corner $timing_corners {
      dict set arrivals [$inst getName] $corner [rise_arrival [get_pins [$inst getName]/clk] $corner]
    }
  }
  return $arrivals
}
proc tap_report {title arrivals} {
  global timing_corners
  foreach corner $timing_corners {
    set values {}
    set line {}
    dict for {name corners} $arrivals {
      lappend values [dict get $corners $corner]
      lappend line [format "%s %.1f" $name [dict get $corners $corner]]
    }
    report_line [format "%s, %s: %s; spread %.1f ps" $title $corner [join $line ", "] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}
proc tap_gap {arrivals name targets} {
  set gap 0.0
  dict for {corner target} $targets {
    set gap [expr {max($gap, abs($target - [dict get $arrivals $name $corner]))}]
  }
  return $gap
}
log_step "tap balance"
set tap_delays {}
set tap_nets {}
if {$eco_round == 1} {
set arrivals [tap_arrivals]
tap_report "Taps before balance" $arrivals
set targets [dict create]
foreach corner $timing_corners {
  set latest 0.0
  dict for {name corners} $arrivals {
    set latest [expr {max($latest, [dict get $corners $corner])}]
  }
  dict set targets $corner $latest
}
# A partition's registers sit behind its tap by the mean of its view's
# clock tree arcs at SS. The tap of the partition whose registers come last
# is not delayed: there the delay would add to the latest insertion delay
# and to the port skew (in the scratch run, a BUFx8 took the crossbar
# partition's tap 15 ps later at SS).
proc view_latency {partition} {
  set arcs {}
  set file [open [partition_view $partition _ss.lib]]
  set text [read $file]
  close $file
  foreach {- kind value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text] {
    lappend arcs $value
  }
  if {![llength $arcs]} {
    utl::error FLW 191 "the view of $partition has no clock tree arcs"
  }
  return [expr {[tcl::mathop::+ {*}$arcs] / double([llength $arcs])}]
}
set behind [dict create]
dict for {name corners} $arrivals {
  set partition [[[$block findInst $name] getMaster] getName]
  dict set behind $name [expr {[dict get $corners SS] + [view_latency $partition]}]
}
set last_registers [lindex [lsort -real -stride 2 -index 1 -decreasing $behind] 0]
report_line [format "Registers behind the taps at SS: %s; latest %s" \
  [join [lmap {name value} $behind {format "%s %.1f" $name $value}] ", "] $last_registers]
set tap_delays {}
foreach name [dict keys $arrivals] {
  if {$name eq $last_registers} continue
  set before [tap_gap $arrivals $name $targets]
  if {$before < 5.0} continue
  set pin [[$block findInst $name] findITerm clk]
  set tap_net [$pin getNet]
  set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clock_tap_delay_$name]
  set delay_net [odb::dbNet_create $block clock_tap_delayed_$name]
  $delay_net setSigType CLOCK
  set driver ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  $delay setLocation {*}[$driver getLocation]
  $delay setPlacementStatus PLACED
  # The routing stage kept the tree's nets as they were built
  $tap_net setDoNotTouch 0
  $pin disconnect
  [$delay findITerm A] connect $tap_net
  [$delay findITerm Y] connect $delay_net
  $pin connect $delay_net
  set best [list $before ""]
  foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
    $delay swapMaster [$db findMaster $master]
    read_parasitics
    set now [tap_arrivals]
    set late 0
    dict for {corner target} $targets {
      if {[dict get $now $name $corner] > $target + 0.5} {
        set late 1
      }
    }
    if {$late} continue
    set gap [tap_gap $now $name $targets]
    if {$gap < [lindex $best 0]} {
      set best [list $gap $master]
    }
  }
  if {[lindex $best 1] eq ""} {
    $pin disconnect
    $pin connect $tap_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    $tap_net setDoNotTouch 1
    read_parasitics
    continue
  }
  $delay swapMaster [$db findMaster [lindex $best 1]]
  $tap_net setDoNotTouch 1
  lappend tap_delays [format "%s %s (%.1f -> %.1f ps off the latest tap)" $name [lindex $best 1] $before [lindex $best 0]]
}
read_parasitics
foreach inst [$block getInsts] {
  if {[string match clock_tap_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
report_line "Tap delay buffers: [expr {[llength $tap_delays] ? [join $tap_delays {; }] : {none}}]"
tap_report "Taps after balance" [tap_arrivals]

# Clock taps under a strap pair. A partition's clock pin on M5 that lies
# under the top's M6 straps can only be reached through the 96 nm gap
# between them, where the trunk's wide rule does not fit: the router
# shorted two tap nets to VDD there. Those nets keep the wide rule on M7
# only, at three times the minimum width and twice the minimum spacing like
# the trunk's (the kit forbids even multiples of the width).
set tap_rule [create_ndr -name clock_tap -width {M7 *3} -spacing {M7 *2}]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set tap_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set covered 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {$x1 <= [$pin xMax] && $x2 >= [$pin xMin] && $y1 <= [$pin yMax] && $y2 >= [$pin yMin]} {
      set covered 1
    }
  }
  if {$covered} {
    set net [$iterm getNet]
    assign_ndr -ndr clock_tap -net [$net getName]
    lappend tap_nets [$net getName]
  }
}
report_line "Clock taps under a strap, wide rule on M7 only: [join $tap_nets {, }]"
} else {
  foreach inst [$block getInsts] {
    if {[string match clock_tap_delay_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
  }
  tap_report "Taps as the first round left them" [tap_arrivals]
}

# The ports as sign-off times them. Sign-off loads one corner at a time, and
# the ports' budgets count from the register nearest that corner's mean
# clock latency; with SS and FF loaded together the constraints take the
# register nearest both means. On the top of commit 2c84251 this stage read
# setup at SS at -17.2 ps where sign-off read -49.1 ps on the cluster
# inputs. So the ECO reads a copy of the constraints in which the late
# budgets count from the register nearest the SS mean and the early ones
# from the register nearest the FF mean, each clock on its own, with the
# latencies that the constraints' own helper measures.
proc eco_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 204 "no mean latency of $clock at $corner"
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
    utl::error FLW 205 "no register of $clock has a latency at $corner"
  }
  report_line [format "Port budgets of %s at %s count from %s, %.1f ps off the mean of %.1f ps" $clock $corner \
    [get_full_name [lindex $best 1]] [expr {[lindex $best 0] * 1e12}] [expr {$mean * 1e12}]]
  return [list -clock $name -reference_pin [lindex $best 1]]
}
set file [open $sdc_file]
set constraints [read $file]
close $file
set edits [list \
  {set core [at_mean_arrival clk]} "set core_late \[eco_reference clk SS\]\nset core_early \[eco_reference clk FF\]" \
  {set register [at_mean_arrival clk_reg]} "set register_late \[eco_reference clk_reg SS\]\nset register_early \[eco_reference clk_reg FF\]" \
  {{*}$core -max} {{*}$core_late -max} \
  {{*}$core -min} {{*}$core_early -min} \
  {{*}$register -max} {{*}$register_late -max} \
  {{*}$register -min} {{*}$register_early -min}]
foreach {old new} $edits expected {1 1 6 6 4 4} {
  set found [regsub -all [string map {\\ \\\\ \{ \\\{ \} \\\} \[ \\\[ \] \\\] \$ \\\$ * \\*} $old] $constraints [string map {\\ \\\\ & \\&} $new] constraints]
  if {$found != $expected} {
    utl::error FLW 201 "expected $expected of '$old' in $sdc_file, found $found"
  }
}
set eco_sdc $build/$eco_output.sdc
set file [open $eco_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
read_parasitics
report_corners $report "After the tap balance, ports timed as at sign-off"

# The trunk, the H-tree and the top's clock tree stay as built
set file [open $build/cts_tree_nets.txt]
set tree_nets [split [string trim [read $file]] "\n"]
close $file
set held_nets [dict create]
foreach name $tree_nets {
  set_dont_touch [get_nets $name]
  dict set held_nets $name 1
}

# Data slew with a margin, since changed nets are only estimated here; then
# setup; then hold at both corners with scan_en free as in the earlier
# stages, last, as in the partitions' ECO. On the top of commit 114e3b0 the
# order was hold, then setup, and setup repair turned a hold buffer on the
# stem of cluster_rsp_ready[1] to SLVT (its hold branch missed by 6.8 ps at
# FF in sign-off). Holding the hold buffers back from setup repair was not
# enough: on the top of commit e4c3c2e hold repair reached +8.0 ps on all
# 1,119 endpoints, and after setup repair (107 threshold swaps, 38 cells
# sized up on shared paths) and legalization the stage read -22.4 ps at FF
# (TNS -2,878 ps). Hold repair keeps every path's setup slack, so it goes
# last.
log_step "slew repair"
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 10
set_case_analysis 0 $test_ports
log_step "setup repair"
repair_timing -setup -setup_margin 8 -repair_tns 100 -skip_buffer_removal
log_step "hold repair"
set_false_path -hold -to [get_pins -hierarchical */SE]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_case_analysis 0 $test_ports
eco_legalize
read_parasitics
report_corners $report "After repair, placement estimate on the changed nets"
tee -file $build/${eco_output}_paths.txt {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Nets to route again: the taps above, and those that eco_free_changed
# finds
foreach name $tap_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_free_changed

log_step "global route, changed nets"
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build/${eco_output}_congestion.rpt
global_connect

log_step "detailed route"
clock_rule_spacing 72
eco_detailed_route $build/$eco_output.log
eco_check_routed

write_db $build/$eco_output.odb
