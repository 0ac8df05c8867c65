# Clock tree from the clock pin, SRAM clocks hung on the register tree ahead
# of the registers that drive them, then setup and hold repair at both
# corners

source flow/settings.tcl
read_db $build/scan.odb
source flow/corners.tcl
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# The platform's clock wire is about 51 ohm/um, while the tree runs on M5 at
# about 19, so the tree is estimated on M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $build/cts_report.txt
set file [open $report w]
puts $file "Clock tree of $design"
close $file

# Rising clock arrival at a pin at one corner, late or early, in ps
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
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc flop_clock_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend pins [get_pins -quiet "[$inst getName]/CLK"]
    }
  }
  return $pins
}

# The constraints drive the clock port through a cell, so insertion is given
# from the clock source and from the pin, where the root buffers' inputs are
proc tree_report {title} {
  global report timing_corners block
  set pins [flop_clock_pins]
  set file [open $report a]
  puts $file $title
  foreach corner $timing_corners {
    set latest 0.0
    set earliest 1e9
    foreach pin $pins {
      set late [clock_arrival $pin $corner max]
      set early [clock_arrival $pin $corner min]
      if {$late eq ""} continue
      set latest [expr {max($latest, $late)}]
      set earliest [expr {min($earliest, $early)}]
    }
    set at_pin 1e9
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      set at_pin [expr {min($at_pin, [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner])}]
    }
    puts $file [format "  %s: insertion delay %.1f ps from the source, %.1f ps from the pin (at %.1f ps); earliest register %.1f ps, skew %.1f ps over %d registers" \
      $corner $latest [expr {$latest - $at_pin}] $at_pin $earliest [expr {$latest - $earliest}] [llength $pins]]
  }
  close $file
}

# A buffer and the net that it drives; the netlist readers refuse a cell
# and a net of one name
proc root_buffer {name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points {object x y} in k groups by place, nearest centre first
proc kmeans {points count} {
  set ordered [lsort -integer -index 1 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $ordered [expr {int(($k + 0.5) * [llength $ordered] / $count)}]] 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point - x y
      set nearest 0
      set best 1e18
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $k
        }
      }
      lset members $nearest [concat [lindex $members $nearest] [list $point]]
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {![llength $group]} continue
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      lset centres $k [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return $members
}

# Registers that drive an SRAM's inputs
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

# Mean arrival of the registers below a gate, through its buffers
proc gated_mean {gate corner} {
  set arrivals {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend arrivals [clock_arrival [get_pins "[$inst getName]/CLK"] $corner]
      }
    }
  }
  return [mean $arrivals]
}

