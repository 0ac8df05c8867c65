# Hold-buffer share, SLVT share and utilization of a level's database

set design $::env(DESIGN)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# The database of a level's latest stage, unless CHECK_DB names one; by
# stage, since a stage rerun on unchanged inputs writes a newer file
proc newest_database {level} {
  global build_root
  set newest ""
  foreach stage {place scan cts route final} {
    set path $build_root/$level/$stage.odb
    if {[file exists $path]} {
      set newest $path
    }
  }
  return $newest
}

# Hold buffers are the cells that repair_timing -hold names hold<N>. A flow
# that inserts its own may list their names, one a line, in hold_buffers.txt
# beside the database.
proc hold_buffer_names {database} {
  set names {}
  set list_file [file dirname $database]/hold_buffers.txt
  if {[file exists $list_file]} {
    set file [open $list_file]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] ne ""} {
        dict set names [string trim $line] 1
      }
    }
    close $file
    puts "hold buffers: by the name hold<N> and the list $list_file"
  } else {
    puts "hold buffers: by the name hold<N> (no list beside the database)"
  }
  return $names
}

# Cell figures of one block. Fill and decap cells (class CORE SPACER) count
# nowhere, taps count only toward utilization, and macros and partitions
# count toward utilization but not as cells.
proc block_figures {block listed_holds} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 hold_cells 0 hold_area 0.0 slvt_cells 0 \
    tap_cells 0 used_area 0.0 unknown_vt 0 partitions {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[string match CORE_SPACER* $type]} {
      continue
    }
    dict set figures used_area [expr {[dict get $figures used_area] + $area}]
    if {[$master isBlock]} {
      dict lappend figures partitions $name
      continue
    }
    if {[string match CORE_WELLTAP* $type]} {
      dict incr figures tap_cells
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[regexp {^hold\d+$} [$inst getName]] || [dict exists $listed_holds [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr figures slvt_cells
    } elseif {![regexp {_ASAP7_75t_[LR]$} $name]} {
      dict incr figures unknown_vt
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $figures
}

# This level
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [newest_database $design]}]
if {$database eq "" || ![file exists $database]} {
  fail "$design: no database (final, route, cts, scan or place) under $build_root/$design"
  exit 1
}
puts "database: $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "$database holds [$block getName], not $design"
  exit 1
}
set own [block_figures $block [hold_buffer_names $database]]
if {[dict get $own cells] == 0} {
  fail "$design: the database holds no standard cells"
  exit 1
}
if {[dict get $own unknown_vt] > 0} {
  fail "$design: [dict get $own unknown_vt] cells have no LVT, RVT or SLVT suffix"
}

# Hold buffers, under 10% of cell area
set hold_limit 10.0
set hold_pct [expr {100.0 * [dict get $own hold_area] / [dict get $own cell_area]}]
figure ${design}_hold_buffers [dict get $own hold_cells]
figure ${design}_hold_buffer_area_pct [format %.2f $hold_pct]
if {$hold_pct >= $hold_limit} {
  fail [format "%s: hold buffers take %.2f%% of cell area, the limit is under %.0f%%" $design $hold_pct $hold_limit]
}

# SLVT, at most 32% of cells
set slvt_limit 32.0
set slvt_pct [expr {100.0 * [dict get $own slvt_cells] / [dict get $own cells]}]
figure ${design}_cells [dict get $own cells]
figure ${design}_slvt_cell_pct [format %.2f $slvt_pct]
if {$slvt_pct > $slvt_limit} {
  fail [format "%s: %.2f%% of cells are SLVT, the limit is %.0f%%" $design $slvt_pct $slvt_limit]
}

# Utilization: cells, taps and macros over the core. The outline is sized
# for the target from the synthesized scan netlist, which the grid stage's
# database holds with its taps and before any repair, so that figure is
# judged. Placement, the tree and hold repair add cells later, so the placed
# and final figures are only reported.
set utilization_targets [dict create tlb_bank 52.0 tlb_xbar 46.0]
set utilization_window 1.0

