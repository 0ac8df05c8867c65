# ECO on a routed partition, on its extracted parasitics: a clock balance on
# the routed tree, then data slew, setup and hold with the ports timed as at
# sign-off, then an incremental route of what changed.
#
# The routing stage repairs on global-route parasitics, where the clock
# tree's wires are estimated. On the crossbar partition's layout of commit
# d2cbf92 the port queues' registers came out 14 ps after the registers'
# mean at SS and FF (up to 29 ps at FF at sign-off), and the inputs into
# them missed hold at FF by 42.9 ps at sign-off, which the routing stage
# could not see.

source flow/settings.tcl
read_db $build/route.odb
source flow/corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
source flow/eco_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report $build/eco_report.txt
set file [open $report w]
puts $file "ECO of $design"
close $file

# Per partition. The crossbar partition's first ECO on its one-tree layout
# (commit 2080aeb) freed 30,614 nets beside its changed cells, and its
# incremental detailed route held at 4,284 markers from its eighth pass to
# its sixteenth; its routing stage had routed every net from the global
# guides to 0 markers. So that partition routes every net again, as its
# routing stage does. The same run's sign-off read 27 pins over the slew
# limit at SS (up to 355 ps: 100 um data wires and test-enable nets of the
# gate copies, at up to 11% over), so its slew repair keeps 20% of margin.
# Its port inputs take SLVT buffers for hold (see the hold repair below).
# The bank keeps RVT chains: with SLVT ones, about 800 swapped buffers and
# the longer chains crowded its port edge into 16 shorts.
set eco_settings [dict get {
  tlb_bank {reroute_all 0 slew_margin 10 input_slvt 0}
  tlb_xbar {reroute_all 1 slew_margin 20 input_slvt 1}
} $design]
dict with eco_settings {}

eco_snapshot
set ::clock_tree_built 1
eco_parasitics $build/route.spef

# Incremental global route on the routing stage's layers and reserves,
# started before any change: the router routes only the nets that change
# after the start (with the start after the clock balance, new delay
# buffers' nets were left with no wire)
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
if {!$reroute_all} {
  log_step "global route, incremental"
  global_route -start_incremental -congestion_iterations 5 -allow_congestion
}

