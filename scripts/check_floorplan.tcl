# Floorplan check of a placed level against the floorplan and scan targets:
# utilization, keep-outs, pin sides and layers, macro orientation, routing
# layers and scan flops. Run in openroad from the project root with DESIGN
# set; CHECK_DB names another database than build/DESIGN/place.odb.

set design $::env(DESIGN)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_root/$design/place.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Targets of the specification
set utilization_target [dict create tlb_bank 52.0 tlb_xbar 46.0]
set top_layer [dict create tlb_bank M5 tlb_xbar M5 gurk_tlb M7]
set halo 1.0
set channel_limit 12.0

# Utilization as the outline is sized: the scan netlist's cells, the taps and
# the macros over the core, read on the grid-stage database beside the placed
# one (power.odb), within one point of the target. Placement repair adds
# buffers after that, so the placed figure is only reported.
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * [cell_area $block] / $core_area}]
set sizing_path [file dirname $database]/power.odb
if {[dict exists $utilization_target $design]} {
  set target [dict get $utilization_target $design]
  if {![file exists $sizing_path]} {
    verdict utilization 0 "no grid-stage database $sizing_path, so the sizing utilization cannot be read"
  } else {
    set sizing_db [odb::dbDatabase_create]
    odb::read_db $sizing_db $sizing_path
    set sizing_block [[$sizing_db getChip] getBlock]
    set sizing_core [$sizing_block getCoreArea]
    set sizing [expr {100.0 * [cell_area $sizing_block] / ([um [$sizing_core dx]] * [um [$sizing_core dy]])}]
    odb::dbDatabase_destroy $sizing_db
    verdict utilization [expr {abs($sizing - $target) <= 1.0}] \
      [format "%.2f%% on the grid-stage database against a target of %.0f%% within one point; placed %.2f%%" $sizing $target $placed]
  }
} else {
  verdict utilization 1 [format "%.1f%% placed (the top has no utilization target)" $placed]
}

# Keep-outs: a placement blockage covers each macro and a halo around it, and
# no cell stands in the halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set margin [expr {round($halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $margin, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area_box [$blockage getBBox]
    if {[$area_box xMin] <= $x1 && [$area_box yMin] <= $y1 && [$area_box xMax] >= $x2 && [$area_box yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
    }
  }
  verdict keepout [expr {$covered && $intruders == 0}] \
    "[$macro getName]: blockage [expr {$covered ? "covers" : "does not cover"}] the ${halo} um halo, $intruders cells inside it"
}

# Pins: side and layer of each signal pin
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      lappend sides [list $side $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $sides
}

# Expected side and layers of a pin by its name, per level
proc expected_pin {design name} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  switch $design {
    tlb_bank {
      if {$base eq "clk"} { return {inside {M5}} }
      return {east {M2 M4}}
    }
    tlb_xbar {
      if {$base eq "clk"} { return {inside {M5}} }
      if {[string match port_* $base]} { return {north {M3 M5}} }
      if {[string match bank_* $base]} {
        set width [expr {[llength [get_ports $base]] / 4}]
        set bank [expr {$bit / $width}]
        return [list [expr {$bank < 2 ? "west" : "east"}] {M2 M4}]
      }
      return {south {M3 M5}}
    }
    gurk_tlb {
      if {$base eq "clk"} { return {south {M7}} }
      if {[string match cluster_* $base]} { return {north {M5 M7}} }
      return {west {M6}}
    }
  }
}

set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  lassign [expected_pin $design [$bterm getName]] side layers
  set found [pin_side $bterm]
  if {[llength $found] != 1 || [lindex $found 0 0] ne $side || [lindex $found 0 1] ni $layers} {
    lappend wrong "[$bterm getName] $found"
  }
}
verdict pins [expr {[llength $wrong] == 0}] "[expr {$pins - [llength $wrong]}] of $pins signal pins on their side and layers[expr {[llength $wrong] ? ", for example [lrange $wrong 0 2]" : ""}]"

