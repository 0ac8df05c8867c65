# Partitions: the crossbar partition at the centre and the banks in the
# quadrants, each bank's crossbar edge toward the centre. The places are on
# the grids that keep every partition pin on the top's tracks, so they are
# taken exactly.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $partition_places $name]} {
    utl::error FLW 23 "partition instance $name has no place in the floorplan"
  }
  lassign [dict get $partition_places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  utl::info FLW 24 [format "%s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
if {[dict size $partition_places] != [llength [get_cells -filter "ref_name == tlb_bank || ref_name == tlb_xbar"]]} {
  utl::error FLW 25 "the top has not exactly four banks and one crossbar partition"
}

source flow/keepouts.tcl

# Regions: the stations in the column above the crossbar partition, the rest
# of the top's own logic in the column below it. Flops, clock gates and every
# cell that keeps its module's name join a region by that name: a station is
# any instance whose path has a part named *station*. Logic that synthesis
# renamed joins no region and is placed next to the flops it connects.
set column_west [expr {$west_x + $bank_width + $macro_halo}]
set column_east [expr {$east_x - $macro_halo}]
set north_region [list $column_west [expr {$xbar_y + $xbar_height + $macro_halo}] $column_east [expr {$top_side - $core_margin}]]
set south_region [list $column_west $core_margin $column_east [expr {$xbar_y - $macro_halo}]]

proc make_region {name box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

set north_group [make_region north $north_region]
set south_group [make_region south $south_region]
set counts [dict create north 0 south 0 free 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set path [split [string map {\\ ""} [$inst getName]] .]
  if {[llength $path] < 2} {
    dict incr counts free
  } elseif {[lsearch -glob [lrange $path 0 end-1] *station*] >= 0} {
    $north_group addInst $inst
    dict incr counts north
  } else {
    $south_group addInst $inst
    dict incr counts south
  }
}
if {[dict get $counts north] == 0} {
  utl::error FLW 26 "no station cells found for the north region"
}
utl::info FLW 28 "Regions: [dict get $counts north] cells in the north region, [dict get $counts south] in the south region, [dict get $counts free] free"
