# Timing views of the back-end stages: the slow and the fast corner in one
# session, so that repair sees setup at SS and hold at FF together. A stage
# that writes a view of one corner sets VIEW_CORNER and reads that corner alone.

suppress_message STA 1111
suppress_message STA 1140

proc kit_liberty {corner} {
  global platform sram_masters
  set files {}
  foreach vt {LVT RVT SLVT} {
    set kind ${vt}_${corner}_nldm
    foreach file [list AO_${kind}_211120.lib.gz INVBUF_${kind}_220122.lib.gz OA_${kind}_211120.lib.gz \
        SIMPLE_${kind}_211120.lib.gz SEQ_${kind}_220123.lib] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach master $sram_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

set timing_corners [expr {[info exists ::env(VIEW_CORNER)] ? [list $::env(VIEW_CORNER)] : {SS FF}}]
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach file [kit_liberty $timing_corner] {
    read_liberty -corner $timing_corner $file
  }
}

# Setup and hold slack of every corner, in ps, into a report file
proc report_corners {file title} {
  global timing_corners
  set out [open $file a]
  puts $out $title
  foreach timing_corner $timing_corners {
    set scene [sta::find_scene $timing_corner]
    puts $out [format "  %s  setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $timing_corner \
      [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    puts $out [format "        worst setup slack %8.1f, worst hold slack %8.1f" \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  close $out
}
