# Placement guides of the top: each cell starts at the centre of its region,
# and global placement spreads the cells from there. The cluster ports'
# stations are the instances under the per-port blocks (g_port[0] to
# g_port[7]); the walker port's gate synchronizer starts beside the walker
# pins; every other cell, including those that synthesis renamed, starts in
# the south region, and connectivity carries it to its flops.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create north 0 south 0 west 0]
dict for {region name} {north north south south} {
  lassign [[odb::dbStringProperty_find $block region_$name] getValue] x1 y1 x2 y2
  dict set starts $region [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Walker pins, whose output gates the synchronizer feeds
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {![string match walker_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr pins
}
dict set starts west [list [expr {$pin_x / $pins + 5.0}] [expr {$pin_y / $pins}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set path [split [string map {\\ ""} [$inst getName]] .]
  if {[llength $path] > 1 && [string match {g_port\[*\]} [lindex $path 0]]} {
    set region north
  } elseif {[llength $path] > 1 && [lindex $path 0] eq "u_walker_gate_sync"} {
    set region west
  } else {
    set region south
  }
  lassign [dict get $starts $region] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict incr counts $region
}
if {[dict get $counts north] == 0} {
  utl::error FLW 26 "no station cells found for the north region"
}
utl::info FLW 28 "Placement guides: [dict get $counts north] cells start in the north region, [dict get $counts south] in the south region, [dict get $counts west] beside the walker pins"