# Placement of particular pins
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [lindex [pin_side $bterm] 0] side layer x y
  return [list [um $x] [um $y]]
}
switch $design {
  tlb_bank {
    # The centre lies over an SRAM, so the pin stands on the centre line just
    # below the SRAM row, clear of every macro
    lassign [pin_centre clk] x y
    set off [expr {abs($x - [um [$die dx]] / 2)}]
    set rise [expr {abs($y - [um [$die dy]] / 2)}]
    set covered 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
        set covered 1
      }
    }
    verdict clock_pin [expr {$off <= 3.0 && $rise <= 30.0 && !$covered}] \
      [format "clk %.2f um off the centre line, %.2f um from the centre, %s" $off $rise [expr {$covered ? "over an SRAM" : "clear of the SRAMs"}]]
  }
  tlb_xbar {
    lassign [pin_centre clk] x y
    set off [expr {max(abs($x - [um [$die dx]] / 2), abs($y - [um [$die dy]] / 2))}]
    verdict clock_pin [expr {$off <= 3.0}] [format "clk %.2f um from the outline's centre" $off]
  }
  gurk_tlb {
    lassign [pin_centre clk] x y
    verdict clock_pin [expr {$x <= 15.0}] [format "clk on the south edge %.2f um from the southwest corner" $x]
    set order_ok 1
    set previous -1
    for {set port 0} {$port < 8} {incr port} {
      set xs {}
      foreach name [list "cluster_req_valid\[$port\]" "cluster_rsp_valid\[$port\]"] {
        lappend xs [lindex [pin_centre $name] 0]
      }
      if {[tcl::mathfunc::min {*}$xs] < $previous} { set order_ok 0 }
      set previous [tcl::mathfunc::max {*}$xs]
    }
    verdict cluster_order $order_ok "cluster ports run west to east from port 0"
  }
}
if {$design eq "tlb_bank"} {
  set highest 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
    set highest [expr {max($highest, [lindex [pin_centre [$bterm getName]] 1])}]
  }
  verdict pin_span [expr {$highest <= 50.0}] [format "bank pins end %.1f um from the south corner (the crossbar partition faces about 45 um)" $highest]
}

