# Taps and power grid

source flow/settings.tcl
read_db $build/floorplan.odb

# Taps and end caps; rows within a halo of a macro are cut
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

log_step "power grid"
source flow/pdn_[expr {$design eq "gurk_tlb" ? "gurk_tlb" : "partition"}].tcl

log_step "grid check"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/power.odb
