# SRAM clock taps of a routed partition, trimmed on its extracted parasitics,
# then an incremental route of the trimmed buffers' nets.
#
# The tree stage sets the spine and the taps on placement estimates, 45 ps
# ahead of the mean of each SRAM's driving registers at SS, in the middle of
# the plan's 30 to 50 ps window (Clock and reset structure). Routed, the
# bank's SRAM clocks came out later than estimated, and by different amounts:
# on the bank of commit 578c22b the tag SRAM led its drivers by 26.2 ps at SS
# (37.5 ps estimated), and each way SRAM was clocked 0.1 to 2.4 ps after its
# earliest driving register at FF. This stage measures every SRAM's lead on
# the routed wires and chooses the spine's and the taps' sizes again, and
# where a tap at its strongest still leads by too little, feeds it from the
# spine's input, one buffer earlier.

source flow/settings.tcl

# Extraction of a database in a process of its own (flow/extract_db.tcl)
proc extract_apart {database spef} {
  exec env EXTRACT_IN=$database EXTRACT_OUT=$spef openroad -no_init -exit flow/extract_db.tcl >@ stdout 2>@ stderr
}
extract_apart eco.odb taps_before.spef
read_db $build/eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
source flow/eco_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report $build/taps_report.txt
set file [open $report w]
puts $file "SRAM clock taps of $design, on the extracted parasitics of the routed database"
close $file

# Window of the lead at SS, its aim, and the least that the earliest driving
# register at FF must come after its SRAM's clock
set lead_low 30.0
set lead_high 50.0
set lead_aim 40.0
set ff_margin 2.0

proc clock_arrival {pin corner {side max}} {
  sta::worst_slack_cmd max
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} continue
      if {$scene ne $corner} continue
      set time [expr {[$path arrival] * 1e12}]
      set arrival [expr {$arrival eq "" ? $time : ($side eq "max" ? max($arrival, $time) : min($arrival, $time))}]
    }
    $paths finish
  }
  if {$arrival eq ""} {
    utl::error FLW 140 "no clock arrival at [get_full_name $pin] at $corner"
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that drive an SRAM's inputs, by their clock pins
proc sram_drivers {sram} {
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set drivers {}
  foreach inst [get_fanin -to $inputs -startpoints_only -only_cells] {
    set pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {[llength $pin]} {
      lappend drivers $pin
    }
  }
  return $drivers
}

# The SRAMs, their taps and driving registers, as the tree stage built them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  utl::error FLW 141 "$design has no SRAM"
}
set spine [$block findInst sram_clock_spine_buffer]
if {$spine eq "NULL"} {
  utl::error FLW 142 "$design has no SRAM clock spine"
}
set spine_net [[$spine findITerm Y] getNet]
set spine_source [[$spine findITerm A] getNet]
set taps {}
set drivers {}
foreach sram $srams {
  set tap_net [[$sram findITerm clk] getNet]
  set tap ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq "" || ![string match sram_clock_tap_* [$tap getName]]} {
    utl::error FLW 143 "the clock of [$sram getName] comes from no SRAM clock tap"
  }
  lappend taps $tap
  lappend drivers [sram_drivers $sram]
}

proc leads {} {
  global srams driver_ss driver_ff
  set result {}
  foreach sram $srams ss $driver_ss ff $driver_ff {
    set pin [get_pins "[$sram getName]/clk"]
    lappend result [list [expr {$ss - [clock_arrival $pin SS]}] [expr {$ff - [clock_arrival $pin FF]}]]
  }
  return $result
}
# Distance from the aim, with every lead outside the window or without its
# room at FF counted a hundred times over
proc leads_error {} {
  global lead_low lead_high lead_aim ff_margin
  set error 0.0
  foreach lead [leads] {
    lassign $lead ss ff
    set miss [expr {max(0.0, $lead_low - $ss) + max(0.0, $ss - $lead_high) + max(0.0, $ff_margin - $ff)}]
    set error [expr {$error + ($ss - $lead_aim) * ($ss - $lead_aim) + 100.0 * $miss * $miss}]
  }
  return $error
}
proc report_leads {title} {
  global srams taps spine
  report_line "$title (spine [[$spine getMaster] getName])"
  report_line [format "  %-34s %-24s %-18s %9s %9s" SRAM tap "fed from" "lead SS" "room FF"]
  foreach sram $srams tap $taps lead [leads] {
    report_line [format "  %-34s %-24s %-18s %9.1f %9.1f" [$sram getName] [[$tap getMaster] getName] \
      [[[$tap findITerm A] getNet] getName] {*}$lead]
  }
}

