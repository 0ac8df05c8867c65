# Settings shared by the OpenROAD stages, by stage of the flow

set design $::env(DESIGN)
set build_root $::env(BUILD_ROOT)
set build $build_root/$design
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

proc log_step {step} {
  utl::info FLW 90 "[clock format [clock seconds] -format %T] $step"
}

set partitions {tlb_bank tlb_xbar}
set sram_masters {fakeram_256x128 fakeram7_128x64}

# Kit views. The ASAP7 cell libraries come first, because the first Liberty
# read sets the units of the constraints (ps and fF).
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $platform/lef/$master.lef
}

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  set kind ${vt}_${corner}_nldm
  foreach file [list AO_${kind}_211120.lib.gz INVBUF_${kind}_220122.lib.gz OA_${kind}_211120.lib.gz \
      SIMPLE_${kind}_211120.lib.gz SEQ_${kind}_220123.lib] {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach master $sram_masters {
  lappend liberty_files $platform/lib/NLDM/$master.lib
}

# The top sees each partition through the views of the routed partition, or
# with TOP_VIEWS=place through those written from its placed database
if {$design eq "gurk_tlb"} {
  set top_views [expr {[info exists ::env(TOP_VIEWS)] ? $::env(TOP_VIEWS) : "routed"}]
  if {$top_views ni {routed place}} {
    utl::error FLW 11 "TOP_VIEWS must be routed or place, not $top_views"
  }
  proc partition_view {partition file} {
    global build_root top_views
    set folder $build_root/$partition
    if {$top_views eq "place"} {
      set folder $folder/place_views
    }
    return $folder/$partition$file
  }
}

# The kit's Liberty files hold timing groups on output pins, which OpenSTA
# reports and ignores
suppress_message STA 1212

proc read_timing_views {} {
  global design liberty_files corner
  foreach file $liberty_files {
    read_liberty $file
  }
  if {$design eq "gurk_tlb"} {
    global partitions
    foreach partition $partitions {
      read_liberty [partition_view $partition _[string tolower $corner].lib]
    }
  }
}

# Cells left alone by synthesis and repair: the platform's list, scan flops
# and clock gates, and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 0.54
set macro_halo 1.08
set tap_distance 25

# Power. Partitions have M5 straps, one VDD and VSS pair every strap_pitch;
# the top has straps on M6 to M9: width, spacing, pitch and offset in um.
# M7 has a pair in every channel of 9.72 um, since the rows there reach the
# grid only through it.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.08
set top_straps [dict create \
  M6 {0.288 0.096 5.4 1.0} \
  M7 {0.544 0.128 5.4 2.0} \
  M8 {1.6 0.4 25.0 5.0} \
  M9 {1.6 0.4 25.0 5.0}]

# Placement and the congestion estimate. The crossbar partition spreads its
# cells more evenly: with the miss-merge table's set hold and answer marks
# (about 4% more cells) its global route left 48 overflows at 0.62, all on
# M2 and M4 in a column just east of the centre line.
set place_density [expr {$design eq "tlb_xbar" ? 0.58 : 0.62}]
set top_routing_layer [expr {$design eq "gurk_tlb" ? "M7" : "M5"}]
set cell_padding 1

# Constraints of this level in the functional mode
set sdc_file flow/sdc/$design.sdc