# Copies of a clock gate, one for each group of its registers, at the
# group's centre and driving that group directly; the gate itself serves
# the first group. Returns the new copies.
proc gate_copies {gate members gate_master gate_index} {
  global block
  set clones {}
  set count [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} continue
    set copy $gate
    if {$k > 0} {
      set copy [odb::dbInst_create $block $gate_master "gated_clone_${gate_index}_$k"]
      foreach pin {ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set copy_net [odb::dbNet_create $block "gated_clock_${gate_index}_$k"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      lappend clones $copy
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    if {$k > 0} {
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect [[$copy findITerm GCLK] getNet]
      }
    }
  }
  return $clones
}

# Margin of a gate's enable over its clock-gating check, against the mean
# register arrival
proc enable_slack {gate} {
  global free_mean
  sta::worst_slack_cmd max
  return [expr {[get_property [get_pins "[$gate getName]/ENA"] slack_max] - $free_mean}]
}

# Sinks off the tree. The tree builder puts SRAMs and clock gates on a macro
# tree of their own and ends each gated branch three buffers deep, which
# clocked the gated registers 160 ps after the free-running ones. So the
# SRAMs and the gates are taken off the clock net here, and the level's tree
# script (flow/cts_tree_bank.tcl, flow/cts_tree_xbar.tcl) hangs the gates
# back on; the SRAMs follow on a spine of their own (below).
set srams {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clock_net [[$block findBTerm clk] getNet]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}


# The clock port drives root buffers and nothing else (the register tree's,
# and the SRAM clocks'; in the bank the gates' feed too). They sit beside the
# port's pin, or straight below an SRAM's lower edge, outside its halo,
# should the pin lie over one. Long wires straight from the port read far
# too fast here with an ideal driver, and far too slow at global route.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [$pin_box xMin]
set root_y [$pin_box yMin]
foreach inst $srams {
  set box [$inst getBBox]
  if {$root_x >= [$box xMin] && $root_x <= [$box xMax] && $root_y >= [$box yMin] && $root_y <= [$box yMax]} {
    set row_step [expr {round($row_height * $dbu)}]
    set root_y [expr {[$box yMin] - round($macro_halo * $dbu) - 2 * $row_step}]
  }
}

# The register tree and the clock gates, by level
source flow/cts_tree_[expr {$design eq "tlb_xbar" ? "xbar" : "bank"}].tcl

# Late enables are found and given their delay buffers in batches, one timing
# update for every round over all gates: one update for each gate took 96
# minutes for the crossbar partition's 159 gates. An enable that misses by
# 80 ps or more is left to timing repair, since two delay buffers cannot win
# it back and would only move the gate's registers off the mean.
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set gate_stages [dict create]
foreach gate $gates {
  dict set gate_stages $gate 0
}
for {set stage 0} {$stage < 2} {incr stage} {
  set late {}
  foreach gate $gates {
    set slack [enable_slack $gate]
    if {$slack < -25.0 && $slack > -80.0} {
      lappend late $gate
    }
  }
  if {![llength $late]} break
  foreach gate $late {
    set gate_index [lsearch $gates $gate]
    set clock_pin [$gate findITerm CLK]
    lassign [centre $gate] x y
    set delay [odb::dbInst_create $block $delay_master "clock_gate_delay_${gate_index}_$stage"]
    set delay_net [odb::dbNet_create $block "clock_gate_delayed_${gate_index}_$stage"]
    $delay_net setSigType CLOCK
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$clock_pin getNet]
    [$delay findITerm Y] connect $delay_net
    $clock_pin disconnect
    $clock_pin connect $delay_net
    dict incr gate_stages $gate
  }
  estimate_parasitics -placement
  utl::info FLW 123 "[llength $late] clock gates given a delay buffer in round [expr {$stage + 1}]"
}
foreach gate $gates {
  utl::info FLW 122 [format "%s through %d delay buffers, its registers %.1f ps off the free-running mean, enable slack %.1f ps" \
    [$gate getName] [dict get $gate_stages $gate] [expr {[gated_mean $gate SS] - $free_mean}] [enable_slack $gate]]
}
detailed_placement
estimate_parasitics -placement

# Balance of the crossbar partition's registers at both corners. Its free
# tree spreads over some 55 ps, the gates with a trunk and leaves come about
# 40 ps after the cloned ones, and a register tree balanced at SS alone was
# 50 ps apart at FF, where the ports' hold budgets count from the mean port
# register. Every net that clocks registers is a group: its driver (a leaf
# buffer of the tree or of a gate, or a cloned gate) gets delay buffers
# ahead of it, one a round, while a buffer brings the group's mean nearer
# the target at its worse corner. The target at each corner is the
# register-weighted 90th percentile of the group means before balancing,
# since groups can only be delayed; held fixed, since a target taken afresh
# each round climbed with the groups that overshot it (from 295 to 314 ps at
# SS in six rounds). The bank's tree met its skew without this step, and its
# sign-off stands on that tree, so the step runs in the crossbar partition.
proc clock_groups {} {
  global clock_net
  set groups {}
  set pending [list $clock_net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers [get_pins "[$inst getName]/CLK"]
      }
    }
    if {[llength $registers]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lappend groups [list $driver $registers]
    }
  }
  return $groups
}

