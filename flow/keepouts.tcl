# Keep-out around every macro: a placement blockage one halo wide, widened to
# the core edge where the strip left between macro and edge would hold only a
# few rows

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set narrow [expr {round(3 * $row_height * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  if {$x1 - [$core xMin] < $narrow} { set x1 [$core xMin] }
  if {$y1 - [$core yMin] < $narrow} { set y1 [$core yMin] }
  if {[$core xMax] - $x2 < $narrow} { set x2 [$core xMax] }
  if {[$core yMax] - $y2 < $narrow} { set y2 [$core yMax] }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
}
