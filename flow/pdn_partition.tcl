# Partition grid: M1 rails and M2 followpins under the rows, and M5 straps
# over the whole core, SRAMs included, where they cross the SRAMs' M4 supply
# stripes. The M5 straps are the partition's power pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
