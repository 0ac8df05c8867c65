# Placement guides of the top: each cell starts at the centre of its region,
# and global placement spreads the cells from there. The cluster ports'
# stations are the instances under the per-port blocks (g_port[0] to
# g_port[7]); every other cell, including those that synthesis renamed,
# starts in the south region, and connectivity carries it to its flops.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create north 0 south 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set path [split [string map {\\ ""} [$inst getName]] .]
  set region [expr {[llength $path] > 1 && [string match {g_port\[*\]} [lindex $path 0]] ? "north" : "south"}]
  lassign [[odb::dbStringProperty_find $block region_$region] getValue] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict incr counts $region
}
if {[dict get $counts north] == 0} {
  utl::error FLW 26 "no station cells found for the north region"
}
utl::info FLW 28 "Placement guides: [dict get $counts north] cells start in the north region, [dict get $counts south] in the south region"
