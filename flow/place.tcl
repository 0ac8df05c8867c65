# Placement: timing-driven global placement, design repair, legalization and
# timing repair, then the placed reports

source flow/settings.tcl
read_db $build/power.odb
read_timing_views
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

tee -file $build/place_setup.txt {check_setup -verbose}

# Synthesis buffers go; every port gets a buffer of its own
remove_buffers
buffer_ports

# Constant outputs. Synthesis gives each constant output its own buffer from
# one tie cell; remove_buffers takes those away and buffer_ports leaves a
# tie's net alone, so the crossbar partition's six constant-low outputs came
# out on one net, and the top's LVS found four of its nets shorted through
# the partition. Each output port on a shared net gets a tie cell of its own;
# a shared net that no tie cell drives stops the stage. The scan outputs,
# which the RTL ties low too, are left on their net: scan stitching takes
# them off it and removes the tie.
set block [ord::get_db_block]
set port_ties 0
foreach net [$block getNets] {
  set outputs {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out\[*} [$bterm getName]]} {
      lappend outputs $bterm
    }
  }
  if {[llength $outputs] < 2} continue
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 130 "output ports [join [lmap b $outputs {$b getName}] {, }] share net [$net getName], which no tie cell drives"
  }
  set tie_pin [[lindex [$tie getITerms] 0] getMTerm]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_pin [$iterm getMTerm]
    }
  }
  # The port that names the net stays on it: the netlist writer would
  # otherwise write the net under that port's name, on another port's
  # wire, and give the moved port two drivers
  set kept [lindex $outputs 0]
  foreach bterm $outputs {
    if {[$bterm getName] eq [$net getName]} {
      set kept $bterm
    }
  }
  foreach bterm $outputs {
    if {$bterm eq $kept} continue
    # A cell and a net of one name are refused by the netlist readers
    set name [regsub -all {[][]} "[$bterm getName]_tie" _]
    set copy [odb::dbInst_create $block [$tie getMaster] ${name}_cell]
    set copy_net [odb::dbNet_create $block $name]
    [$copy findITerm [$tie_pin getName]] connect $copy_net
    $bterm disconnect
    $bterm connect $copy_net
    incr port_ties
  }
}
utl::info FLW 131 "$port_ties output ports given a tie cell of their own"

# Global placement; the top's cells start from their regions
log_step "global placement"
set start {}
if {$design eq "gurk_tlb"} {
  source flow/guides_gurk_tlb.tcl
  set start -skip_initial_place
}
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding {*}$start
estimate_parasitics -placement
tee -file $build/place_global.txt {report_wns}
tee -file $build/place_global.txt -append {report_tns}

# Slew, capacitance and fanout, then legal rows. Case analysis holds scan_en
# and test_mode in the functional mode, which hides their nets from the
# repair, so they are released for it and the enables get their buffer trees.
log_step "design repair"
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement

# Setup repair, a second design repair for the slews that it leaves on long
# nets, then legal rows again
log_step "timing repair"
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supply pins of the cells that repair added
global_connect

log_step "reports"
write_db $build/place.odb
write_def $build/place.def
source flow/place_reports.tcl

# Congestion and timing on global routes, which the saved database leaves
# out. The ideal clock net is skipped; its tree comes later.
log_step "global route"
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $build/place_congestion.rpt -allow_congestion \
  -congestion_iterations 10 -skip_large_fanout_nets 1000
estimate_parasitics -global_routing
tee -file $build/place_report.txt -append {report_wns}
tee -file $build/place_report.txt -append {report_tns}
tee -file $build/place_paths_routed.txt {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
