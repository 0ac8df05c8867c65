# Partitions: the crossbar partition at the centre and the banks in the
# quadrants, each bank's crossbar edge toward the centre. The places are on
# the grids that keep every partition pin on the top's tracks, so they are
# taken exactly.

# Each view must have the outline that the partitions' synthesis gives, which
# the places below and the partitions' own pins assume
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {partition width height} [list tlb_bank $bank_width $bank_height tlb_xbar $xbar_width $xbar_height] {
  set master [[ord::get_db] findMaster $partition]
  set view_width [expr {double([$master getWidth]) / $dbu}]
  set view_height [expr {double([$master getHeight]) / $dbu}]
  if {abs($view_width - $width) > 0.001 || abs($view_height - $height) > 0.001} {
    utl::error FLW 27 [format "the %s view is %.3f x %.3f um, its synthesis gives %.3f x %.3f um: the view is stale" \
      $partition $view_width $view_height $width $height]
  }
}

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
# of the top's own logic in the column below it. The global placer of this
# kit counts every fixed macro into a region's area, so regions with the
# partitions beside them never converge; the regions are placement guides
# instead, kept as properties of the block for placement and the checks.
set column_west [expr {$west_x + $bank_width + $macro_halo}]
set column_east [expr {$east_x - $macro_halo}]
set regions [dict create \
  north [list $column_west [expr {$xbar_y + $xbar_height + $macro_halo}] $column_east [expr {$top_side - $core_margin}]] \
  south [list $column_west $core_margin $column_east [expr {$xbar_y - $macro_halo}]]]
dict for {name box} $regions {
  odb::dbStringProperty_create $block region_$name $box
}
