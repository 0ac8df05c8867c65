# Top routing: signals on M2 to M7 with M1 for pin access, every clock net on
# M6 and M7, the trunk and H-tree at three times the width and twice the
# spacing; global route, repair on its parasitics, detailed route

source flow/settings.tcl
read_db $build/cts.odb
source flow/corners.tcl
# With the clock tree built, the placement-stage views are the ones that
# carry the partitions' planned tree
set tree_views [expr {$top_views eq "place" ? "_tree" : ""}]
foreach timing_corner $timing_corners {
  foreach partition $partitions {
    read_liberty -corner $timing_corner [partition_view $partition _[string tolower $timing_corner]$tree_views.lib]
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report $build/route_report.txt
set file [open $report w]
puts $file "Routing of $design"
close $file

# Wide rule for the trunk and the H-tree: three times the minimum width, as
# the kit's rules M6.W.3 and M7.W.3 forbid an even multiple (the top's
# sign-off drc found double-width H-tree wires), and twice the spacing. The
# tap nets, from each tap buffer to a partition's clock pin, keep the
# default rule: with the wide rule on them, the router took the crossbar
# partition's tap net about 200 um round, south on M2 and M3 and east on M5,
# before it came up to the pin at the partition's centre on M6 (117 ps at SS
# from the tap buffer to the pin, against 14 ps for a bank's tap; the taps
# spread over 120 ps, top of commit 4999b94). Whether the wide rule or the
# straps over the pin caused the detour was not found.
# The global route takes the spacing at twice the minimum (64 nm) and the
# detailed route at the kit's 72 nm beside a wire wider than 33 nm
# (flow/clock_rules.tcl).
source flow/clock_rules.tcl
create_ndr -name clock_tree -width {M6:M7 *3} -spacing {M6:M7 *2}
set file [open $build/cts_tree_nets.txt]
set tree_nets [split [string trim [read $file]] "\n"]
close $file
foreach name $tree_nets {
  if {![string match clock_tap_* $name]} {
    assign_ndr -ndr clock_tree -net $name
  }
  set_dont_touch [get_nets $name]
}

# Layers. The partitions take M1 to M5 under their outlines, so wires cross
# them on M6 and M7 only. M6 and M7 also hold the top's straps, one pair every
# 5.4 um, so they keep a larger reserve than the layers below.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.3
set_global_routing_layer_adjustment M7 0.3
log_step "global route"
file delete $build/route_congestion.rpt
global_route -congestion_report_file $build/route_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners $report "Global route"

# The router writes its congestion report only when something is congested
set congested 0
if {[file exists $build/route_congestion.rpt]} {
  set file [open $build/route_congestion.rpt]
  set congested [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
}
set file [open $report a]
puts $file "Global route: $congested congested grid cells"
close $file
if {$congested > 0} {
  write_db $build/route_failed.odb
  utl::error FLW 160 "global route left $congested congested grid cells, see $build/route_congestion.rpt"
}
tee -file $build/route_global_paths.txt {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Repair on global-route parasitics: slew and capacitance, setup, then hold
# with scan_en free, then legal rows; the router follows every change.
# Slew is repaired with scan_en free too. With scan_en held by case
# analysis, repair left 667 ps of slew on a clock gate copy's test enable.
log_step "repair on global route"
set test_ports [get_ports -quiet {scan_en test_mode}]
global_route -start_incremental -congestion_iterations 5 -allow_congestion
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
set_false_path -hold -to [get_pins -hierarchical */SE]
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5
set_case_analysis 0 $test_ports
detailed_placement
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_corners $report "Global route, after repair"
tee -file $build/route_repaired_paths.txt {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# ASAP7 has no antenna rules, so the detailed route follows at once. Each
# pass of the router over this die takes minutes, so the markers are written
# after every pass.
log_step "detailed route"
clock_rule_spacing 72
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 16 -verbose 1
set violations [detailed_route_num_drvs]
set file [open $report a]
puts $file "Detailed route violations: $violations"
close $file

estimate_parasitics -placement
write_db $build/route.odb
