# Netlist and parasitics of a level's latest database for the timing checks

set design $::env(DESIGN)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_root/checks/views"}]
file mkdir $out_dir

# The database of the level's latest stage, unless CHECK_DB names one. By
# stage, not by date: a stage whose inputs' content is unchanged keeps its
# database, so a clock tree written again byte for byte is newer than the
# routed database below it.
set database ""
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  foreach stage {place scan cts route final} {
    set path $build_root/$design/$stage.odb
    if {[file exists $path]} {
      set database $path
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "FAIL $design: no database (final, route, cts, scan or place) under $build_root/$design"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "FAIL $database holds [$block getName], not $design"
  exit 1
}

# Kit views at the slow corner; the parasitics do not depend on the corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach master {fakeram_256x128 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach partition {tlb_bank tlb_xbar} {
  if {$design eq "gurk_tlb"} {
    set view $build_root/$partition/${partition}_ss.lib
    if {![file exists $view]} {
      puts "FAIL gurk_tlb: the partition view $view is missing"
      exit 1
    }
    read_liberty $view
  }
}

# Routed when any signal net has wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set stage [file rootname [file tail $database]]
set spef $out_dir/$design.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set kind extracted
} else {
  # The tree runs on M5, about 19 ohm/um against the platform's 51, as the
  # flow estimates it too
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
  set kind estimated
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$design.v

set file [open $out_dir/$design.source w]
puts $file "database $database"
puts $file "stage $stage"
puts $file "parasitics $kind"
puts $file "written [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
close $file
puts "$design: $out_dir/$design.v and $spef from $database ($stage, parasitics $kind)"
