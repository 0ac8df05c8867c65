# Top clock: the trunk from the clk pin at the southwest corner to the root
# below the die centre, the H-tree from the root to the five partition taps,
# the tree of the top's own registers hung where they meet the partitions'
# port registers, then setup and hold repair at both corners

source flow/settings.tcl
read_db $build/scan.odb
source flow/corners.tcl
# With the clock tree built, the placement-stage views are the ones that
# carry the partitions' planned tree
set tree_views [expr {$top_views eq "place" ? "_tree" : ""}]
foreach timing_corner $timing_corners {
  foreach partition $partitions {
    read_liberty -corner $timing_corner [partition_view $partition _[string tolower $timing_corner]$tree_views.lib]
  }
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Trunk and H-tree wires run on M6 and M7, about 12 ohm/um; the top's own
# trees are estimated on M5 as in the partitions
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $build/cts_report.txt
set file [open $report w]
puts $file "Clock of $design"
close $file

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Rising clock arrival at a pin at one corner, late, in ps
proc clock_arrival {pin corner} {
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
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc log_report {line} {
  global report
  set file [open $report a]
  puts $file $line
  close $file
  puts $line
}

# Where cells can stand: inside the core and outside every partition's
# keep-out, with a row to spare
set core [$block getCoreArea]
set keepouts {}
set partition_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend partition_insts $inst
  set box [$inst getBBox]
  set spare [expr {$macro_halo + $row_height}]
  lappend keepouts [list [expr {[um [$box xMin]] - $spare}] [expr {[um [$box yMin]] - $spare}] \
    [expr {[um [$box xMax]] + $spare}] [expr {[um [$box yMax]] + $spare}]]
}
set core_box [list [expr {[um [$core xMin]] + 1.0}] [expr {[um [$core yMin]] + 1.0}] \
  [expr {[um [$core xMax]] - 1.0}] [expr {[um [$core yMax]] - 1.0}]]

proc free {x y} {
  global keepouts core_box
  lassign $core_box x1 y1 x2 y2
  if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

# Taps: the clock pin of every partition instance
set taps [dict create]
foreach inst $partition_insts {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 180 "[$inst getName] has no placed clock pin"
  }
  dict set taps [$inst getName] [list [um $x] [um $y]]
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_xbar} {
  if {![dict exists $taps $name]} {
    utl::error FLW 181 "no partition instance $name"
  }
}

# Clock sinks of the top: every input pin on the clk net
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
}
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set clock_pin [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

# A clock buffer at a point, driving a net of its own; the netlist readers
# refuse a cell and a net of one name
set tree_cells {}
set tree_nets {}
proc clock_buffer {name master point input} {
  global block db tree_cells tree_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend tree_cells $inst
  lappend tree_nets $net
  return $net
}

set trunk_master BUFx16f_ASAP7_75t_L
set tree_master BUFx16f_ASAP7_75t_L

# Root below the die centre: the crossbar partition covers the centre, so
# the root stands just south of its keep-out, midway between the banks' taps
set xbar_box [lindex $keepouts [lsearch -exact $partition_insts [$block findInst u_xbar]]]
set bank_x 0.0
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set bank_x [expr {$bank_x + [lindex [dict get $taps $name] 0] / 4.0}]
}
set root [list $bank_x [expr {[lindex $xbar_box 1] - $row_height}]]
if {![free {*}$root]} {
  utl::error FLW 182 "the root point [format {%.1f %.1f} {*}$root] lies under a partition"
}

# Trunk: from the pin east along the south margin, then north through the
# south region to the root, with a buffer at the pin and about every 120 um
set trunk_y [expr {[lindex $core_box 1] + 2 * $row_height}]
set corner_point [list [lindex $root 0] $trunk_y]
set east [expr {[lindex $root 0] - [lindex $clock_pin 0]}]
set north [expr {[lindex $root 1] - $trunk_y}]
set trunk_length [expr {$east + $north}]
set trunk_stages [expr {int(ceil($trunk_length / 120.0))}]
set net $clock_net
set trunk_nets {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set along [expr {$stage * $trunk_length / $trunk_stages}]
  if {$along <= $east} {
    set point [list [expr {[lindex $clock_pin 0] + $along}] $trunk_y]
  } else {
    set point [list [lindex $root 0] [expr {$trunk_y + $along - $east}]]
  }
  if {![free {*}$point]} {
    utl::error FLW 183 "trunk buffer $stage at [format {%.1f %.1f} {*}$point] lies under a partition"
  }
  set net [clock_buffer clock_trunk_$stage $trunk_master $point $net]
  lappend trunk_nets $net
}
set root_net [clock_buffer clock_root $trunk_master $root $net]
log_report [format "Trunk: %.1f um from the pin at (%.1f %.1f) to the root at (%.1f %.1f), %d buffers and the root" \
  $trunk_length {*}$clock_pin {*}$root $trunk_stages]

