# Routing on M1 to M5: global route, repair on its parasitics, antenna
# repair, detailed route

source flow/settings.tcl
read_db $build/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report $build/route_report.txt
set file [open $report w]
puts $file "Routing of $design"
close $file

# Global route. Signals use M2 to M5, and the tree M4 and M5 as its wire
# estimate assumed. M2 loses most to the cells' pins and the M1 and M2 rails,
# and M4 to the SRAMs' pin edges, so they are reserved more than M3 and M5;
# the figures follow the placed congestion report of the first bank run.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
log_step "global route"
global_route -congestion_report_file $build/route_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners $report "Global route"

# Overflow stops the stage: detailed routing never clears it. The router
# lists every congested cell of the grid in its report.
set congested [llength [regexp -all -inline {violation type} [read [set file [open $build/route_congestion.rpt]]]]]
close $file
set file [open $report a]
puts $file "Global route: $congested congested grid cells"
close $file
if {$congested > 0} {
  write_db $build/route_failed.odb
  utl::error FLW 130 "global route left $congested congested grid cells, see $build/route_congestion.rpt"
}

# Repair on global-route parasitics: slew and capacitance, then setup, then
# hold with scan_en free as in the tree stage, each followed by legal rows and
# an incremental route of the nets that moved
log_step "repair on global route"
set test_ports [get_ports -quiet {scan_en test_mode}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
set_case_analysis 0 $test_ports
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_corners $report "Global route, after repair"

# Antennas by the technology LEF's rules; ASAP7 has no diode cell, so
# violations are repaired by jumpers to a higher layer
log_step "antennas"
check_antennas -report_file $build/route_antennas_global.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3 -jumper_only
  global_connect
}

log_step "detailed route"
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M5 \
  -droute_end_iter 40 -verbose 1
set violations [detailed_route_num_drvs]
set file [open $report a]
puts $file "Detailed route violations: $violations"
close $file
check_antennas -report_file $build/route_antennas.rpt
set file [open $report a]
puts $file "Antenna violations after detailed route: [ant::antenna_violation_count]"
close $file

estimate_parasitics -placement
write_db $build/route.odb
