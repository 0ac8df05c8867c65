# Clock tree from the clock pin at the outline's centre, SRAM clocks hung on
# the register tree ahead of the registers that drive them, then setup and
# hold repair at both corners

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

# Sinks off the tree. The tree builder puts SRAMs and clock gates on a macro
# tree of their own and ends each gated branch three buffers deep, which
# clocked the gated registers 160 ps after the free-running ones. We build
# the register tree for the free-running flops alone, give each clock gate one
# level of leaf buffers, and hang gates and SRAMs on the tree afterwards at
# the arrival that they need.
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

# Register tree
log_step "clock tree"
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -dont_use_dummy_load

# The clock port drives three buffers and nothing else: the root of the
# free-running tree, the feed of the clock gates and the root of the SRAM
# clocks. All three sit where the port's pin can be reached. The pin is at
# the outline's centre, which lies over an SRAM, so that is straight below
# the SRAM's lower edge, outside its halo; the wire from the pin runs down on
# M5. Long wires straight from the port read far too fast here with an ideal
# driver, and far too slow at global route.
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

set port_loads {}
foreach iterm [$clock_net getITerms] {
  lappend port_loads $iterm
}
set root_delay [root_buffer clock_root $root_x $root_y]
set root_net [[$root_delay findITerm Y] getNet]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_delay findITerm A] connect $clock_net
set feed [root_buffer clock_gate_feed [expr {$root_x + round(2.0 * $dbu)}] $root_y]
set feed_net [[$feed findITerm Y] getNet]
[$feed findITerm A] connect $clock_net
set sram_root [root_buffer sram_clock_root [expr {$root_x - round(2.0 * $dbu)}] $root_y]
set sram_root_net [[$sram_root findITerm Y] getNet]
[$sram_root findITerm A] connect $clock_net
detailed_placement
foreach inst [list $root_delay $feed $sram_root] {
  $inst setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set free_flops {}
foreach pin [flop_clock_pins] {
  if {[clock_arrival $pin SS] ne ""} {
    lappend free_flops $pin
  }
}
set free_arrivals {}
foreach pin $free_flops {
  lappend free_arrivals [clock_arrival $pin SS]
}
set free_mean [mean $free_arrivals]
set file [open $report a]
puts $file [format "Register tree: %d free-running flops, SS arrival %.1f to %.1f ps, mean %.1f ps" [llength $free_flops] \
  [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals] $free_mean]
close $file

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

# Gated branches: each gate, upsized to ICGx3, drives one strong buffer beside
# it, which drives one level of leaf buffers, one for about 16 registers,
# placed by k-means on the registers' places. The kit's clock gates are too
# weak to drive the leaves themselves (118 ps of slew into 14 leaves from
# ICGx4), and a trunk buffer amid the leaves left the gate a long wire.
log_step "gated branches"
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set gate_index 0
set gate_master [$db findMaster ICGx3_ASAP7_75t_L]
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [list $iterm] [centre [$iterm getInst]]]
    }
  }

  set count [expr {max(1, int(ceil([llength $sinks] / 16.0)))}]
  set members [kmeans $sinks $count]
  set trunk [odb::dbInst_create $block $trunk_master "gated_trunk_$gate_index"]
  set trunk_net [odb::dbNet_create $block "gated_clock_$gate_index"]
  $trunk_net setSigType CLOCK
  lassign [centre $gate] gx gy
  $trunk setLocation $gx $gy
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $gated_net
  [$trunk findITerm Y] connect $trunk_net
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} continue
    set leaf [odb::dbInst_create $block $leaf_master "gated_leaf_${gate_index}_$k"]
    set leaf_net [odb::dbNet_create $block "gated_clock_${gate_index}_$k"]
    $leaf_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  utl::info FLW 121 "[$gate getName]: [llength $sinks] registers under $count leaf buffers"
  incr gate_index
}
detailed_placement
estimate_parasitics -placement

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

# Clock gates hang on their own feed. Hung on the free tree's own nets they
# loaded its root and moved the free-running mean. Below the feed each gated
# branch has the gate, its trunk and its leaves, and comes out about a
# stage later than the free-running registers, so the free-running tree is
# held back by one more buffer, sized to the gated registers' mean. A gate
# leads its registers by its branch's delay, which its enable's clock-gating
# check loses, and some enables come straight from input ports. A gate whose
# enable still misses by more than 25 ps, which timing repair can win back,
# gets delay buffers of its own (up to two) until it meets; its registers then
# move off the mean, and the fill registers behind the bank's entry gates are
# port registers.
log_step "clock gates"
proc enable_slack {gate} {
  global free_mean
  sta::worst_slack_cmd max
  return [expr {[get_property [get_pins "[$gate getName]/ENA"] slack_max] - $free_mean}]
}

