# The bank's clock tree: the tree builder's tree for the free-running
# registers, the clock gates on a feed of their own, and the earlier side
# held back to the later one's mean. Sourced by flow/cts.tcl, which defines
# the procedures and the sinks used here.

# Register tree
log_step "clock tree"
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -dont_use_dummy_load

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
# the buffers that a register root ahead of both would drive (SRAM clocks, below)
set register_roots [list $root_delay $feed]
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



# Gated branches. A gate with more than four groups of about 16 registers,
# upsized to ICGx3, drives one strong buffer beside it, which drives one
# level of leaf buffers placed by k-means on the registers' places; the
# kit's clock gates are too weak to drive many leaves themselves (118 ps of
# slew into 14 leaves from ICGx4). A smaller gate is cloned instead, one
# copy for each group at the group's centre, and each copy drives its
# registers directly. With the trunk and leaves below them, the crossbar
# partition's 159 queue-entry gates (56 registers each) came out 59 ps after
# the free-running registers, and 99 of their enables missed their
# clock-gating check by more than 25 ps, because a gate leads its registers
# by the delay of every stage below it. The crossbar partition's copies,
# ICGx3 driving their registers directly, gave those registers 74 ps of
# clock slew at TT (60 ps allowed) and up to 102 ps at SS; swapped to ICGx5
# on the same placement they read 65 ps at SS. In the crossbar partition
# every gate is cloned, the fill channel's five gates of 170 registers and
# the 33 gates of 66 too: below a trunk and leaves their registers came
# last, about 300 ps at SS, and the balance below delayed every other group
# to meet them. All clones on the same placement: mean register arrival
# 292.0 -> 258.7 ps at SS and 175.5 -> 154.9 ps at FF after the balance,
# with 883 delay buffers instead of 1,739.
log_step "gated branches"
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set gate_index 0
set gate_master [$db findMaster ICGx3_ASAP7_75t_L]
set clones {}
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
  if {$count <= 4} {
    set clones [concat $clones [gate_copies $gate $members $gate_master $gate_index]]
    utl::info FLW 121 "[$gate getName]: [llength $sinks] registers under $count copies of the gate"
    incr gate_index
    continue
  }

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
set gates [concat $gates $clones]
detailed_placement
estimate_parasitics -placement



# Clock gates hang on their own feed. Hung on the free tree's own nets they
# loaded its root and moved the free-running mean. The gated and the
# free-running registers then come out some way apart, and the earlier side
# is held back (below). A gate leads its registers by the delay of its
# branch, which its enable's clock-gating check loses, and some enables come
# straight from input ports. A gate whose enable still misses by more than
# 25 ps gets delay buffers of its own (up to two) until it meets; its
# registers then move off the mean.
log_step "clock gates"

# The gates hang on the feed in groups of about twelve by place, each group
# behind a buffer of its own, and the group buffers in turn the same way
# until the feed drives twelve loads at most (636 gate copies in the
# crossbar partition: two levels)
proc hang_on {points net level} {
  if {[llength $points] <= 12} {
    foreach point $points {
      lassign $point iterm
      $iterm connect $net
    }
    return
  }
  set buffers {}
  set group_index 0
  foreach group [kmeans $points [expr {int(ceil([llength $points] / 12.0))}]] {
    if {![llength $group]} continue
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [root_buffer clock_gate_group_${level}_$group_index $x $y]
    foreach point $group {
      [lindex $point 0] connect [[$buffer findITerm Y] getNet]
    }
    lappend buffers [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  hang_on $buffers $net [expr {$level + 1}]
}

set points {}
foreach gate $gates {
  lappend points [concat [list [$gate findITerm CLK]] [centre $gate]]
}
hang_on $points $feed_net 0
detailed_placement
estimate_parasitics -placement
set gated_means {}
foreach gate $gates {
  lappend gated_means [gated_mean $gate SS]
}
set lag [expr {[mean $gated_means] - $free_mean}]

# The earlier side held back: one or two buffers between its root and the
# rest of it, of the sizes that bring its mean nearest the other side's.
# That is the free-running tree behind the tree builder's root when the
# gated registers come later, and the gates' feed when they come earlier.
# The second buffer is tried only when the weakest single one still leaves
# the held side 10 ps early (crossbar partition with a trunk below each
# gate: 51 ps of lag).
if {$lag >= 0} {
  set held_pin [lindex [$root_net getITerms] 0]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      set held_pin $iterm
    }
  }
  set held_source $root_net
  set held_flops $free_flops
  set target $lag
} else {
  set held_pin [$feed findITerm A]
  set held_source $clock_net
  set free_names {}
  foreach pin $free_flops {
    dict set free_names [get_full_name $pin] 1
  }
  set held_flops {}
  foreach pin [flop_clock_pins] {
    if {![dict exists $free_names [get_full_name $pin]]} {
      lappend held_flops $pin
    }
  }
  set target [expr {-$lag}]
}
proc held_mean {} {
  global held_flops
  set arrivals {}
  foreach pin $held_flops {
    lappend arrivals [clock_arrival $pin SS]
  }
  return [mean $arrivals]
}
set held_start [held_mean]

set box [[$held_pin getInst] getBBox]
set hold_backs {}
foreach {name net_name} {clock_root_delay clock_root_delayed clock_root_delay_2 clock_root_delayed_2} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  lappend hold_backs $buffer
}
lassign $hold_backs hold_back hold_back_2
$held_pin disconnect
[$hold_back findITerm A] connect $held_source

proc hold_back_chain {stages} {
  global hold_back hold_back_2 held_pin
  $held_pin disconnect
  [$hold_back_2 findITerm A] disconnect
  if {$stages == 1} {
    $held_pin connect [[$hold_back findITerm Y] getNet]
  } else {
    [$hold_back_2 findITerm A] connect [[$hold_back findITerm Y] getNet]
    $held_pin connect [[$hold_back_2 findITerm Y] getNet]
  }
}

set hold_sizes {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set best ""
foreach stages {1 2} {
  if {$stages == 2 && [lindex $best 1] > -10.0} break
  hold_back_chain $stages
  foreach size $hold_sizes {
    [expr {$stages == 1 ? $hold_back : $hold_back_2}] swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set gap [expr {[held_mean] - $held_start - $target}]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $stages $gap [$hold_back getMaster] [$hold_back_2 getMaster]]
    }
  }
  if {$stages == 1} {
    $hold_back swapMaster [$db findMaster BUFx16f_ASAP7_75t_L]
  }
}
lassign $best stages - first_master second_master
hold_back_chain $stages
$hold_back swapMaster $first_master
$hold_back_2 swapMaster $second_master
set held_by [$first_master getName]
if {$stages == 1} {
  set net [[$hold_back_2 findITerm Y] getNet]
  odb::dbInst_destroy $hold_back_2
  odb::dbNet_destroy $net
} else {
  append held_by " and [$second_master getName]"
}
detailed_placement
estimate_parasitics -placement
set arrivals {}
foreach pin $free_flops {
  lappend arrivals [clock_arrival $pin SS]
}
set free_mean [mean $arrivals]
set file [open $report a]
puts $file [format "Gated registers %.1f ps after the free-running ones on the feed; %s held back by %s, the free-running mean now %.1f ps" \
  $lag [expr {$lag >= 0 ? "free-running tree" : "gates' feed"}] $held_by $free_mean]
close $file
