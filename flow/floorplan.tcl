# Floorplan: netlist, scan flops, outline, pins and macros

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {$design eq "gurk_tlb"} {
  foreach partition $partitions {
    read_lef [partition_view $partition .lef]
  }
}
read_timing_views
source flow/geometry.tcl
read_verilog $build/synth.v
link_design $design

source flow/scan_swap.tcl

# Outline
report_outlines
switch $design {
  tlb_bank { set die [list 0 0 $bank_width $bank_height] }
  tlb_xbar { set die [list 0 0 $xbar_width $xbar_height] }
  gurk_tlb { set die [list 0 0 $top_side $top_side] }
}
lassign $die x1 y1 x2 y2
set core [list [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}] [expr {$x2 - $core_margin}] [expr {$y2 - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

source flow/pins_$design.tcl
source flow/macros_$design.tcl

write_db $build/floorplan.odb