# More than a dozen gates are split by place into groups of about twelve,
# each behind a buffer of its own on the feed
set group_count [expr {int(ceil([llength $gates] / 12.0))}]
if {$group_count > 1} {
  set points {}
  foreach gate $gates {
    lappend points [concat [list $gate] [centre $gate]]
  }
  set members [kmeans $points $group_count]
  set group_index 0
  foreach group $members {
    if {![llength $group]} continue
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set buffer [root_buffer clock_gate_group_$group_index [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    [$buffer findITerm A] connect $feed_net
    foreach point $group {
      [[lindex $point 0] findITerm CLK] connect [[$buffer findITerm Y] getNet]
    }
    incr group_index
  }
  detailed_placement
} else {
  foreach gate $gates {
    [$gate findITerm CLK] connect $feed_net
  }
}
estimate_parasitics -placement
set gated_means {}
foreach gate $gates {
  lappend gated_means [gated_mean $gate SS]
}
set lag [expr {[mean $gated_means] - $free_mean}]

# Free-running tree held back: a buffer between its root and the tree
# builder's root, of the size that brings its mean nearest the gates'
set tree_root [lindex [$root_net getITerms] 0]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root $iterm
  }
}
set hold_back [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clock_root_delay]
set hold_net [odb::dbNet_create $block clock_root_delayed]
$hold_net setSigType CLOCK
set box [[$tree_root getInst] getBBox]
$hold_back setLocation [$box xMin] [$box yMin]
$hold_back setPlacementStatus PLACED
$tree_root disconnect
$tree_root connect $hold_net
[$hold_back findITerm A] connect $root_net
[$hold_back findITerm Y] connect $hold_net
set best ""
foreach size {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
  $hold_back swapMaster [$db findMaster $size]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $free_flops {
    lappend arrivals [clock_arrival $pin SS]
  }
  set gap [expr {[mean $arrivals] - $free_mean - $lag}]
  if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
    set best [list $size $gap [mean $arrivals]]
  }
}
$hold_back swapMaster [$db findMaster [lindex $best 0]]
detailed_placement
estimate_parasitics -placement
set arrivals {}
foreach pin $free_flops {
  lappend arrivals [clock_arrival $pin SS]
}
set free_mean [mean $arrivals]
set file [open $report a]
puts $file [format "Gated registers %.1f ps after the free-running ones on the feed; free-running tree held back by %s, its mean now %.1f ps" \
  $lag [lindex $best 0] $free_mean]
close $file

set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
foreach gate $gates {
  set gate_index [lsearch $gates $gate]
  set clock_pin [$gate findITerm CLK]
  lassign [centre $gate] x y
  set stages 0
  while {[enable_slack $gate] < -25.0 && $stages < 2} {
    set delay [odb::dbInst_create $block $delay_master "clock_gate_delay_${gate_index}_$stages"]
    set delay_net [odb::dbNet_create $block "clock_gate_delayed_${gate_index}_$stages"]
    $delay_net setSigType CLOCK
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$clock_pin getNet]
    [$delay findITerm Y] connect $delay_net
    $clock_pin disconnect
    $clock_pin connect $delay_net
    incr stages
    estimate_parasitics -placement
  }
  utl::info FLW 122 [format "%s through %d delay buffers, its registers %.1f ps off the free-running mean, enable slack %.1f ps" \
    [$gate getName] $stages [expr {[gated_mean $gate SS] - $free_mean}] [enable_slack $gate]]
}
detailed_placement
estimate_parasitics -placement

# SRAM clocks. The SRAMs' clock pins lie in a row at their far end, some
# 80 um from the registers and their tree, and a tree net stretched there
# arrived 100 ps late. So one spine buffer in the middle of the row drives a
# tap buffer beside each pin. The spine has its own root at the clock pin, so
# the register tree's arrivals stay where they were measured; its size, up
# to two delay buffers ahead of it, and each tap's size and source bring the
# SRAMs nearest the offset ahead of the mean of their drivers.
log_step "SRAM clocks"
set sram_offset 40.0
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

# Up to two delay buffers ahead of the spine trim its arrival
set delays {}
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set stage 0} {$stage < 2} {incr stage} {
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
  foreach stages {0 1 2} {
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
# take the spine's own input, one stage earlier
set tap_sizes {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set spine_source [[$spine findITerm A] getNet]
foreach sram $srams driver_mean $driver_means {
  set tap [$block findInst "sram_clock_tap_[lsearch $srams $sram]"]
  set best ""
  foreach source [list $spine_net $spine_source] {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $source
    foreach tap_size $tap_sizes {
      $tap swapMaster [$db findMaster $tap_size]
      estimate_parasitics -placement
      set ahead [expr {$driver_mean - [clock_arrival [get_pins "[$sram getName]/clk"] SS]}]
      if {$best eq "" || abs($ahead - $sram_offset) < abs([lindex $best 1] - $sram_offset)} {
        set best [list $tap_size $ahead $source]
      }
    }
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [lindex $best 2]
  $tap swapMaster [$db findMaster [lindex $best 0]]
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
# the SE pins is left out rather than padded at 1,700 pins.
log_step "setup repair"
repair_timing -setup -setup_margin 10 -repair_tns 100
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
