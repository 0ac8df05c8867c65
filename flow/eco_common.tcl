# Procedures of the ECO stages on a routed database (flow/eco.tcl for a
# partition): the database's cells and connections before the change, the
# legal rows for new and resized cells only, the wires to route again, and a
# detailed route that frees the cells around a pin that lost its access
# points. The caller sets ::build, ::report and ::held_nets (nets whose
# wires stay as routed, such as the clock tree's).

proc report_line {line} {
  set file [open $::report a]
  puts $file $line
  close $file
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

# Place, orientation, master and status of every cell, and the pins of every
# signal net
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::pins_before [$net getName] [net_pins $net]
  }
}

# A cell that is new, moved or of another master since the snapshot
proc eco_changed_cell {inst} {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} {
    return 1
  }
  set before [dict get $::cells_before $name]
  return [expr {[lrange $before 0 3] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]}]
}

# Changed nets are estimated from placement, every other net keeps its
# extracted parasitics
proc eco_parasitics {spef} {
  estimate_parasitics -placement
  foreach timing_corner $::timing_corners {
    read_spef -corner $timing_corner $spef
  }
}

# New cells sit on the cells that they serve until legalized; unchanged
# cells are locked, so that only new and resized cells move
proc eco_legalize {} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $::cells_before $name] 3]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The nets of a cell within 3 um of a box lose their wires, except the held
# nets; returns how many
proc eco_free_box {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set freed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] > $x2 || [$box xMax] < $x1 || [$box yMin] > $y2 || [$box yMax] < $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {[dict exists $::held_nets [$net getName]]} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}

# Nets to route again: those whose pins changed, those of every cell that is
# new, moved or of another master, and, since the router stopped in its third
# pass on a register pin next to a new cell that had lost every access point
# (DRT-1231) on a net that was not changed, those of every cell within 3 um
# of a changed cell. A held net is routed again only where its own pins or
# cells changed.
proc eco_free_changed {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rerouted 0
  set held_changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[eco_changed_cell [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[dict exists $::held_nets $name]} {
        lappend held_changed $name
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  set reach [expr {3 * $dbu}]
  set neighbours 0
  foreach inst [$block getInsts] {
    if {![eco_changed_cell $inst]} continue
    set box [$inst getBBox]
    incr neighbours [eco_free_box [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  report_line "Nets routed again: $rerouted changed, $neighbours more beside changed cells"
  report_line "Held nets routed again, since a cell on them changed: [llength $held_changed] [lrange $held_changed 0 9]"
}

# Detailed route. A pin that still loses its access points stops the router
# (DRT-1231); the nets of its cell and of the cells around it are then routed
# again, at most twice. The error's text stays in the log, and the message
# is only its number.
proc eco_detailed_route {log} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::build/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 16 -verbose 1} message]} break
    set text $message
    if {[file exists $log]} {
      set file [open $log]
      set text [read $file]
      close $file
    }
    set found [regexp -all -inline {Pin (\S+)/[^/ ]+ does not have access point} $text]
    if {$attempt == 3 || ![llength $found]} {
      error $message
    }
    # The router prints the name as the database holds it, escapes and all
    set cell [lindex $found end]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $cell]]
    }
    if {$inst eq "NULL"} {
      error "detailed route stopped at $cell (DRT-1231), which is no instance of the database"
    }
    set box [$inst getBBox]
    set reach [expr {3 * $dbu}]
    set freed [eco_free_box [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    report_line "Detailed route attempt $attempt stopped at $cell: $freed nets around it routed again"
    global_route -start_incremental -congestion_iterations 5 -allow_congestion
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
  }
  set violations [detailed_route_num_drvs]
  report_line "Detailed route violations: $violations"
  return $violations
}

# Every signal net with a driver and a load has a wire after the detailed
# route; a net without one stops the stage. The router reports no marker for
# a net that it never routed.
proc eco_check_routed {} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers + [llength [$net getBTerms]] > 0 && $drivers + $loads > 1} {
      lappend unrouted [$net getName]
    }
  }
  report_line "Nets with pins and no wire after the detailed route: [llength $unrouted] [lrange $unrouted 0 9]"
  if {[llength $unrouted]} {
    utl::error FLW 203 "[llength $unrouted] nets have pins and no wire after the detailed route: [lrange $unrouted 0 9]"
  }
}