# H-tree. Every branch from the root to a tap has a buffer beside the root,
# two buffers on the way and three wires of one length between them, so the
# five arrivals keep together at every corner. A bank pair shares its first
# two wires; its third buffer is split in two, one for each bank. The length
# is the shortest for which every node finds a free place, on a grid of two
# rows, each wire within 4 um of it (under a picosecond of M6).
set step [expr {2 * $row_height}]
set length_tolerance 4.0
proc points_at {from length to_length to} {
  global core_box step
  lassign $core_box x1 y1 x2 y2
  set found {}
  for {set x $x1} {$x <= $x2} {set x [expr {$x + $step}]} {
    set dx [expr {abs($x - [lindex $from 0])}]
    if {$dx > $length} continue
    foreach y [list [expr {[lindex $from 1] + $length - $dx}] [expr {[lindex $from 1] - $length + $dx}]] {
      set point [list $x $y]
      if {![free $x $y]} continue
      set error [expr {abs([manhattan $point $to] - $to_length)}]
      lappend found [list $error $point]
    }
  }
  return [lsort -real -index 0 $found]
}

# Nodes of one branch: the node before the taps, equally far from each of
# them, and the node between it and the root; the first pair that fits
proc branch_nodes {length targets} {
  global root length_tolerance
  set first [lindex $targets 0]
  set candidates [points_at $first $length 0 $first]
  # A single tap (the crossbar partition's pin, 68 um inside its outline)
  # takes the node straight south or north of it, so that its last wire
  # runs up M7 to the pin. Taken in the order of the search, the node stood
  # 85 um west of the pin, and with the netlist of commit c1f38f2 the global
  # router found no M6 row over the partition for that wire and took it
  # about 250 um round by the north (117 ps and a 354 ps slew at FF on the
  # pin, hold -85.3 ps at FF into the partition).
  if {[llength $targets] == 1} {
    set candidates [lsort -real -index 0 [lmap candidate $candidates {
      list [expr {abs([lindex $candidate 1 0] - [lindex $first 0])}] {*}$candidate
    }]]
    set candidates [lmap candidate $candidates {lrange $candidate 1 end}]
  }
  foreach candidate $candidates {
    set last [lindex $candidate 1]
    set error 0.0
    foreach target $targets {
      set error [expr {max($error, abs([manhattan $last $target] - $length))}]
    }
    if {$error > $length_tolerance} continue
    set middle [lindex [points_at $root $length $length $last] 0]
    if {$middle eq "" || [lindex $middle 0] > $length_tolerance} continue
    return [list [expr {$error + [lindex $middle 0]}] [lindex $middle 1] $last]
  }
  return ""
}

set branches [dict create west {u_bank0 u_bank1} east {u_bank2 u_bank3} centre {u_xbar}]
set least 0.0
dict for {branch names} $branches {
  foreach name $names {
    set least [expr {max($least, [manhattan $root [dict get $taps $name]] / 3.0)}]
  }
}
set nodes ""
for {set length [expr {ceil($least)}]} {$length < 3 * $least} {set length [expr {$length + 1.0}]} {
  set nodes [dict create]
  dict for {branch names} $branches {
    set targets {}
    foreach name $names {
      lappend targets [dict get $taps $name]
    }
    set found [branch_nodes $length $targets]
    if {$found eq ""} {
      set nodes ""
      break
    }
    dict set nodes $branch [lrange $found 1 2]
  }
  if {$nodes ne ""} break
}
if {$nodes eq ""} {
  utl::error FLW 184 "no wire length up to [format %.0f [expr {3 * $least}]] um gives every H-tree node a free place"
}
set wire_length $length

dict for {branch names} $branches {
  lassign [dict get $nodes $branch] middle last
  set net [clock_buffer clock_h_${branch} $tree_master $root $root_net]
  set net [clock_buffer clock_h_${branch}_middle $tree_master $middle $net]
  foreach name $names {
    set tap_net [clock_buffer clock_tap_$name $tree_master $last $net]
    [[$block findInst $name] findITerm clk] connect $tap_net
  }
  log_report [format "H-tree %s: nodes at (%.1f %.1f) and (%.1f %.1f), taps %s" $branch {*}$middle {*}$last $names]
}
log_report [format "H-tree wires of %.0f um between the stages" $wire_length]

