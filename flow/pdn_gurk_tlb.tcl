# Top grid: rails under the top's rows, M7 to M9 straps over the die, M6
# straps over the partitions

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach layer {M7 M8 M9} {
  lassign [dict get $top_straps $layer] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The top's rows cover 90,000 um2 for about 3,300 um2 of cells, so a dense
# grid there costs the router far more than the cells need. The rails get one
# M1 to M2 cut every 1.08 um instead of one every 36 nm, and each rail meets
# its M7 strap through a stack two cuts wide instead of one as wide as the
# strap. Both keep M3 to M6 free beside the straps.
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch {1.08 1.08}
add_pdn_connect -grid top -layers {M2 M7} -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default via arrays break the kit's via spacing above M6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition pins on M5
define_pdn_grid -name partitions -macro -cells $partitions -grid_over_boundary
lassign [dict get $top_straps M6] width spacing pitch offset
add_pdn_stripe -grid partitions -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# A gap in the M6 straps over each partition's clock pin. The tap nets come
# down from the H-tree on M7 to the pins on M5, and where a strap pair lay over
# a pin (two banks) the router could only short the tap net to it. The gap is
# 6 um long, so that it always holds a column between the M7 straps (5.4 um
# pitch), and it takes the vias that stood in it. The strap pieces on either
# side stay fed through their other M7 crossings.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gap_half [expr {round(3.0 * $dbu)}]
set gap_margin [expr {round(0.3 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set cut 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm clk] getBBox]
  set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set x1 [expr {$centre_x - $gap_half}]
  set x2 [expr {$centre_x + $gap_half}]
  set y1 [expr {[$pin yMin] - $gap_margin}]
  set y2 [expr {[$pin yMax] + $gap_margin}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"M6" in $layers} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        if {[$box getTechLayer] ne $m6} continue
        foreach {from to} [list [$box xMin] $x1 $x2 [$box xMax]] {
          if {$to > $from} {
            odb::dbSBox_create $swire $m6 $from [$box yMin] $to [$box yMax] [$box getWireShapeType] [$box getDirection]
          }
        }
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
}
utl::info FLW 150 "$cut M6 strap pieces cut over the partitions' clock pins"

# Nothing of M6 may be left over a clock pin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm clk] getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} continue
        if {[$box xMax] > [$pin xMin] - $gap_margin && [$box xMin] < [$pin xMax] + $gap_margin &&
            [$box yMax] > [$pin yMin] - $gap_margin && [$box yMin] < [$pin yMax] + $gap_margin} {
          utl::error FLW 151 "an M6 strap of $net_name lies over the clock pin of [$inst getName]"
        }
      }
    }
  }
}