proc utilization {figures} {
  return [expr {100.0 * [dict get $figures used_area] / [dict get $figures core_area]}]
}

proc stage_figures {stage path} {
  global design
  if {![file exists $path]} {
    fail "$design: no $stage database $path, so its utilization cannot be read"
    return {}
  }
  puts "database: $stage $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $path
  set stage_block [[$stage_db getChip] getBlock]
  set name [$stage_block getName]
  set figures [block_figures $stage_block {}]
  odb::dbDatabase_destroy $stage_db
  if {$name ne $design} {
    fail "$path holds $name, not $design"
    return {}
  }
  if {[dict get $figures cells] == 0 || [dict get $figures core_area] <= 0} {
    fail "$design: $path has no standard cells or no core"
    return {}
  }
  return $figures
}

set sizing [stage_figures sizing $build_root/$design/power.odb]
set placed [stage_figures placed $build_root/$design/place.odb]
figure ${design}_tap_cells [dict get $own tap_cells]
figure ${design}_core_area_um2 [format %.1f [dict get $own core_area]]
foreach {stage figures} [list sizing $sizing placed $placed final $own] {
  if {$figures eq ""} continue
  figure ${design}_${stage}_utilization_pct [format %.2f [utilization $figures]]
  if {abs([dict get $figures core_area] - [dict get $own core_area]) > 0.01} {
    fail [format "%s: the %s database's core is %.1f um2, the latest database's %.1f um2" \
      $design $stage [dict get $figures core_area] [dict get $own core_area]]
  }
}
if {[dict exists $utilization_targets $design] && $sizing ne ""} {
  set target [dict get $utilization_targets $design]
  set sizing_pct [utilization $sizing]
  if {abs($sizing_pct - $target) > $utilization_window} {
    fail [format "%s: sizing utilization %.2f%%, the target is %.0f%% within %.0f point" \
      $design $sizing_pct $target $utilization_window]
  }
} elseif {![dict exists $utilization_targets $design]} {
  puts "utilization: $design has no target (its die follows from the partitions' outlines, the channels and the margins)"
}

# At the top, the whole block: each partition's latest database counted once
# for each of its instances
if {$design eq "gurk_tlb"} {
  set total $own
  set instances [dict create]
  foreach partition [dict get $own partitions] {
    dict incr instances $partition
  }
  if {[dict size $instances] == 0} {
    fail "gurk_tlb: no partition instance in $database"
  }
  dict for {partition count} $instances {
    set partition_database [newest_database $partition]
    if {$partition_database eq ""} {
      fail "gurk_tlb: no database of $partition, so the whole block cannot be counted"
      continue
    }
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_database
    set partition_figures [block_figures [[$partition_db getChip] getBlock] [hold_buffer_names $partition_database]]
    puts "$partition: $count instances, counted from $partition_database"
    foreach key {cells cell_area hold_cells hold_area slvt_cells tap_cells} {
      dict set total $key [expr {[dict get $total $key] + $count * [dict get $partition_figures $key]}]
    }
  }
  set hold_pct [expr {100.0 * [dict get $total hold_area] / [dict get $total cell_area]}]
  set slvt_pct [expr {100.0 * [dict get $total slvt_cells] / [dict get $total cells]}]
  figure block_cells [dict get $total cells]
  figure block_tap_cells [dict get $total tap_cells]
  figure block_hold_buffer_area_pct [format %.2f $hold_pct]
  figure block_slvt_cell_pct [format %.2f $slvt_pct]
  if {$hold_pct >= $hold_limit} {
    fail [format "whole block: hold buffers take %.2f%% of cell area" $hold_pct]
  }
  if {$slvt_pct > $slvt_limit} {
    fail [format "whole block: %.2f%% of cells are SLVT" $slvt_pct]
  }
}

if {$failed > 0} {
  puts "AREA TARGETS FAIL ($failed)"
  exit 1
}
puts "AREA TARGETS PASS"
