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
