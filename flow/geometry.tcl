# Outlines of the three levels and the places of the partitions in the top,
# derived from the synthesized cell areas of both partitions

# Figures written by synthesis
proc synthesis_figures {partition} {
  global build_root
  set figures {}
  set file [open $build_root/$partition/synth_area.txt]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}

proc snap {value grid {offset 0.0}} {
  return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

# SRAM outlines from their LEF views
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach master $sram_masters {
  set view [[ord::get_db] findMaster $master]
  dict set sram_size $master [list [expr {double([$view getWidth]) / $dbu}] [expr {double([$view getHeight]) / $dbu}]]
  dict set sram_area $master [expr {[::tcl::mathop::* {*}[dict get $sram_size $master]]}]
}

# Targets
set bank_utilization 0.52
set xbar_utilization 0.46
set top_margin 10.0

# Each partition has its own margin between die and core
set partition_edge [expr {2 * $core_margin}]

# Taps cost one cell of 0.108 x 0.27 um every 25 um of each row, 0.43% of
# the core; the end caps come on top where rows are cut by macros
set tap_share [expr {0.108 / $tap_distance}]

# Grids. Positions in the top are multiples of 0.432 um across (sites and M5
# tracks) and 2.16 um up (rows and M4 tracks), so the partition pins stay on
# the top's tracks. A mirrored partition keeps its pins on track only if its
# width is 0.216 um and its height 1.08 um off those grids.
set grid_x 0.432
set grid_y 2.16

# Channels between the partitions: the nearest width to the planned 10 um that
# keeps a mirrored bank on the M4 and M2 tracks
set channel 9.72

# Crossbar partition: a square at 46%
set xbar_figures [synthesis_figures tlb_xbar]
set xbar_area [expr {[dict get $xbar_figures cell_area_scan] + [dict get $sram_area fakeram7_128x64]}]
set xbar_core [expr {sqrt($xbar_area / ($xbar_utilization - $tap_share))}]
set xbar_width [snap [expr {$xbar_core + $partition_edge}] $grid_y [expr {$grid_y / 2}]]
set xbar_height $xbar_width

# Bank. Each SRAM has all its signal pins on one edge, and every one of
# them leaves through the mouth of the channel that the edge faces, since no
# layer of the partition crosses an SRAM sideways. A channel must therefore
# be wide enough for the vertical M3 and M5 tracks that those nets need, with
# the global router's 25% reserve and the M5 straps taken off. That sets the
# width of the SRAM row and so the bank's width; 52% then sets its height.
set sram_pins 0
foreach mterm [[[ord::get_db] findMaster fakeram_256x128] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr sram_pins
  }
}
set tracks_per_um 0.0
foreach layer {M3 M5} {
  set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set strap_share [expr {(2 * $strap_width + $strap_spacing) / $strap_pitch / 2}]
set tracks_per_um [expr {0.75 * $tracks_per_um * (1.0 - $strap_share)}]
set sram_edge_channel [expr {$sram_pins / $tracks_per_um}]

set bank_figures [synthesis_figures tlb_bank]
set bank_area [expr {[dict get $bank_figures cell_area_scan] + 5 * [dict get $sram_area fakeram_256x128]}]
set bank_core_width [expr {5 * ([lindex [dict get $sram_size fakeram_256x128] 0] + $sram_edge_channel)}]
set bank_width [snap [expr {$bank_core_width + $partition_edge}] $grid_x [expr {$grid_x / 2}]]
set bank_core_height [expr {$bank_area / ($bank_utilization - $tap_share) / ($bank_width - $partition_edge)}]
set bank_height [snap [expr {$bank_core_height + $partition_edge}] $grid_y [expr {$grid_y / 2}]]

# Top: west to east a margin, a bank, a channel, the crossbar partition, a
# channel, a bank and a margin; south to north a margin, a bank, a channel, a
# bank and a margin. The shorter side gets wider margins to make the square.
set top_width [expr {2 * $top_margin + 2 * $bank_width + 2 * $channel + $xbar_width}]
set top_height [expr {2 * $top_margin + 2 * $bank_height + $channel}]
set top_side [expr {ceil(max($top_width, $top_height) / $grid_y) * $grid_y}]

set west_x [snap [expr {($top_side - (2 * $bank_width + 2 * $channel + $xbar_width)) / 2}] $grid_x]
set xbar_x [expr {$west_x + $bank_width + $channel}]
set east_x [expr {$xbar_x + $xbar_width + $channel}]
set south_y [snap [expr {($top_side - (2 * $bank_height + $channel)) / 2}] $grid_y]
set north_y [expr {$south_y + $bank_height + $channel}]
set xbar_y [snap [expr {$north_y - $channel / 2 - $xbar_height / 2}] $grid_y]

# instance: x, y of the placed outline's lower left corner, orientation
set partition_places [dict create \
  u_bank0 [list $west_x $north_y R0] \
  u_bank1 [list $west_x $south_y MX] \
  u_bank2 [list $east_x $north_y MY] \
  u_bank3 [list $east_x $south_y R180] \
  u_xbar [list $xbar_x $xbar_y R0]]

# Bank ports face the crossbar partition along the part of the crossbar edge
# that overlaps it, from the bank's south corner up. Mirrored banks count the
# same way from the channel between the northern and southern banks, so the
# crossbar partition sees the upper groups in order and the lower ones reversed.
set bank_pin_gap 0.5
set bank_pin_span [expr {min($xbar_y + $xbar_height - $north_y, $south_y + $bank_height - $xbar_y) - 2 * $bank_pin_gap}]
set bank_pin_count [expr {[dict get $bank_figures port_bits] - 1}]
set bank_pin_pitch [expr {min($row_height / 2, $bank_pin_span / ($bank_pin_count - 1))}]

# Offsets of the bank groups in the crossbar partition's frame: a pin at y in
# the bank's frame lands at north_offset + y (upper banks) or south_offset - y
# (lower banks)
set north_offset [expr {$north_y - $xbar_y}]
set south_offset [expr {$south_y + $bank_height - $xbar_y}]

# Pin i of a bank's group: layer and y in the bank's frame, M4 and M2 in turn
proc bank_pin_place {index} {
  global bank_pin_gap bank_pin_pitch
  set layer [expr {$index % 2 ? "M2" : "M4"}]
  set y [expr {$bank_pin_gap + $index * $bank_pin_pitch}]
  return [list $layer [nearest_track $layer y $y]]
}

# Bank ports in the crossbar partition's order, nearest the centre line first:
# lookups and results, which the allocator and response buffers need soonest,
# then the engine's handshakes and the fill channel, then reset and scan. Each
# entry is a bank port; the crossbar partition's peer is bank_<port>, bit
# bank * width + bit.
set bank_pin_groups {lookup_valid lookup_data result_valid result_data slot_request fill_credit init_done fill_valid fill_data rst_n scan_en scan_in scan_out}
set bank_pins_without_peer {rst_n scan_en scan_in scan_out}

# Pin helpers

# Track coordinates of a layer along one axis, from the floorplan's track
# grids. M2 loses the track on each row boundary, where the rails run.
proc tracks {layer axis} {
  global track_cache row_height
  if {![info exists track_cache($layer,$axis)]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row [expr {round($row_height * $dbu)}]
    set coordinates {}
    foreach coordinate [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
      if {$layer eq "M2" && $coordinate % $row == 0} continue
      lappend coordinates [expr {double($coordinate) / $dbu}]
    }
    set track_cache($layer,$axis) [lsort -real -unique $coordinates]
  }
  return $track_cache($layer,$axis)
}

# Nearest track to a coordinate, skipping any that falls in one of the
# given {low high} windows (power straps on the same layer)
proc nearest_track {layer axis value {avoid {}}} {
  set coordinates [tracks $layer $axis]
  set below [lsearch -sorted -real -bisect $coordinates $value]
  set above [expr {$below + 1}]
  while {1} {
    set candidates {}
    foreach index [list $below $above] {
      if {$index >= 0 && $index < [llength $coordinates]} {
        lappend candidates [lindex $coordinates $index]
      }
    }
    if {![llength $candidates]} {
      error "no free $layer track near $value"
    }
    set best ""
    foreach candidate $candidates {
      set free 1
      foreach window $avoid {
        if {$candidate >= [lindex $window 0] && $candidate <= [lindex $window 1]} {
          set free 0
        }
      }
      if {$free && ($best eq "" || abs($candidate - $value) < abs($best - $value))} {
        set best $candidate
      }
    }
    if {$best ne ""} {
      return $best
    }
    incr below -1
    incr above
  }
}

# Windows taken by the top's straps on a layer, with 50 nm to spare; origin
# is where the grid that draws them starts, and the offset is to the centre
# of the first strap of each pair
proc strap_windows {layer extent origin} {
  global top_straps
  if {![dict exists $top_straps $layer]} {
    return {}
  }
  lassign [dict get $top_straps $layer] width spacing pitch offset
  set windows {}
  for {set centre [expr {$origin + $offset}]} {$centre < $extent} {set centre [expr {$centre + $pitch}]} {
    lappend windows [list [expr {$centre - $width / 2 - 0.05}] [expr {$centre + 1.5 * $width + $spacing + 0.05}]]
  }
  return $windows
}

# Port names of a bus in bit order, or the port itself
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    set port_name [get_full_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $port_name -> bit
    lappend bits [list $bit $port_name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Pin shapes
set pin_length 0.3
set pin_width [dict create M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032]

# One pin with its inner end inside the die: side is the edge it sits on, or
# inside for a pin away from the edges
proc place_one_pin {name layer side x y} {
  global pin_length pin_width
  set width [dict get $pin_width $layer]
  switch $side {
    west   { set x [expr {$x + $pin_length / 2}]; set size [list $pin_length $width] }
    east   { set x [expr {$x - $pin_length / 2}]; set size [list $pin_length $width] }
    south  { set y [expr {$y + $pin_length / 2}]; set size [list $width $pin_length] }
    north  { set y [expr {$y - $pin_length / 2}]; set size [list $width $pin_length] }
    inside { set size [list $width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# Pins spread evenly between two points along an edge, on the given layers in
# turn and each on its own track, clear of straps drawn from strap_origin
proc place_edge_pins {names side from to layers {strap_origin 0.0}} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set axis [expr {$side in {north south} ? "x" : "y"}]
  set fixed [dict create west 0.0 south 0.0 \
    east [expr {double([$die xMax]) / $dbu}] north [expr {double([$die yMax]) / $dbu}]]
  set index 0
  set extent [expr {double($axis eq "x" ? [$die xMax] : [$die yMax]) / $dbu}]
  foreach layer $layers {
    set taken($layer) [strap_windows $layer $extent $strap_origin]
  }
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [nearest_track $layer $axis [expr {$from + $index * $pitch}] $taken($layer)]
    lappend taken($layer) [list [expr {$along - 0.001}] [expr {$along + 0.001}]]
    if {$axis eq "x"} {
      place_one_pin $name $layer $side $along [dict get $fixed $side]
    } else {
      place_one_pin $name $layer $side [dict get $fixed $side] $along
    }
    incr index
  }
}

# Every port must have its pin
proc check_pins {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 10 "[llength $missing] ports have no pin, for example [lrange $missing 0 4]"
  }
}

proc report_outlines {} {
  foreach name {xbar_width bank_width bank_height top_side channel sram_edge_channel bank_pin_span bank_pin_pitch} {
    upvar #0 $name value
    puts [format "outline %-16s %9.3f um" $name $value]
  }
  foreach name {bank_area xbar_area} {
    upvar #0 $name value
    puts [format "outline %-16s %9.1f um2" $name $value]
  }
}
