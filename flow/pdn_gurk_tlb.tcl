# Top grid: M1 rails and M2 followpins under the top's own rows, tied by via
# stacks to vertical M7 straps, with M8 and M9 straps above; M9 takes the
# bumps. M6 straps run only over the partitions, where they join the
# partitions' M5 power pins to M7. Over the top's rows they would cover the
# rails that the M7 stacks must reach.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach layer {M7 M8 M9} {
  lassign [dict get $top_straps $layer] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default via arrays break the kit's via spacing above M6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells $partitions -grid_over_boundary
lassign [dict get $top_straps M6] width spacing pitch offset
add_pdn_stripe -grid partitions -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