# Balance on the routed tree. The tree stage balanced the register groups
# on placement estimates, towards the latest groups. Routed and extracted,
# the crossbar partition's port queue entries came out 14 ps after the
# registers' mean at SS and at FF (4 to 25 ps), and the inputs into them
# missed hold at FF. A hold buffer cannot mend that alone: a buffer costs
# about 2.3 times at SS what it gives at FF, and those inputs have 30 ps of
# setup slack at SS for 24 ps of hold to find at FF. So a delay buffer of the
# tree's balance is taken back where the registers below it are late at
# both corners and come nearer the mean without it, the largest gain first;
# buffers above an SRAM's clock pin stay, since they set its lead.
proc rise_latency {pin corner} {
  set times {}
  foreach side {min max} {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] || $scene ne $corner} continue
        lappend times [expr {[$path arrival] * 1e12}]
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}
# Registers and blocks below a clock net, through buffers and clock gates
proc clock_sinks_below {net} {
  set registers {}
  set blocks 0
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        incr blocks
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {$pin eq "CLK"} {
          lappend registers [$inst getName]
        }
      } elseif {$pin in {A CLK}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend stack [$out getNet]
          }
        }
      }
    }
  }
  return [list $registers $blocks]
}
proc register_latencies {} {
  global block timing_corners
  set latencies [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $pin]} continue
    set values {}
    foreach corner $timing_corners {
      lappend values [rise_latency $pin $corner]
    }
    if {"" in $values} continue
    dict set latencies [$inst getName] $values
  }
  return $latencies
}
proc latency_spread {latencies title} {
  global timing_corners
  set line $title
  foreach corner $timing_corners index {0 1} {
    set values [lmap {name pair} $latencies {lindex $pair $index}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    append line [format "; %s %.1f to %.1f ps, mean %.1f ps" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
  report_line "$line, [dict size $latencies] registers"
}

log_step "clock balance on the routed tree"
# The balance reads each register's latency, midway between early and late,
# and the setup slack inside the partition, from the constraints without
# the ports' budgets; the whole constraints are read after it, so that the
# ports' budgets count from the balanced tree
set file [open $sdc_file]
set constraints [read $file]
close $file
set found [regsub -all -line {^set_(input|output)_delay .*$} $constraints "" internal]
if {$found != 4} {
  utl::error FLW 202 "expected four port budgets in $sdc_file, found $found"
}
set internal_sdc $build/eco_internal.sdc
set file [open $internal_sdc w]
puts -nonewline $file $internal
close $file
read_sdc $internal_sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set latencies [register_latencies]
latency_spread $latencies "Register clock latency before"
set count [dict size $latencies]
set sums {0.0 0.0}
dict for {name pair} $latencies {
  set sums [lmap sum $sums value $pair {expr {$sum + $value}}]
}
# Shift of each register by the buffers taken back so far, and of the mean
set shifts [dict create]
set mean_shift {0.0 0.0}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_(balance|gate_delay)_} $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [clock_sinks_below [[$inst findITerm Y] getNet]] registers blocks
  if {$blocks || ![llength $registers]} continue
  set delay {}
  foreach corner $timing_corners {
    set in [rise_latency [get_pins $name/A] $corner]
    set out [rise_latency [get_pins $name/Y] $corner]
    if {$in eq "" || $out eq ""} break
    lappend delay [expr {$out - $in}]
  }
  if {[llength $delay] != 2} continue
  lappend candidates [list $name $registers $delay]
}
proc group_deviation {registers} {
  global latencies shifts sums count mean_shift
  set total {0.0 0.0}
  set found 0
  foreach name $registers {
    if {![dict exists $latencies $name]} continue
    set shift [expr {[dict exists $shifts $name] ? [dict get $shifts $name] : {0.0 0.0}}]
    set total [lmap sum $total value [dict get $latencies $name] moved $shift {expr {$sum + $value + $moved}}]
    incr found
  }
  if {!$found} {
    return ""
  }
  return [lmap sum $total all $sums moved $mean_shift {expr {$sum / $found - ($all / $count + $moved)}}]
}
set taken {}
for {set round 0} {$round < 4} {incr round} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate name registers delay
    if {$name in $taken} continue
    set now [group_deviation $registers]
    if {$now eq ""} continue
    set after [lmap value $now step $delay {expr {$value - $step}}]
    set before_worst [tcl::mathfunc::max {*}[lmap value $now {expr {abs($value)}}]]
    set after_worst [tcl::mathfunc::max {*}[lmap value $after {expr {abs($value)}}]]
    if {[tcl::mathfunc::min {*}$now] <= 0.0 || $after_worst > $before_worst - 2.0} continue
    lappend best [list [expr {$before_worst - $after_worst}] $candidate $now]
  }
  if {![llength $best]} break
  set removed 0
  foreach entry [lsort -real -decreasing -index 0 $best] {
    lassign $entry gain candidate
    lassign $candidate name registers delay
    # The gain is judged again, since buffers taken back in this round may
    # share registers with this one
    set now [group_deviation $registers]
    set after [lmap value $now step $delay {expr {$value - $step}}]
    if {[tcl::mathfunc::min {*}$now] <= 0.0 ||
        [tcl::mathfunc::max {*}[lmap value $after {expr {abs($value)}}]] >
        [tcl::mathfunc::max {*}[lmap value $now {expr {abs($value)}}]] - 2.0} continue
    set inst [$block findInst $name]
    set source [[$inst findITerm A] getNet]
    set sink [[$inst findITerm Y] getNet]
    foreach iterm [$sink getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $sink
    foreach register $registers {
      set shift [expr {[dict exists $shifts $register] ? [dict get $shifts $register] : {0.0 0.0}}]
      dict set shifts $register [lmap moved $shift step $delay {expr {$moved - $step}}]
    }
    set mean_shift [lmap moved $mean_shift step $delay {expr {$moved - $step * [llength $registers] / double($count)}}]
    lappend taken $name
    incr removed
  }
  report_line "Clock balance round [expr {$round + 1}]: $removed delay buffers taken back"
  if {!$removed} break
}