# Parasitics: every net's from its routed wires (extracted above); a net
# whose pins change below is estimated from placement
eco_snapshot
# Clock nets keep their wires unless a cell on them changes
set held_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set held_nets [$net getName] 1
  }
}
eco_parasitics $build/taps_before.spef
# The constraints are read on the routed parasitics: the port budgets count
# from the registers' mean clock arrival, measured as they are read
read_sdc $sdc_file

# Lead of each SRAM at SS (mean driver arrival less the SRAM's clock) and
# room at FF (earliest driver arrival less the SRAM's clock), late arrivals
# of the rising edge with the SDC's derates, as the plan's targets are read
# (scripts/clock_targets.tcl). The driving
# registers' clocks do not change here, so their arrivals are read once.
set driver_ss {}
set driver_ff {}
foreach pins $drivers {
  lappend driver_ss [mean [lmap pin $pins {clock_arrival $pin SS}]]
  lappend driver_ff [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin FF}]]
}
report_leads "Before the trim"

# Incremental global route, started before any change, on the routing
# stage's layers and reserves
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
global_route -start_incremental -congestion_iterations 5 -allow_congestion

# Sizes keep every net's pins, so their leads are read on the extracted
# wires. The spine's size moves every SRAM; for each spine size, each tap
# takes the size that brings the whole set nearest the aim, in up to three
# rounds, since a tap's input load moves the others through the spine.
set spine_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tap_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc choose_taps {} {
  global taps tap_sizes db
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach tap $taps {
      set before [[$tap getMaster] getName]
      set best ""
      foreach size $tap_sizes {
        $tap swapMaster [$db findMaster $size]
        set error [leads_error]
        if {$best eq "" || $error < [lindex $best 1]} {
          set best [list $size $error]
        }
      }
      $tap swapMaster [$db findMaster [lindex $best 0]]
      if {[lindex $best 0] ne $before} {
        set changed 1
      }
    }
    if {!$changed} break
  }
  return [leads_error]
}
set start [list [[$spine getMaster] getName] [lmap tap $taps {[$tap getMaster] getName}] [leads_error]]
set best $start
foreach size $spine_sizes {
  $spine swapMaster [$db findMaster $size]
  set error [choose_taps]
  if {$error < [lindex $best 2]} {
    set best [list $size [lmap tap $taps {[$tap getMaster] getName}] $error]
  }
}
lassign $best spine_size tap_masters
$spine swapMaster [$db findMaster $spine_size]
foreach tap $taps master $tap_masters {
  $tap swapMaster [$db findMaster $master]
}

# A tap whose SRAM still leads by less than the window at its strongest size
# takes the spine's input instead, and its size is chosen again; its net and
# the spine's input net are then estimated from placement
foreach sram $srams tap $taps {
  set lead [lindex [leads] [lsearch $srams $sram]]
  if {[lindex $lead 0] >= $lead_low} continue
  set before [list [[$tap getMaster] getName] [[$tap findITerm A] getNet]]
  set before_error [leads_error]
  # The tree stage marks its clock nets dont_touch
  set held [list [[$tap findITerm A] getNet] $spine_source]
  foreach net $held {
    $net setDoNotTouch 0
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $spine_source
  eco_parasitics $build/taps_before.spef
  set best ""
  foreach size $tap_sizes {
    $tap swapMaster [$db findMaster $size]
    set error [leads_error]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $size $error]
    }
  }
  if {[lindex $best 1] < $before_error} {
    $tap swapMaster [$db findMaster [lindex $best 0]]
  } else {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [lindex $before 1]
    $tap swapMaster [$db findMaster [lindex $before 0]]
    eco_parasitics $build/taps_before.spef
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
}
report_leads "After the trim, placement estimate on nets whose pins changed"

# Legal rows for the resized buffers only, then the nets of every changed
# cell and of its neighbours routed again
set changed_cells [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {eco_changed_cell $inst}] 0]]
report_line "Cells changed: $changed_cells"
eco_legalize
eco_free_changed
global_route -end_incremental -congestion_iterations 5 -allow_congestion
global_connect
check_antennas -report_file $build/taps_antennas_global.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3 -jumper_only
  global_connect
}
eco_detailed_route $build/taps.log
eco_check_routed
check_antennas -report_file $build/taps_antennas.rpt
report_line "Antenna violations after detailed route: [ant::antenna_violation_count]"
if {[ant::antenna_violation_count] > 0} {
  utl::error FLW 144 "[ant::antenna_violation_count] antenna violations after the detailed route"
}

estimate_parasitics -placement
write_db $build/taps.odb

# The leads on the new wires
extract_apart taps.odb taps_after.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/taps_after.spef
}
report_leads "Routed and extracted after the trim"
report_corners $report "Routed and extracted after the trim"
