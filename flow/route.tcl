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
# estimate assumed. Usage after the first bank run was 25% on M2, 28% on M3,
# 18% on M4 and 11% on M5, and every overflow sat at the SRAMs' pin edges and
# the channels between them, so the reserve is kept moderate: more on M2,
# which also carries the cells' pins and the followpins, least on M5.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
log_step "global route"
set congestion_report $build/route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners $report "Global route"

# Overflow stops the stage: detailed routing never clears it. The router
# writes the report only when cells stay congested, and lists every one.
set congested 0
set congested_nets {}
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set congestion [read $file]
  close $file
  set congested [llength [regexp -all -inline {violation type} $congestion]]
  set congested_nets [lsort -unique [regexp -all -inline {net:\S+} $congestion]]
}
set file [open $report a]
puts $file "Global route: $congested congested grid cells, on nets [lrange $congested_nets 0 9]"
close $file
if {$congested} {
  write_db $build/route_failed.odb
  utl::error FLW 130 "global route left $congested congested grid cells on [llength $congested_nets] nets, see $congestion_report"
}

tee -file $build/route_global_paths.txt {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Repair on global-route parasitics: slew and capacitance, then setup, then
# hold with scan_en free as in the tree stage, then legal rows. Setup repair
# keeps the tree stage's hold buffers. The router follows each change
# incrementally, held to two rounds of rip-up a pass; with the first route's
# thirty, repair_design had not finished one pass in eight minutes.
log_step "repair on global route"
set test_ports [get_ports -quiet {scan_en test_mode}]
global_route -start_incremental -congestion_iterations 2 -allow_congestion
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
set_false_path -hold -to [get_pins -hierarchical */SE]
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5
set_case_analysis 0 $test_ports
detailed_placement
file delete -force $build/route_congestion_repair.rpt
global_route -end_incremental -congestion_iterations 2 -allow_congestion \
  -congestion_report_file $build/route_congestion_repair.rpt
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

# The detailed router takes its layers from set_routing_layers: M2 to M5,
# with M1 for pin access. The first bank run reached 5 violations after seven
# iterations and held 5 to 10 for eight more, so it stops after twelve with
# the markers written every four.
log_step "detailed route"
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 4 -droute_end_iter 12 -verbose 1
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