# A group that stays late at both corners, behind a long wire from its tree
# net, moves to the tree net nearby that reaches its clock pin nearest the
# mean. On the crossbar partition's fifth build the decision-stage
# registers' leaf buffer hung on a tree net whose driver stood 34 um away;
# that net routed over 150 um of wire (82 um estimated) and brought those
# registers 100 ps after the mean at SS.
proc leaf_groups {} {
  global block
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set reaches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set reaches 1
      }
    }
    if {$driver eq "" || !$reaches || ![regexp {^(ICG|BUF)} [[$driver getMaster] getName]]} continue
    lassign [clock_sinks_below $net] registers blocks
    if {$blocks} continue
    lappend groups [list [$driver getName] $registers]
  }
  return $groups
}
# A group may only move to a net of the same clock: one that the same clock
# gate, or the clock port, drives through buffers alone, and not one below
# its own driver. On the bank rebuilt on 2026-12-26 the move took a buffer
# below a clock gate (the gated register groups of cts_tree_bank.tcl) onto
# a free-running tree net, and the sign-off's equivalence check found 14
# entry registers whose next state no longer followed their gate's enable.
# clock_chain returns the cells met going up from a net through buffers and
# inverters, then the root: the gate or other cell that drives the chain,
# or the port, with the count of inverters on the way.
proc clock_chain {net} {
  set chain {}
  set inverters 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list $chain "port [lmap bterm [$net getBTerms] {$bterm getName}] $inverters"]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [$driver findITerm A] eq "NULL"} {
      return [list $chain "cell [$driver getName] [expr {$inverters % 2}]"]
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    lappend chain [$driver getName]
    if {[llength $chain] > 200} {
      utl::error FLW 209 "clock chain above [$net getName] longer than 200 cells"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list $chain "open [$driver getName]"]
    }
  }
}
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set arrival [lmap corner $timing_corners {rise_latency [get_pins [$inst getName]/Y] $corner}]
  if {$net eq "NULL" || "" in $arrival} continue
  lappend tree_nets [list $net [$inst getLocation] $arrival [clock_chain $net]]
}
set radius [expr {25 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach entry [leaf_groups] {
  lassign $entry name registers
  set now [group_deviation $registers]
  if {$now eq "" || [tcl::mathfunc::min {*}$now] < 20.0} continue
  set driver [$block findInst $name]
  set pin_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  set pin [$driver findITerm $pin_name]
  set current [lmap corner $timing_corners {rise_latency [get_pins $name/$pin_name] $corner}]
  if {"" in $current} continue
  lassign [$driver getLocation] x y
  set root [lindex [clock_chain [$pin getNet]] 1]
  set best ""
  foreach tree $tree_nets {
    lassign $tree net location arrival chain
    if {$net eq [$pin getNet]} continue
    if {[lindex $chain 1] ne $root || $name in [lindex $chain 0]} continue
    if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) > $radius} continue
    # 3 ps for the short wire and the added load
    set change [lmap old $current new $arrival {expr {$new + 3.0 - $old}}]
    set after [lmap value $now step $change {expr {$value + $step}}]
    set worst [tcl::mathfunc::max {*}[lmap value $after {expr {abs($value)}}]]
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $net $change]
    }
  }
  if {$best eq "" || [lindex $best 0] > [tcl::mathfunc::max {*}$now] - 10.0} continue
  lassign $best worst net change
  $pin disconnect
  $pin connect $net
  if {[lindex [clock_chain $net] 1] ne $root} {
    utl::error FLW 210 "moving $name to [$net getName] would change its clock from $root"
  }
  report_line "Late group of $name moved to [$net getName] ([llength $registers] registers, clock root $root)"
  foreach register $registers {
    set shift [expr {[dict exists $shifts $register] ? [dict get $shifts $register] : {0.0 0.0}}]
    dict set shifts $register [lmap moved_by $shift step $change {expr {$moved_by + $step}}]
  }
  set mean_shift [lmap moved_by $mean_shift step $change {expr {$moved_by + $step * [llength $registers] / double($count)}}]
  incr moved
}
report_line "Late groups moved to a nearer tree net: $moved"