proc group_means {groups corner} {
  set means {}
  foreach group $groups {
    set values {}
    foreach pin [lindex $group 1] {
      lappend values [clock_arrival $pin $corner]
    }
    lappend means [mean $values]
  }
  return $means
}

# Register-weighted percentile of the group means
proc weighted_percentile {groups means fraction} {
  set pairs {}
  set total 0
  foreach group $groups value $means {
    set count [llength [lindex $group 1]]
    lappend pairs [list $value $count]
    incr total $count
  }
  set seen 0
  foreach pair [lsort -real -index 0 $pairs] {
    incr seen [lindex $pair 1]
    if {$seen >= $fraction * $total} {
      return [lindex $pair 0]
    }
  }
  return [lindex [lsort -real -index 0 $pairs] end 0]
}

proc group_report {title groups} {
  global report
  set file [open $report a]
  puts $file $title
  foreach corner {SS FF} {
    set values {}
    foreach group $groups mean [group_means $groups $corner] {
      foreach pin [lindex $group 1] {
        lappend values [clock_arrival $pin $corner]
      }
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    puts $file [format "  %s: %d groups, %d registers, earliest %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, latest %.1f ps" \
      $corner [llength $groups] $count [lindex $sorted 0] [lindex $sorted [expr {int(0.05 * $count)}]] [mean $sorted] \
      [lindex $sorted [expr {int(0.95 * $count)}]] [lindex $sorted end]]
  }
  close $file
}

proc delay_driver {driver name} {
  global block db
  set master [[$driver getMaster] getName]
  set pin [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  set source [$pin getNet]
  set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
}

if {$design eq "tlb_xbar"} {
  log_step "register balance"
  set groups [clock_groups]
  group_report "Register groups before balancing" $groups
  set balance_tolerance 5.0
  set step {SS 16.0 FF 10.0}
  set balance_cells 0
  set target_ss [weighted_percentile $groups [group_means $groups SS] 0.9]
  set target_ff [weighted_percentile $groups [group_means $groups FF] 0.9]
  for {set round 0} {$round < 8} {incr round} {
    set means_ss [group_means $groups SS]
    set means_ff [group_means $groups FF]
    set delayed {}
    foreach group $groups ss $means_ss ff $means_ff {
      set early_ss [expr {$target_ss - $ss}]
      set early_ff [expr {$target_ff - $ff}]
      set now [expr {max(abs($early_ss), abs($early_ff))}]
      set after [expr {max(abs($early_ss - [dict get $step SS]), abs($early_ff - [dict get $step FF]))}]
      if {$now > $balance_tolerance && $after < $now - 2.0} {
        delay_driver [lindex $group 0] clock_balance_$balance_cells
        incr balance_cells
        lappend delayed [list [lindex $group 0] $ss $ff]
      }
    }
    utl::info FLW 124 [format "balance round %d: targets %.1f ps at SS and %.1f ps at FF, %d groups delayed" \
      [expr {$round + 1}] $target_ss $target_ff [llength $delayed]]
    if {![llength $delayed]} break
    detailed_placement
    estimate_parasitics -placement
    set groups [clock_groups]
    # The step that a delay buffer gave, measured on the delayed groups
    set shift_ss {}
    set shift_ff {}
    set by_driver [dict create]
    foreach group $groups ss [group_means $groups SS] ff [group_means $groups FF] {
      dict set by_driver [lindex $group 0] [list $ss $ff]
    }
    foreach entry $delayed {
      lassign $entry driver ss ff
      if {[dict exists $by_driver $driver]} {
        lassign [dict get $by_driver $driver] new_ss new_ff
        lappend shift_ss [expr {$new_ss - $ss}]
        lappend shift_ff [expr {$new_ff - $ff}]
      }
    }
    if {[llength $shift_ss]} {
      set step [list SS [mean $shift_ss] FF [mean $shift_ff]]
      utl::info FLW 125 [format "a delay buffer moved its group by %.1f ps at SS and %.1f ps at FF" [mean $shift_ss] [mean $shift_ff]]
    }
  }
  group_report [format "Register groups after balancing (%d delay buffers, targets %.1f ps at SS and %.1f ps at FF)" $balance_cells $target_ss $target_ff] $groups
}

# SRAM clocks. The SRAMs' clock pins lie in a row at their far end, some
# 80 um from the registers and their tree, and a tree net stretched there
# arrived 100 ps late. So one spine buffer in the middle of the row drives a
# tap buffer beside each pin. The spine has its own root at the clock pin, so
# the register tree's arrivals stay where they were measured; its size, up
# to two delay buffers ahead of it, and each tap's size and source bring the
# SRAMs nearest the offset ahead of the mean of their drivers.
log_step "SRAM clocks"
# The routed SRAM clock nets came out about 10 ps slower than their
# placement estimate, so the tree aims 5 ps above the middle of the 30 to
# 50 ps window
set sram_offset 45.0
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]
set spine_master [$db findMaster BUFx16f_ASAP7_75t_L]
set spine_net [odb::dbNet_create $block "sram_clock_spine"]
$spine_net setSigType CLOCK
set spine [odb::dbInst_create $block $spine_master "sram_clock_spine_buffer"]
[$spine findITerm Y] connect $spine_net
set sum_x 0
set sum_y 0
set driver_means {}
foreach sram $srams {
  set index [lsearch $srams $sram]
  set clock_pin [$sram findITerm clk]
  set box [$clock_pin getBBox]
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_$index"]
  $tap_net setSigType CLOCK
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $spine_net
  [$tap findITerm Y] connect $tap_net
  $clock_pin connect $tap_net
  set driver_arrivals {}
  foreach pin [sram_drivers $sram] {
    lappend driver_arrivals [clock_arrival $pin SS]
  }
  lappend driver_means [mean $driver_arrivals]
}
set x [expr {$sum_x / [llength $srams]}]
set y [expr {$sum_y / [llength $srams]}]
$spine setLocation $x $y
$spine setPlacementStatus PLACED

proc sram_ahead {} {
  global srams driver_means
  set aheads {}
  foreach sram $srams driver_mean $driver_means {
    lappend aheads [expr {$driver_mean - [clock_arrival [get_pins "[$sram getName]/clk"] SS]}]
  }
  return $aheads
}

proc driver_means {} {
  global srams
  set means {}
  foreach sram $srams {
    set arrivals {}
    foreach pin [sram_drivers $sram] {
      lappend arrivals [clock_arrival $pin SS]
    }
    lappend means [mean $arrivals]
  }
  return $means
}

# Registers held back behind the SRAMs. The SRAM clock climbs 85 um to the
# far end of the row, so even its fastest form (the strongest spine and
# taps) can lead the drivers by less than the offset; in the bank it led the
# subentry SRAMs' drivers by 21 to 28 ps. A buffer between the clock port and
# both register roots (the tree and the gates' feed) then delays every
# register alike, of the size that leaves the least-leading SRAM 5 ps above
# the offset, so that the search below has room on both sides.
$spine swapMaster $spine_master
[$spine findITerm A] connect $sram_root_net
foreach sram $srams {
  [$block findInst "sram_clock_tap_[lsearch $srams $sram]"] swapMaster [$db findMaster BUFx16f_ASAP7_75t_L]
}
estimate_parasitics -placement
set fastest [tcl::mathfunc::min {*}[sram_ahead]]
set register_delay "none"
if {$fastest < $sram_offset} {
  set register_root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clock_register_root]
  set register_net [odb::dbNet_create $block clock_register]
  $register_net setSigType CLOCK
  $register_root setLocation [expr {$root_x + round(4.0 * $dbu)}] $root_y
  $register_root setPlacementStatus PLACED
  [$register_root findITerm Y] connect $register_net
  foreach inst $register_roots {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $register_net
  }
  [$register_root findITerm A] connect $clock_net
  set best ""
  foreach size {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    $register_root swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set driver_means [driver_means]
    set least [tcl::mathfunc::min {*}[sram_ahead]]
    if {$best eq "" || abs($least - $sram_offset - 5.0) < abs([lindex $best 1] - $sram_offset - 5.0)} {
      set best [list $size $least]
    }
  }
  $register_root swapMaster [$db findMaster [lindex $best 0]]
  set register_delay [lindex $best 0]
  estimate_parasitics -placement
}
set driver_means [driver_means]
set file [open $report a]
puts $file [format "SRAMs at their fastest %.1f ps ahead of their drivers at least; registers held back by %s, now %s ps" \
  $fastest $register_delay [lmap value [sram_ahead] {format %.1f $value}]]