# Top registers: a branch of their own beside the root, hung on the root or
# earlier on the trunk as chosen below, with trees built by the tree
# builder. Given the nets to build, the builder leaves the registers behind
# clock gates unbalanced against the free-running ones (125 ps apart here);
# from a clock's root it balances them itself. So for the build alone a
# clock is defined at each region's buffer, which leaves the trunk and the
# H-tree out of it.
set top_net [clock_buffer clock_top $tree_master $root $root_net]
set top_buffer [lindex $tree_cells end]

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

# Spread gates. On one placement the fill input gate's 168 registers hung
# 260 um of wire from it, four levels deep, and the builder padded every
# other branch with delay buffers to meet them: the top's registers came
# 274 ps after the partitions' port registers. A gate whose registers span
# more than 150 um (half the box's perimeter) is copied, one ICGx3 for about
# 32 registers at their centre, each copy driving its own.
set gate_copies 0
foreach iterm $top_sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach sink [$gated_net getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks [concat [list $sink] [[$sink getInst] getLocation]]
    }
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= 150.0} continue
  set count [expr {max(1, int(ceil([llength $sinks] / 32.0)))}]
  $gate swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
  set members [kmeans $sinks $count]
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} continue
    set copy $gate
    if {$k > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$k"]
      foreach pin {ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$k"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      lappend top_sinks [$copy findITerm CLK]
      incr gate_copies
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  log_report [format "Gate %s: registers over %.0f um, %d copies" [$gate getName] $span $count]
}

# Regions. One branch for all of the top's clock sinks left its gates 302 um
# and its registers 202 um of wire from the branch on average. The sinks
# are split into four groups by place, each with a buffer at the free
# sink place nearest its centre, driven from the branch. On one placement,
# in scratch trees hung on the root's net without the balance below, the
# top's registers came at 625 to 841 ps at SS with one branch for all, 443
# to 703 ps with four regions, and 441 to 496 ps with the regions and the
# spread gate's copies; this stage then balanced them to 478 to 518 ps,
# mean 496.8 ps against 503.7 ps for the port registers.
set points {}
foreach iterm $top_sinks {
  lappend points [concat [list $iterm] [[$iterm getInst] getLocation]]
}
set region_buffers {}
set region_index 0
foreach group [kmeans $points 4] {
  if {![llength $group]} continue
  set sum_x 0
  set sum_y 0
  foreach point $group {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set centre [list [um [expr {$sum_x / [llength $group]}]] [um [expr {$sum_y / [llength $group]}]]]
  set place ""
  foreach point $group {
    set spot [list [um [lindex $point 1]] [um [lindex $point 2]]]
    if {![free {*}$spot]} continue
    if {$place eq "" || [manhattan $spot $centre] < [manhattan $place $centre]} {
      set place $spot
    }
  }
  if {$place eq ""} {
    utl::error FLW 184 "no free place for the buffer of top region $region_index"
  }
  set region_net [clock_buffer clock_top_region_$region_index $tree_master $place $top_net]
  lappend region_buffers [lindex $tree_cells end]
  foreach point $group {
    [lindex $point 0] connect $region_net
  }
  log_report [format "Top region %d: %d clock sinks, buffer at (%.1f %.1f)" $region_index [llength $group] {*}$place]
  incr region_index
}

# West regions. The regions at the west edge hung about 250 um of wire from
# the top's branch buffer beside the root, which the router laid on M6 and
# M7: routed, their registers came 50 ps (SS) and 57 ps (FF) later than this
# stage's estimate, 85 ps (SS) and 91 ps (FF) after the stations' registers,
# with 408 ps slew at the regions' buffers (top of commit 2c84251), and
# repeaters on that wire made them later still. Wire delay barely changes
# between corners, so no buffer count on the branch can match them at both.
# A region whose buffer is nearer the clock pin than the root hangs instead
# from the first trunk net, at the pin, through a branch buffer beside the
# regions and a line of delay buffers ahead of it that is set further down,
# so that its delay is made of cells like the rest of the top's tree.
set west_regions {}
foreach buffer $region_buffers {
  lassign [$buffer getLocation] x y
  set point [list [um $x] [um $y]]
  if {[manhattan $point $clock_pin] < [manhattan $point $root]} {
    lappend west_regions $buffer
  }
}
set west_net ""
if {[llength $west_regions]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach buffer $west_regions {
    lassign [$buffer getLocation] x y
    set sum_x [expr {$sum_x + [um $x] / [llength $west_regions]}]
    set sum_y [expr {$sum_y + [um $y] / [llength $west_regions]}]
  }
  set west_point [list $sum_x $sum_y]
  if {![free {*}$west_point]} {
    lassign [$buffer getLocation] x y
    set west_point [list [um $x] [um $y]]
  }
  set west_net [clock_buffer clock_west $tree_master $west_point [lindex $trunk_nets 0]]
  set west_buffer [lindex $tree_cells end]
  foreach buffer $west_regions {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $west_net
  }
  log_report [format "West branch on %s, buffer at (%.1f %.1f): %s" [[lindex $trunk_nets 0] getName] {*}$west_point \
    [join [lmap buffer $west_regions {$buffer getName}] ", "]]
}
log_report "Spread gates copied: $gate_copies copies"
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}

log_step "tree of the top's registers"
delete_clock [get_clocks clk]
set region_clocks {}
foreach buffer $region_buffers {
  create_clock -name [$buffer getName]_clock -period 909 [get_pins [$buffer getName]/Y]
  lappend region_clocks [$buffer getName]_clock
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 -dont_use_dummy_load
detailed_placement

# The global router keeps a clock net on M6 and M7 only while no register or
# clock gate hangs on it; one such sink sends the whole net to the signal
# layers, where it must go around the partitions. The builder once left a
# register on the branch from the west channel to the walker's registers at
# the west edge, which then ran 260 um on M2 and M3 around a bank (280 ps at
# FF). Every sink on a net that also drives tree buffers gets a buffer of its
# own beside it, so the branch stays on M6 and M7.
set branch_sinks 0
set pending [list $top_net {*}$west_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  if {!$buffers} continue
  foreach iterm $sinks {
    set name clock_branch_sink_$branch_sinks
    set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
    set sink_net [odb::dbNet_create $block $name]
    $sink_net setSigType CLOCK
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $sink_net
    $iterm disconnect
    $iterm connect $sink_net
    incr branch_sinks
  }
}
detailed_placement
log_report "Sinks on branch nets of the top's tree, each given a buffer: $branch_sinks"
foreach clock $region_clocks {
  delete_clock [get_clocks $clock]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals at SS: the taps, and the partitions' port registers behind them.
# A partition's registers sit behind its tap by the mean of the view's clock
# tree arcs: the routed views carry those of their own tree, the
# placement-stage views the planned one.
proc view_latency {partition} {
  set arcs {}
  global tree_views
  set file [open [partition_view $partition _ss$tree_views.lib]]
  set text [read $file]
  close $file
  foreach {- kind value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text] {
    lappend arcs $value
  }
  return [expr {[llength $arcs] ? [mean $arcs] : 0.0}]
}

# The top's registers: those below the branch from the root and, once its
# delay line is set, those of the west branch
set top_roots [list $top_net]
proc top_arrivals {corner} {
  global top_roots
  return [arrivals_of $top_roots $corner]
}

proc tap_arrivals {corner} {
  global taps
  set arrivals [dict create]
  foreach name [dict keys $taps] {
    dict set arrivals $name [clock_arrival [get_pins $name/clk] $corner]
  }
  return $arrivals
}

set port_target 0.0
set tap_ss [tap_arrivals SS]
dict for {name arrival} $tap_ss {
  set partition [[[$block findInst $name] getMaster] getName]
  set port_target [expr {$port_target + ($arrival + [view_latency $partition]) / [dict size $tap_ss]}]
}

# Clock arrivals of the registers below some nets, through buffers and gates
proc arrivals_of {nets corner} {
  set arrivals {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend arrivals [clock_arrival [get_pins "[$inst getName]/CLK"] $corner]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $arrivals
}

# One more buffer ahead of a clock pin of a tree cell; returns the new cell
proc hold_back {driver master name {pin A}} {
  global block db tree_cells
  set input [$driver findITerm $pin]
  set source [$input getNet]
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set box [$driver getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  $input disconnect
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $input connect $net
  lappend tree_cells $inst
  return $inst
}

# Hang point of the top's registers: the root, or the trunk net before it
# that brings their mean nearest the partitions' port registers, then delay
# buffers while they are still early. The branch's buffer moves beside the
# buffer that drives the chosen net, so the trunk carries no extra wire to
# the root, which slowed every tap by 35 ps.
set top_input [$top_buffer findITerm A]
proc hang_on {net} {
  global top_buffer top_input
  $top_input disconnect
  $top_input connect $net
  $top_buffer setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      $top_buffer setLocation [$box xMin] [$box yMin]
    }
  }
  detailed_placement
  $top_buffer setPlacementStatus FIRM
  estimate_parasitics -placement
}
# Balance of the top's registers. The builder leaves the registers behind
# clock gates 50 to 90 ps after the free-running ones, and the credit
# registers that capture the cluster inputs were among the earliest. Every
# group (the registers behind one gate or those on one leaf net) that is
# early gets delay buffers ahead of it, round by round, while a buffer
# brings its mean nearer the target at its worse corner of SS and FF. The
# target is the register-weighted median of the group means, and the later
# groups stay where they are. On the placement-stage views the branch then
# hangs 9 ps after the port registers, with the top's registers spread over
# 56 ps at SS; with the 90th percentile as the target, 27 ps and 48 ps, and
# with the latest group, 34 ps even from the first trunk net. The hang point
# below then moves the whole branch back toward the port registers' mean.
proc register_groups {} {
  global top_net
  set groups {}
  set pending [list $top_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      } elseif {[string match ICG* $master]} {
        lappend groups [list gate [list $iterm]]
      }
    }
    if {[llength $registers]} {
      lappend groups [list leaf $registers]
    }
  }
  return $groups
}

proc group_arrival {group corner} {
  lassign $group kind pins
  if {$kind eq "gate"} {
    set values [arrivals_of [list [[[[lindex $pins 0] getInst] findITerm GCLK] getNet]] $corner]
  } else {
    set values {}
    foreach pin $pins {
      lappend values [clock_arrival [get_pins "[[$pin getInst] getName]/CLK"] $corner]
    }
  }
  return [expr {[llength $values] ? [mean $values] : ""}]
}

proc delay_group {group name} {
  global block db
  lassign $group kind pins
  set source [[lindex $pins 0] getNet]
  set master [expr {$kind eq "gate" ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Register-weighted percentile of the group means
proc weighted_percentile {groups means fraction} {
  set pairs {}
  set total 0
  foreach group $groups value $means {
    if {$value eq ""} continue
    lassign $group kind pins
    set count [expr {$kind eq "gate" ? [llength [arrivals_of [list [[[[lindex $pins 0] getInst] findITerm GCLK] getNet]] SS]] : [llength $pins]}]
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
}
set balance_tolerance 5.0
set balance_cells 0
set step {SS 16.0 FF 10.0}
set groups [register_groups]
set means_ss [lmap group $groups {group_arrival $group SS}]
set means_ff [lmap group $groups {group_arrival $group FF}]
set target_ss [weighted_percentile $groups $means_ss 0.5]
set target_ff [weighted_percentile $groups $means_ff 0.5]
set known [lsearch -all -inline -not -exact $means_ss ""]
log_report [format "Top register groups at SS before balancing: %d, means %.1f to %.1f ps; targets %.1f ps at SS and %.1f ps at FF" \
  [llength $known] [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known] $target_ss $target_ff]
for {set round 0} {$round < 8} {incr round} {
  set delayed 0
  foreach group $groups ss $means_ss ff $means_ff {
    if {$ss eq "" || $ff eq ""} continue
    set early_ss [expr {$target_ss - $ss}]
    set early_ff [expr {$target_ff - $ff}]
    set now [expr {max(abs($early_ss), abs($early_ff))}]
    set after [expr {max(abs($early_ss - [dict get $step SS]), abs($early_ff - [dict get $step FF]))}]
    if {$now > $balance_tolerance && $after < $now - 2.0} {
      delay_group $group clock_balance_$balance_cells
      incr balance_cells
      incr delayed
    }
  }
  if {!$delayed} break
  detailed_placement
  estimate_parasitics -placement
  set groups [register_groups]
  set means_ss [lmap group $groups {group_arrival $group SS}]
  set means_ff [lmap group $groups {group_arrival $group FF}]
}
set known [lsearch -all -inline -not -exact $means_ss ""]
log_report [format "Balanced with %d delay buffers in %d rounds: group means %.1f to %.1f ps" \
  $balance_cells $round [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known]]

set top_mean [mean [top_arrivals SS]]
set hang [list [expr {abs($top_mean - $port_target)}] $root_net $top_mean]
foreach net [lreverse $trunk_nets] {
  if {[lindex $hang 2] <= $port_target} break
  hang_on $net
  set mean_here [mean [top_arrivals SS]]
  if {abs($mean_here - $port_target) < [lindex $hang 0]} {
    set hang [list [expr {abs($mean_here - $port_target)}] $net $mean_here]
  }
  if {$mean_here <= $port_target} break
}
hang_on [lindex $hang 1]
set top_mean [mean [top_arrivals SS]]
set top_driver $top_buffer
set line 0
while {$port_target - $top_mean > 12.0 && $line < 12} {
  set top_driver [hold_back $top_driver BUFx6f_ASAP7_75t_L clock_top_delay_$line]
  detailed_placement
  estimate_parasitics -placement
  set top_mean [mean [top_arrivals SS]]
  incr line
}
log_report [format "Top registers at SS: hung on %s with %d delay buffers, mean %.1f ps, against %.1f ps for the partitions' port registers" \
  [[lindex $hang 1] getName] $line $top_mean $port_target]

# Delay line of the west branch: buffers ahead of its branch buffer while
# a buffer brings the west registers' mean nearer the other top registers'
# at the worse of SS and FF. The line is all cells, so it keeps its share
# of the latency at both corners.
if {$west_net ne ""} {
  set rest_ss [mean [top_arrivals SS]]
  set rest_ff [mean [top_arrivals FF]]
  set west_driver $west_buffer
  set west_line 0
  while {$west_line < 24} {
    set gap [expr {max(abs($rest_ss - [mean [arrivals_of [list $west_net] SS]]), abs($rest_ff - [mean [arrivals_of [list $west_net] FF]]))}]
    set driver [hold_back $west_driver BUFx6f_ASAP7_75t_L clock_west_delay_$west_line]
    detailed_placement
    estimate_parasitics -placement
    set after [expr {max(abs($rest_ss - [mean [arrivals_of [list $west_net] SS]]), abs($rest_ff - [mean [arrivals_of [list $west_net] FF]]))}]
    if {$after >= $gap - 2.0} {
      # Take the last buffer back out
      set source [[$driver findITerm A] getNet]
      set input [$west_driver findITerm A]
      $input disconnect
      $input connect $source
      set output [[$driver findITerm Y] getNet]
      set tree_cells [lsearch -all -inline -not -exact $tree_cells $driver]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
      detailed_placement
      estimate_parasitics -placement
      break
    }
    set west_driver $driver
    incr west_line
  }
  set west_ss [mean [arrivals_of [list $west_net] SS]]
  set west_ff [mean [arrivals_of [list $west_net] FF]]
  lappend top_roots $west_net
  log_report [format "West branch: %d delay buffers, its registers at %.1f ps (SS) and %.1f ps (FF) against %.1f and %.1f ps for the other top registers" \
    $west_line $west_ss $west_ff $rest_ss $rest_ff]
}
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}

# Tap report of the built tree
proc tree_report {title} {
  global timing_corners
  log_report $title
  foreach corner $timing_corners {
    set arrivals [tap_arrivals $corner]
    set values [dict values $arrivals]
    set top [top_arrivals $corner]
    log_report [format "  %s: taps %s; spread %.1f ps; top registers %.1f to %.1f ps, mean %.1f ps, over %d" $corner \
      [join [lmap {name value} $arrivals {format "%s %.1f" $name $value}] ", "] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
      [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top] [llength $top]]
  }
}

# Port budgets follow the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tree_report "Tree built"
report_corners $report "Before repair"
tee -file $build/cts_paths.txt {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# The trunk and H-tree stay as built
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Setup, then hold at both corners with scan_en free so the shift paths get
# their buffers too, then setup once more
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
# A 10 ps margin here put hold buffers at 10.1% of the top's cell area, and
# 5 ps at 6.5% (placement-stage views); routing and the ECO stage repair hold
# again with margins of their own
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
report_corners $report "After hold repair"

log_step "setup repair after hold"
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners $report "After the second setup repair"
tree_report "After repair"

# Hold buffers and SLVT share of the top's own cells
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
log_report [format "Hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
log_report [format "SLVT: %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# The trunk and H-tree nets, for the router's wide rule
set file [open $build/cts_tree_nets.txt w]
foreach net $tree_nets {
  puts $file [$net getName]
}
close $file

write_db $build/cts.odb