# Then the other way: a register group early at both corners gets a delay
# buffer (BUFx2) in front of its clock driver, a clock gate or a buffer
# whose net reaches registers, where that brings it nearer the mean and its
# registers' outputs keep the step and 10 ps of setup slack (in a trial
# without that condition, 30 such buffers took setup inside the partition
# from -50.1 to -76.5 ps at SS). The inputs' budgets count from the mean, so
# the late port queue entries come nearer it from this side too. The step
# is the median delay of the balance's own delay buffers measured above.
# A tree without balance buffers (the bank's) gives no step, and gets none.
set steps {}
if {[llength $candidates]} {
  foreach index {0 1} {
    set values [lsort -real [lmap candidate $candidates {lindex $candidate 2 $index}]]
    lappend steps [lindex $values [expr {[llength $values] / 2}]]
  }
  report_line [format "Delay buffer step %.1f ps at SS, %.1f ps at FF" {*}$steps]
} else {
  report_line "No balance delay buffer in the tree to measure a step by, so none is added"
}
set leaf_drivers [expr {[llength $steps] ? [leaf_groups] : {}}]
set added 0
set early {}
foreach entry $leaf_drivers {
  lassign $entry name registers
  set now [group_deviation $registers]
  if {$now ne ""} {
    lappend early [list [tcl::mathfunc::max {*}$now] $name $registers]
  }
}
foreach entry [lsort -real -increasing -index 0 $early] {
  lassign $entry - name registers
  set now [group_deviation $registers]
  set after [lmap value $now step $steps {expr {$value + $step}}]
  if {[tcl::mathfunc::max {*}$now] >= 0.0 ||
      [tcl::mathfunc::max {*}[lmap value $after {expr {abs($value)}}]] >
      [tcl::mathfunc::max {*}[lmap value $now {expr {abs($value)}}]] - 2.0} continue
  set slack ""
  foreach register $registers {
    foreach pin [get_pins -quiet "$register/Q*"] {
      set value [get_property $pin slack_max]
      if {$value ne "INF" && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
  }
  if {$slack ne "" && $slack < [lindex $steps 0] + 10.0} continue
  set driver [$block findInst $name]
  set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set source [$pin getNet]
  set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clock_eco_delay_${added}_buffer]
  set delay_net [odb::dbNet_create $block clock_eco_delay_$added]
  $delay_net setSigType CLOCK
  $delay setLocation {*}[$driver getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $delay_net
  $pin disconnect
  $pin connect $delay_net
  foreach register $registers {
    set shift [expr {[dict exists $shifts $register] ? [dict get $shifts $register] : {0.0 0.0}}]
    dict set shifts $register [lmap moved $shift step $steps {expr {$moved + $step}}]
  }
  set mean_shift [lmap moved $mean_shift step $steps {expr {$moved + $step * [llength $registers] / double($count)}}]
  incr added
}
report_line "Delay buffers added in front of early groups: $added"
eco_parasitics $build/route.spef
sta::worst_slack_cmd max
latency_spread [register_latencies] "Register clock latency after [llength $taken] delay buffers taken back and $added added"

# The ports as sign-off times them. Sign-off loads one corner at a time, and
# the ports' budgets count from the register nearest that corner's mean
# clock latency. With SS and FF loaded together, the constraints take the
# register nearest both means: on the crossbar partition's layout of commit
# d2cbf92 that register sat about 19 ps later at FF than sign-off's, and the
# flow read input hold at -23.7 ps where sign-off read -42.9 ps. So the ECO
# reads a copy of the constraints in which the late budgets count from the
# register nearest the SS mean and the early ones from the register nearest
# the FF mean, as in sign-off's SS and FF sessions.
proc eco_reference {clock corner} {
  set_propagated_clock [get_clocks $clock]
  sta::worst_slack_cmd max
  set best ""
  set latencies [register_latencies]
  set index [lsearch $::timing_corners $corner]
  set values [lmap {name pair} $latencies {lindex $pair $index}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  foreach name [lsort [dict keys $latencies]] {
    set off [expr {abs([lindex [dict get $latencies $name] $index] - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $name]
    }
  }
  report_line [format "Port budgets at %s count from %s, %.1f ps off the mean of %.1f ps" $corner [lindex $best 1] [lindex $best 0] $mean]
  return [list -clock $clock -reference_pin [get_pins "[lindex $best 1]/CLK"]]
}
set file [open $sdc_file]
set constraints [read $file]
close $file
set edits [list \
  {set outside [at_mean_arrival clk]} "set outside_late \[eco_reference clk SS\]\nset outside_early \[eco_reference clk FF\]" \
  {{*}$outside -max} {{*}$outside_late -max} \
  {{*}$outside -min} {{*}$outside_early -min}]
foreach {old new} $edits expected {1 2 2} {
  set found [regsub -all [string map {\\ \\\\ \{ \\\{ \} \\\} \[ \\\[ \] \\\] \$ \\\$ * \\*} $old] $constraints [string map {\\ \\\\ & \\&} $new] constraints]
  if {$found != $expected} {
    utl::error FLW 201 "expected $expected of '$old' in $sdc_file, found $found"
  }
}
set eco_sdc $build/eco.sdc
set file [open $eco_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $eco_sdc
report_corners $report "After the clock balance, placement estimate on the changed nets, ports timed as at sign-off"

# The clock tree keeps its cells and wires
set held_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set held_nets [$net getName] 1
    set_dont_touch [get_nets [$net getName]]
  }
}
report_line "Clock nets held: [dict size $held_nets]"

# Data slew with a margin, since changed nets are only estimated here; then
# setup, as in the routing stage; then hold at both corners with scan_en
# free as in the earlier stages, last, so that setup repair cannot speed up
# a hold buffer again (in a first trial it swapped input hold buffers to
# SLVT). Hold keeps 6 ps of margin like the threshold swaps after it.
set test_ports [get_ports -quiet {scan_en test_mode}]
log_step "slew repair"
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin
set_case_analysis 0 $test_ports
log_step "setup repair"
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
log_step "hold repair"
set_false_path -hold -to [get_pins -hierarchical */SE]
unset_case_analysis $test_ports

# Port inputs of the crossbar partition. Their budgets leave a window: at
# least about 48 ps of path at FF for hold (the -20 ps early budget, the
# uncertainty, the hold time and the derate on both clock paths), at most
# about 157 ps at SS for setup, less where a port register sits off the
# mean. A buffer's delay at SS over its delay at FF is 1.67 in SLVT, 1.76
# in LVT and 1.90 in RVT (BUFx2, 10 ps slew, 2.9 fF, the kit's Liberty), so
# a chain that finds its hold in SLVT takes about 12% less of the setup
# window than one in RVT. On the run of commit ab3c629, 147 of the 200
# hold endpoints left after the repair had under 30 ps of setup slack, on
# chains of RVT and LVT buffers. So every buffer between a data input and
# its registers goes to SLVT, and hold repair inserts SLVT buffers only.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_room 30.0
if {$input_slvt} {
  set swapped 0
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {scan_en test_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set stack [list $net]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t)_(L|R|SL)$} $master -> stem] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {![string match *_SL $master]} {
          set slvt [$db findMaster ${stem}_SL]
          if {$slvt ne "NULL"} {
            $inst swapMaster $slvt
            incr swapped
          }
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend stack $out
        }
      }
    }
  }
  report_line "Port input buffers to SLVT: $swapped of [dict size $seen]"
  set other_buffers [get_lib_cells -quiet {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R}]
  set_dont_use $other_buffers
  repair_timing -hold -hold_margin 6 -max_buffer_percent 20
  unset_dont_use $other_buffers
  set_dont_use $dont_use_cells
  # An SLVT BUFx2 takes about 22 ps at SS with the derate, against 26 ps
  set hold_buffer BUFx2_ASAP7_75t_SL
  set hold_room 26.0
} else {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 20
}