# Macros: orientation and place
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
switch $design {
  tlb_bank {
    set row {}
    foreach macro $macros {
      lappend row [list [lindex [centre $macro] 0] $macro]
    }
    set orientations {}
    set top_gap 0.0
    foreach entry [lsort -real -index 0 $row] {
      set macro [lindex $entry 1]
      lappend orientations [$macro getOrient]
      set top_gap [expr {max($top_gap, [um [expr {[$core yMax] - [[$macro getBBox] yMax]}]])}]
    }
    verdict macro_orientation [expr {$orientations eq {MY R0 MY R0 MY}}] "SRAMs west to east: $orientations"
    verdict macro_row [expr {[llength $macros] == 5 && $top_gap <= 6.0}] [format "five SRAMs, at most %.2f um below the north edge" $top_gap]
  }
  tlb_xbar {
    set macro [lindex $macros 0]
    lassign [centre $macro] x y
    set facing [expr {([$macro getOrient] eq "R0" && $x > [um [$die dx]] / 2) || ([$macro getOrient] eq "MY" && $x < [um [$die dx]] / 2)}]
    verdict macro_orientation [expr {[llength $macros] == 1 && $facing}] "parking SRAM [$macro getOrient] with its pins toward the centre"
    verdict macro_row [expr {$y < [um [$die dy]] / 2}] [format "parking SRAM centre at y %.1f um, in the south half" $y]
  }
  gurk_tlb {
    set expected [dict create u_bank0 {R0 west north} u_bank1 {MX west south} u_bank2 {MY east north} u_bank3 {R180 east south} u_xbar {R0 centre centre}]
    set side_x [um [$die dx]]
    set side_y [um [$die dy]]
    set ok 1
    set found {}
    dict for {name wanted} $expected {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set ok 0
        lappend found "$name missing"
        continue
      }
      lassign $wanted orientation across up
      lassign [centre $inst] x y
      set where_x [expr {abs($x - $side_x / 2) < 2.0 ? "centre" : ($x < $side_x / 2 ? "west" : "east")}]
      set where_y [expr {abs($y - $side_y / 2) < 2.0 ? "centre" : ($y < $side_y / 2 ? "south" : "north")}]
      if {[$inst getOrient] ne $orientation || $where_x ne $across || $where_y ne $up} {
        set ok 0
      }
      lappend found "$name [$inst getOrient] $where_x $where_y"
    }
    verdict macro_orientation $ok [join $found ", "]
    verdict square [expr {[$die dx] == [$die dy]}] [format "die %.3f x %.3f um" $side_x $side_y]

    set xbar [[$block findInst u_xbar] getBBox]
    set bank0 [[$block findInst u_bank0] getBBox]
    set bank1 [[$block findInst u_bank1] getBBox]
    set bank2 [[$block findInst u_bank2] getBBox]
    set channels [list \
      [um [expr {[$xbar xMin] - [$bank0 xMax]}]] \
      [um [expr {[$bank2 xMin] - [$xbar xMax]}]] \
      [um [expr {[$bank0 yMin] - [$bank1 yMax]}]]]
    # The cluster ports' stations (under g_port[*]) in the north region, and
    # no other flop there; the rest of the top's flops are only counted, since
    # the south region is a placement guide that the placer may leave
    set placed [dict create north 0 away 0 intruders 0 south 0 elsewhere 0]
    lassign [[odb::dbStringProperty_find $block region_north] getValue] nx1 ny1 nx2 ny2
    lassign [[odb::dbStringProperty_find $block region_south] getValue] sx1 sy1 sx2 sy2
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      set path [split [string map {\\ ""} [$inst getName]] .]
      lassign [centre $inst] x y
      set in_north [expr {$x >= $nx1 - 5 && $x <= $nx2 + 5 && $y >= $ny1 - 5 && $y <= $ny2 + 5}]
      set in_south [expr {$x >= $sx1 - 5 && $x <= $sx2 + 5 && $y >= $sy1 - 5 && $y <= $sy2 + 5}]
      if {[llength $path] > 1 && [string match {g_port\[*\]} [lindex $path 0]]} {
        dict incr placed [expr {$in_north ? "north" : "away"}]
      } elseif {$in_north} {
        dict incr placed intruders
      } else {
        dict incr placed [expr {$in_south ? "south" : "elsewhere"}]
      }
    }
    verdict regions [expr {[dict get $placed north] > 0 && [dict get $placed away] == 0 && [dict get $placed intruders] == 0}] \
      "[dict get $placed north] station flops in the north region, [dict get $placed away] outside it, [dict get $placed intruders] other flops in it; of the rest, [dict get $placed south] in the south region and [dict get $placed elsewhere] outside"
    verdict channels [expr {[tcl::mathfunc::max {*}$channels] <= $channel_limit && [tcl::mathfunc::min {*}$channels] > 0}] \
      "channels [join [lmap width $channels {format %.2f $width}] {, }] um, at most $channel_limit"
  }
}

# Routing layers: the flow's setting, signal pins and power pins
set ::env(DESIGN) $design
set ::env(BUILD_ROOT) $build_root
set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::env(FLOW_THREADS) 1
source flow/settings.tcl
set limit [dict get $top_layer $design]
set limit_number [string range $limit 1 end]
set above {}
foreach bterm [$block getBTerms] {
  foreach entry [pin_side $bterm] {
    set layer [lindex $entry 1]
    if {[$bterm getSigType] ni {POWER GROUND} && [string range $layer 1 end] > $limit_number} {
      lappend above "[$bterm getName] $layer"
    }
  }
}
verdict routing_layers [expr {$top_routing_layer eq $limit && [llength $above] == 0}] \
  "flow routes signals up to $top_routing_layer, limit $limit, [llength $above] pins above it"

set power_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set power_layers [[$box getTechLayer] getName] 1
    }
  }
}
set power_layers [lsort [dict keys $power_layers]]
set wanted_power [expr {$design eq "gurk_tlb" ? "M9" : "M5"}]
verdict power_pins [expr {$power_layers eq $wanted_power}] "power pins on [expr {[llength $power_layers] ? $power_layers : "no layer"}], wanted $wanted_power"

# Scan: every flop is a scan flop, except the reset synchronizers' flops with
# an asynchronous reset, which stay off the chains
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[regexp {^DFF} $name] && ![string match DFFASR* $name]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops, [llength $plain] flops without scan[expr {[llength $plain] ? ", for example [lrange $plain 0 2]" : ""}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