close $file

# Delay buffers ahead of the spine trim its arrival. The crossbar
# partition's balanced registers come 177 ps after its SRAM's fastest clock,
# so it may take up to eight.
set delay_limit [expr {$design eq "tlb_xbar" ? 8 : 2}]
set delays {}
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set stage 0} {$stage < $delay_limit} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master "sram_clock_delay_$stage"]
  set delay_net [odb::dbNet_create $block "sram_clock_delayed_$stage"]
  $delay_net setSigType CLOCK
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm Y] connect $delay_net
  lappend delays $delay
}

proc feed_spine {net stages} {
  global spine delays
  foreach delay $delays {
    [$delay findITerm A] disconnect
  }
  [$spine findITerm A] disconnect
  set source $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [lindex $delays $stage]
    [$delay findITerm A] connect $source
    set source [[$delay findITerm Y] getNet]
  }
  [$spine findITerm A] connect $source
}

# The spine's size trims the arrival in finer steps than a delay buffer
set spine_sizes {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set chosen ""
foreach net [list $sram_root_net] {
  for {set stages 0} {$stages <= $delay_limit} {incr stages} {
    feed_spine $net $stages
    foreach size $spine_sizes {
      $spine swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set aheads [sram_ahead]
      set error [expr {[mean $aheads] - $sram_offset}]
      if {$chosen eq "" || abs($error) < abs([lindex $chosen 1])} {
        set chosen [list $net $error $aheads $stages $size]
      }
    }
  }
}
lassign $chosen net - aheads stages size
feed_spine $net $stages
$spine swapMaster [$db findMaster $size]
estimate_parasitics -placement

# Each tap's size then trims its own SRAM, and a tap may skip the spine and
# take the spine's own input, one stage earlier. A tap's size and source
# also move the other SRAMs through the spine's load, so each choice is
# judged by every SRAM's distance from the offset (the sum of squares), and
# with several SRAMs the taps are chosen again, up to three rounds, until
# none changes. Taps stay at BUFx4 or stronger: with BUFx3 and BUFx2 allowed
# the bank's taps came out at 32.0 to 43.2 ps ahead at placement but 8.6 to
# 29.8 ps routed, since a weak tap's routed net is much slower than its
# estimate (window 30 to 50 ps).
set tap_sizes {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set spine_source [[$spine findITerm A] getNet]
proc sram_error {} {
  global srams driver_means sram_offset
  set error 0.0
  foreach sram $srams driver_mean $driver_means {
    set ahead [expr {$driver_mean - [clock_arrival [get_pins "[$sram getName]/clk"] SS]}]
    set error [expr {$error + ($ahead - $sram_offset) * ($ahead - $sram_offset)}]
  }
  return $error
}
set tap_rounds [expr {[llength $srams] > 1 ? 3 : 1}]
for {set round 0} {$round < $tap_rounds} {incr round} {
  set changed 0
  foreach sram $srams {
    set tap [$block findInst "sram_clock_tap_[lsearch $srams $sram]"]
    set before [list [[$tap getMaster] getName] [[$tap findITerm A] getNet]]
    set best ""
    foreach source [list $spine_net $spine_source] {
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $source
      foreach tap_size $tap_sizes {
        $tap swapMaster [$db findMaster $tap_size]
        estimate_parasitics -placement
        set error [sram_error]
        if {$best eq "" || $error < [lindex $best 1]} {
          set best [list $tap_size $error $source]
        }
      }
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [lindex $best 2]
    $tap swapMaster [$db findMaster [lindex $best 0]]
    if {[list [lindex $best 0] [lindex $best 2]] ne $before} {
      set changed 1
    }
  }
  if {!$changed} break
}
if {[llength [$spine_net getITerms]] == 1} {
  odb::dbInst_destroy $spine
  odb::dbNet_destroy $spine_net
}
estimate_parasitics -placement
set aheads [sram_ahead]
foreach delay [lrange $delays $stages end] {
  set delay_net [[$delay findITerm Y] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
}
utl::info FLW 120 [format "SRAM spine %s fed from %s through %d delay buffers, SRAMs ahead of their drivers by %s ps" \
  $size [$net getName] $stages [lmap value $aheads {format %.1f $value}]]
detailed_placement

# Port budgets follow the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc sram_report {title} {
  global report srams timing_corners
  set file [open $report a]
  puts $file $title
  puts $file [format "  %-36s %-6s %8s %8s %8s %8s %8s" SRAM corner clock "drv min" "drv mean" "drv max" "ahead"]
  foreach sram $srams {
    set name [$sram getName]
    set drivers [sram_drivers $sram]
    foreach corner $timing_corners {
      set arrival [clock_arrival [get_pins "$name/clk"] $corner]
      set arrivals {}
      foreach pin $drivers {
        lappend arrivals [clock_arrival $pin $corner]
      }
      puts $file [format "  %-36s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $corner $arrival \
        [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[mean $arrivals] - $arrival}]]
    }
  }
  puts $file "  ahead: mean driver arrival less the SRAM's clock arrival, in ps"
  close $file
}

tree_report "Tree with clock gates and SRAMs hung"
sram_report "SRAM clock arrivals against their driving registers"
report_corners $report "Before repair"

# Setup at the slow corner first, then hold at both. Hold is repaired with
# scan_en free, so the shift paths from QN to SI get their buffers too; the
# functional mode holds scan_en at 0 again for setup. scan_en itself is
# static in both modes, which hold it by case analysis, so its own hold at
# the SE pins is left out rather than padded at 1,700 pins. Buffer removal
# is left out of every pass: in the crossbar partition the first setup pass
# crashed in the timer (a removed buffer's pin still listed as a clock pin).
# The copies' test enables. Each copy of a gate takes the original's SE net,
# which placement's repair buffered for the gates as synthesis left them. In
# the crossbar partition, whose gates are all copied, the routed SE pins of
# the copies read up to 824 ps of slew at SS (320 ps allowed), since the
# later repairs see the test ports through their case analysis. So the
# design repair runs here once more with the test ports free; it leaves the
# clock nets alone. Those pins read 367 ps here against 824 ps routed, so
# the repair keeps a 30% margin (a scratch run without one left them at
# 145 ps on placement parasitics). The bank keeps the tree of its
# signed-off layout.
if {$design eq "tlb_xbar"} {
  log_step "design repair of the test enables"
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin 30
  set_case_analysis 0 $test_ports
  detailed_placement
  estimate_parasitics -placement
}

log_step "setup repair"
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
report_corners $report "After setup repair"

log_step "hold repair"
set test_ports [get_ports -quiet {scan_en test_mode}]
set_false_path -hold -to [get_pins -hierarchical */SE]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
report_corners $report "After hold repair"

# Hold buffers on input paths take setup slack, so setup is repaired once
# more, and the hold that this costs at FF after it, with a smaller margin
log_step "setup repair after hold"
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
report_corners $report "After the second setup repair"

log_step "second hold repair"
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners $report "After the second hold repair"

# Hold buffers, which the repair names hold*, against the standard cells'
# area, taps and macros aside
set hold_area 0.0
set hold_count 0
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set file [open $report a]
puts $file [format "Hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $file [format "SLVT: %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $file
tree_report "After repair"
sram_report "SRAM clock arrivals after repair"

write_db $build/cts.odb