# repair_timing -hold can leave a few endpoints (RSZ-0064): the bank's ECO
# left scan_in[2] into a register's SI at -0.1 ps at FF. Each endpoint still
# under 0 ps gets a BUFx2 ahead of its pin, named as the repair names its
# hold buffers, where the pin's setup slack keeps 30 ps after it (an LVT
# one), or 26 ps (an SLVT one, where the port inputs take SLVT).
set hold_index 0
foreach inst [$block getInsts] {
  if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
    set hold_index [expr {max($hold_index, $number + 1)}]
  }
}
# The endpoints are read first: a path end does not outlive a change to the
# netlist
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  if {![dict exists $hold_ends $name]} {
    dict set hold_ends $name [list $pin [get_property $path_end slack]]
  }
}
dict for {name entry} $hold_ends {
  lassign $entry pin slack
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < $hold_room} {
    # No room for a buffer: the first SLVT buffer up the pin's chain of
    # buffers goes to LVT, a few ps at FF
    set swapped ""
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && $swapped eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set master [[$driver getMaster] getName]
      if {[string match *_SL $master]} {
        set lvt [$db findMaster [string range $master 0 end-3]_L]
        if {$lvt ne "NULL"} {
          $driver swapMaster $lvt
          set swapped "[$driver getName] $master to [$lvt getName]"
        }
      }
      set net [[$driver findITerm A] getNet]
    }
    report_line [format "Hold at %s left: %.1f ps, setup slack %.1f ps, no room for a buffer; %s" $name $slack $setup \
      [expr {$swapped eq "" ? "no SLVT buffer up its chain" : "swapped $swapped"}]]
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell $hold_buffer -net $net -load_pins [list $pin] \
    -buffer_name hold$hold_index -net_name hold_net_$hold_index
  report_line [format "Hold at %s left by the repair (%.1f ps): %s hold%d ahead of it" $name $slack $hold_buffer $hold_index]
  incr hold_index
}
set_case_analysis 0 $test_ports
eco_legalize
eco_parasitics $build/route.spef
report_corners $report "After repair, placement estimate on the changed nets"
tee -file $build/eco_paths.txt {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
report_line "New cells: $new_cells"

set congestion_report $build/eco_congestion.rpt
file delete -force $congestion_report
if {$reroute_all} {
  # Every signal net loses its wires and is routed again from a new global
  # route, as in the routing stage. The clock tree keeps its routed wires
  # where neither its pins nor its cells changed: routed again among the
  # new hold buffers, a gate copy's net in the table came out at 25.4 fF
  # against 19.6 fF, and 220 register clock pins went over the 60 ps clock
  # slew limit at TT (third build, commit 582f10e).
  set rerouted 0
  set clock_kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $held_nets $name] && [dict exists $::pins_before $name]
        && [dict get $::pins_before $name] eq [net_pins $net]} {
      set changed 0
      foreach iterm [$net getITerms] {
        if {[eco_changed_cell [$iterm getInst]]} {
          set changed 1
          break
        }
      }
      if {!$changed} {
        incr clock_kept
        continue
      }
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  report_line "Nets routed again: $rerouted, clock nets kept as routed: $clock_kept"
  log_step "global route, every net"
  global_route -congestion_report_file $congestion_report -congestion_iterations 30 -allow_congestion -verbose
  # Overflow stops the stage, as in the routing stage
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set congested [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    if {$congested} {
      utl::error FLW 204 "global route left $congested congested grid cells, see $congestion_report"
    }
  }
  # The new global route gives nets other topologies than the repairs above
  # were judged on. On the third crossbar build (commit b0e5f35) 64 nets came
  # out over 10 fF heavier after the new route, the answer compare's fill
  # key among them (25.5 to 45.2 fF, 738 ps of slew at its far pins), and
  # setup read -234.3 ps at SS after routing against -73.8 ps here. So the
  # new routes get the routing stage's repair on their own parasitics before
  # detailed routing: slew, setup, then hold at both corners with scan_en
  # free and, where the port inputs take SLVT, SLVT hold buffers only.
  estimate_parasitics -global_routing
  report_corners $report "New global route of every net, before its repair"
  log_step "repair on the new global route"
  file delete -force $congestion_report
  global_route -start_incremental -congestion_iterations 2 -allow_congestion
  unset_case_analysis $test_ports
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  unset_case_analysis $test_ports
  estimate_parasitics -global_routing
  if {$input_slvt} {
    set_dont_use $other_buffers
  }
  repair_timing -hold -hold_margin 6 -max_buffer_percent 20
  if {$input_slvt} {
    unset_dont_use $other_buffers
  }
  set_dont_use $dont_use_cells
  set_case_analysis 0 $test_ports
  eco_legalize
  global_route -end_incremental -congestion_iterations 2 -allow_congestion \
    -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  report_corners $report "New global route, after its repair"
  tee -file $build/eco_global_paths.txt {
    report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set congested [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
    if {$congested} {
      utl::error FLW 205 "repair on the new global route left $congested congested grid cells, see $congestion_report"
    }
  }
} else {
  eco_free_changed
  log_step "global route, changed nets"
  global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $congestion_report
}
global_connect

# Antennas on the new wires, by jumpers as in the routing stage
check_antennas -report_file $build/eco_antennas_global.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3 -jumper_only
  global_connect
}

log_step "detailed route"
eco_detailed_route $build/eco.log
eco_check_routed
check_antennas -report_file $build/eco_antennas.rpt
report_line "Antenna violations after detailed route: [ant::antenna_violation_count]"

estimate_parasitics -placement
write_db $build/eco.odb
