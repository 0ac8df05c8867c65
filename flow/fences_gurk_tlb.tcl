# Station fences of the top: each cluster port's stations and pin buffers in
# a box under the port's own pins, below the north edge. The global placer of
# this kit counts every fixed macro into a region's area (see the regions in
# flow/macros_gurk_tlb.tcl), so global placement sees the fenced cells as
# fixed cells in their boxes, and the rest of the logic settles around them.
# The fences themselves are made afterwards (release_station_fences), and
# every later legalization keeps the cells in them.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_origin [lindex [$first_row getOrigin] 0]
set core_top 0
foreach row [$block getRows] {
  set core_top [expr {max($core_top, [[$row getBBox] yMax])}]
}
set fence_density 0.6
set fence_channel [expr {round(0.5 * $dbu)}]

# The fences stand 70 um below the core's top edge. At the edge the stations'
# clock branch ran about 310 um from the root, and even with repeaters their
# registers came 91 ps after the other top registers at SS (584.5 against
# 493.1 ps); the balance then made the top's registers 68 ps later than the
# partitions' port registers (579.5 against 511.4 ps) and the latest of them
# 603 ps from the pin. At 70 um below the edge the top's registers came 32 ps
# after the partitions' (544.3 ps), and the cluster pins' wires are about
# 75 um long.
set fence_drop 70.0

# Port of each cluster pin
set request_width [expr {[llength [get_ports {cluster_req_data[*]}]] / 8}]
set response_width [expr {[llength [get_ports {cluster_rsp_data[*]}]] / 8}]
set pin_port [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^cluster_(req|rsp)_(valid|ready)\[(\d+)\]$} $name -> side kind port]} {
    dict set pin_port $name $port
  } elseif {[regexp {^cluster_req_data\[(\d+)\]$} $name -> bit]} {
    dict set pin_port $name [expr {$bit / $request_width}]
  } elseif {[regexp {^cluster_rsp_data\[(\d+)\]$} $name -> bit]} {
    dict set pin_port $name [expr {$bit / $response_width}]
  }
}

# Members: the stations' own cells by name, and the buffers between them
# and their port's pins
set owner [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_port\[(\d+)\]\.} $name -> port]} {
    dict set owner $inst $port
  } elseif {![string match *.* $name]} {
    lappend loose $inst
  }
}
foreach inst $loose {
  set ports [dict create]
  set foreign 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[dict exists $owner $cell]} {
        dict set ports [dict get $owner $cell] 1
      } else {
        incr foreign
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $pin_port [$bterm getName]]} {
        dict set ports [dict get $pin_port [$bterm getName]] 1
        incr pins
      } else {
        incr foreign
      }
    }
  }
  if {$foreign == 0 && $pins > 0 && [dict size $ports] == 1} {
    dict set owner $inst [lindex [dict keys $ports] 0]
  }
}

# Pin position that a cell serves: the mean x of its port's pins on its own
# nets or one cell further
proc pin_x_of {inst port} {
  global pin_port block
  set xs {}
  set cells [list $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      lappend cells [$other getInst]
    }
  }
  foreach cell [lsort -unique $cells] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[dict exists $pin_port [$bterm getName]] && [dict get $pin_port [$bterm getName]] == $port} {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
}

# One box a port, as wide as its pins less a channel on each side and as
# deep as its cells need at the fence density, from the top of the core.
# Each cell stands at the x of the pins that it serves, or spread over the
# box, and is held there through global placement.
set fence_boxes [dict create]
set fence_members [dict create]
for {set port 0} {$port < 8} {incr port} {
  set pin_x1 1e12
  set pin_x2 -1e12
  dict for {name pin} $pin_port {
    if {$pin != $port} continue
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set pin_x1 [expr {min($pin_x1, [$box xMin])}]
    set pin_x2 [expr {max($pin_x2, [$box xMax])}]
  }
  set members {}
  set area 0.0
  dict for {inst port_of} $owner {
    if {$port_of != $port} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $members] == 0 || $pin_x2 < $pin_x1} {
    utl::error FLW 210 "cluster port $port has no station cells or no pins"
  }
  set x1 [expr {$row_origin + (($pin_x1 + $fence_channel - $row_origin) / $site_width) * $site_width}]
  set x2 [expr {$row_origin + (($pin_x2 - $fence_channel - $row_origin) / $site_width) * $site_width}]
  set rows [expr {int(ceil($area / $fence_density / ($x2 - $x1) / $row_height))}]
  set y2 [expr {$core_top - int(round($fence_drop * $dbu / $row_height)) * $row_height}]
  set y1 [expr {$y2 - $rows * $row_height}]
  dict set fence_boxes $port [list $x1 $y1 $x2 $y2]
  dict set fence_members $port $members

  set index 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set x [pin_x_of $inst $port]
    if {$x eq ""} {
      set x [expr {$x1 + ($index * 7919) % ($x2 - $x1)}]
    }
    set x [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
    set y [expr {$y1 + ($index % $rows) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::info FLW 211 [format "Station fence %d: %d cells, %.1f um2, at (%.2f %.2f) to (%.2f %.2f)" $port [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

proc release_station_fences {} {
  global block fence_boxes fence_members
  dict for {port box} $fence_boxes {
    set region [odb::dbRegion_create $block station_fence_$port]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region station_fence_$port]
    foreach inst [dict get $fence_members $port] {
      $inst setPlacementStatus PLACED
      $group addInst $inst
    }
  }
}
