# The crossbar partition's clock tree: one tree for the free-running
# registers and the clock gates. Sourced by flow/cts.tcl, which defines the
# procedures and the sinks used here.
#
# Two trees before this one, the tree builder's for the free-running
# registers and a feed of its own for the gates, put the latest register
# 273.9 ps after the clock pin at SS against the plan's 200 ps: the feed drove
# five group buffers up to 92 um away on one net, and about 800 delay buffers
# then held every other register back to the gated ones
# (runs/tlb_xbar-latency.rst). Here the leaves of the tree are the gate
# copies and leaf buffers for the free-running registers, in groups of about
# the gates' size, and the tree builder builds one tree to all of them. Every
# register then hangs one leaf below the same tree, and the leaf buffers'
# size matches the gates' delay, a cell against a cell, which holds at both
# corners.

# Groups of about 16 registers by place, none larger than leaf_limit. The
# placement-driven groups of kmeans are unequal where the registers are
# dense: on the sixth build two leaf nets held 44 and 36 registers, each
# behind a BUFx4, and gave 88.7 ps of clock slew at TT (60 allowed) against
# about 16 registers on a typical leaf, whose slew met the limit. A group
# above the limit is split again by place into groups of about 16; where
# that cannot split it (registers on one spot), it is cut in order of x.
set leaf_limit 20
proc capped_groups {points} {
  global leaf_limit
  set groups {}
  foreach group [kmeans $points [expr {int(ceil([llength $points] / 16.0))}]] {
    if {[llength $group] <= $leaf_limit} {
      if {[llength $group]} {
        lappend groups $group
      }
      continue
    }
    set parts [kmeans $group [expr {int(ceil([llength $group] / 16.0))}]]
    set largest 0
    foreach part $parts {
      set largest [expr {max($largest, [llength $part])}]
    }
    if {$largest == [llength $group]} {
      set ordered [lsort -integer -index 1 $group]
      set parts {}
      for {set first 0} {$first < [llength $ordered]} {incr first 16} {
        lappend parts [lrange $ordered $first [expr {$first + 15}]]
      }
    }
    set groups [concat $groups [capped_groups_of $parts]]
  }
  return $groups
}
proc capped_groups_of {parts} {
  global leaf_limit
  set groups {}
  foreach part $parts {
    if {[llength $part] > $leaf_limit} {
      set groups [concat $groups [capped_groups $part]]
    } elseif {[llength $part]} {
      lappend groups $part
    }
  }
  return $groups
}
proc group_sizes {groups} {
  set sizes {}
  foreach group $groups {
    lappend sizes [llength $group]
  }
  return [lsort -integer $sizes]
}

# Every gate cloned, one copy for each group of about 16 registers at the
# group's centre, each copy driving its group directly. Below a trunk and
# leaves the fill channel's gates of 170 registers came last (about 300 ps
# at SS), and ICGx3 copies gave their registers 74 ps of clock slew at TT
# (60 allowed), ICGx5 65 ps at SS.
log_step "gate copies"
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set clones {}
set gate_index 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [list $iterm] [centre [$iterm getInst]]]
    }
  }
  set groups [capped_groups $sinks]
  set count [llength $groups]
  set clones [concat $clones [gate_copies $gate $groups $gate_master $gate_index]]
  utl::info FLW 121 "[$gate getName]: [llength $sinks] registers under $count copies of the gate, [lindex [group_sizes $groups] end] at most"
  incr gate_index
}
set gates [concat $gates $clones]

# The free-running registers, all that the clock net still drives, in
# groups of about 16 by place, each behind a leaf buffer at its centre. The
# tree is built with BUFx16f there, whose input (2.26 fF) loads the tree as a
# gate's clock pin does (ICGx5, 2.13 fF); the size is set once the tree
# stands (below).
log_step "leaf buffers"
set free_points {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    utl::error FLW 126 "[$inst getName] ([[$inst getMaster] getName]) on the clock net is neither a register nor a gate"
  }
  lappend free_points [concat [list $iterm] [centre $inst]]
}
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_buffers {}
set free_groups [capped_groups $free_points]
foreach group $free_groups {
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set index [llength $leaf_buffers]
  set leaf [odb::dbInst_create $block $leaf_master "clock_leaf_${index}_buffer"]
  set leaf_net [odb::dbNet_create $block "clock_leaf_$index"]
  $leaf_net setSigType CLOCK
  $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm Y] connect $leaf_net
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend leaf_buffers $leaf
}
utl::info FLW 127 "[llength $free_points] free-running registers behind [llength $leaf_buffers] leaf buffers, [lindex [group_sizes $free_groups] 0] to [lindex [group_sizes $free_groups] end] on each, [llength $gates] gate copies"

# The tree builder builds to clock pins only, so for the build each leaf is
# stood in for by a small register at its place, taken out again once the
# tree stands, and the leaf's own clock input then takes that register's
# net. Leaves clustered by twelve within 50 um gave the tree four levels;
# clusters of 30 um, or gate copies of twelve registers, made the latest
# register 7 and 10 ps later at placement.
log_step "clock tree"
set sink_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set stand_ins {}
# The tree builder dropped one of two stand-ins on the same spot (a gate
# copy of the miss queue, with the placement at density 0.58), so each
# stand-in moves along the row until its spot is free.
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set taken_spots [dict create]
foreach leaf [concat $leaf_buffers $gates] {
  set pin [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
  set sink [odb::dbInst_create $block $sink_master "clock_leaf_sink_[llength $stand_ins]"]
  lassign [$leaf getLocation] x y
  while {[dict exists $taken_spots "$x $y"]} {
    incr x $site_step
  }
  dict set taken_spots "$x $y" 1
  $sink setLocation $x $y
  $sink setPlacementStatus PLACED
  [$sink findITerm CLK] connect $clock_net
  lappend stand_ins [list $sink $pin]
}
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size 12 -sink_clustering_max_diameter 50 -dont_use_dummy_load
# A stand-in that the tree builder left without a net takes the net of the
# nearest one that has a net
set fed {}
foreach pair $stand_ins {
  lassign $pair sink pin
  set net [[$sink findITerm CLK] getNet]
  if {$net ne "NULL"} {
    lappend fed [concat [list $net] [$sink getLocation]]
  }
}
foreach pair $stand_ins {
  lassign $pair sink pin
  set net [[$sink findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lassign [$sink getLocation] x y
    set best ""
    foreach entry $fed {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [lindex $entry 0] $distance]
      }
    }
    set net [lindex $best 0]
    utl::warn FLW 128 "[[$pin getInst] getName] was left out of the tree, fed from [$net getName] [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}] um away"
  }
  [$sink findITerm CLK] disconnect
  odb::dbInst_destroy $sink
  $pin connect $net
}

# The clock port drives the tree builder's root buffer, which stands about
# 1 um from its pin at the outline's centre, and the SRAM clocks' root beside
# the pin. A root buffer of our own ahead of the tree builder's, as in the
# bank, cost 26 ps at SS on every register (placement estimates, mean
# register 239.1 against 219.4 ps from the source).
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots [$iterm getInst]
  }
}
set root [lindex $register_roots 0]
set sram_root [root_buffer sram_clock_root [expr {$root_x - round(2.0 * $dbu)}] $root_y]
set sram_root_net [[$sram_root findITerm Y] getNet]
[$sram_root findITerm A] connect $clock_net
detailed_placement
foreach inst [list $root $sram_root] {
  $inst setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of the free-running and of the gated registers at a corner
set free_pins {}
foreach leaf $leaf_buffers {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend free_pins [get_pins "[[$iterm getInst] getName]/CLK"]
    }
  }
}
set gated_pins {}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated_pins [get_pins "[[$iterm getInst] getName]/CLK"]
    }
  }
}
proc side_mean {pins corner} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_arrival $pin $corner]
  }
  return [mean $arrivals]
}

# The leaf buffers' size that brings the free-running registers nearest the
# gated ones at the worse of SS and FF
set best ""
set file [open $report a]
puts $file "One tree for [llength $free_pins] free-running registers behind [llength $leaf_buffers] leaf buffers and [llength $gated_pins] gated registers behind [llength $gates] gate copies"
foreach size {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
  foreach leaf $leaf_buffers {
    $leaf swapMaster [$db findMaster $size]
  }
  estimate_parasitics -placement
  set gaps {}
  foreach corner {SS FF} {
    set free [side_mean $free_pins $corner]
    set gated [side_mean $gated_pins $corner]
    lappend gaps [expr {$free - $gated}]
    puts $file [format "  leaf buffers %s, %s: free-running mean %.1f ps, gated mean %.1f ps" $size $corner $free $gated]
  }
  set score [expr {max(abs([lindex $gaps 0]), abs([lindex $gaps 1]))}]
  if {$best eq "" || $score < [lindex $best 1]} {
    set best [list $size $score]
  }
}
foreach leaf $leaf_buffers {
  $leaf swapMaster [$db findMaster [lindex $best 0]]
}
detailed_placement
estimate_parasitics -placement
set free_mean [side_mean [concat $free_pins $gated_pins] SS]
puts $file [format "Leaf buffers %s (free-running against gated means within %.1f ps); mean register arrival %.1f ps at SS" \
  [lindex $best 0] [lindex $best 1] $free_mean]
close $file
tree_report "One tree, before the late enables and the balance"
