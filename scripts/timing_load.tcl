# One level, or the whole block flat, in sta at one corner and in one mode

set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_root/checks/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {tlb_bank tlb_xbar}
set sources {}
set stages [dict create]

proc load_error {message} {
  puts "FAIL $message"
  exit 1
}

# The database of a level's latest stage; by stage, since a stage rerun on
# unchanged inputs writes a newer file than the stages below it
proc newest_database {level} {
  global build_root
  set newest ""
  foreach stage {place scan cts route final} {
    set path $build_root/$level/$stage.odb
    if {[file exists $path]} {
      set newest $path
    }
  }
  return $newest
}

# Netlist and SPEF of a level: sign-off's, when it ran on the level's final
# database; otherwise those that level_views.tcl wrote from the latest one
proc level_files {level corner} {
  global build_root views_dir sources stages
  set database [newest_database $level]
  set signoff $build_root/signoff/$level
  set pattern [dict get {SS {slow|ss|max|wc} FF {fast|ff|min|bc}} $corner]
  set spefs {}
  foreach spef [glob -nocomplain $signoff/parasitics/*.spef] {
    if {[regexp -nocase "(^|\[_.-\])($pattern)(\[_.-\]|$)" [file rootname [file tail $spef]]]} {
      lappend spefs $spef
    }
  }
  if {[file exists $signoff/layout/final.v] && [llength $spefs] == 1 && [string match */final.odb $database]
      && [file mtime $signoff/layout/final.v] >= [file mtime $database]} {
    lappend sources "$level: sign-off's netlist and [lindex $spefs 0]"
    dict set stages $level final
    return [list $signoff/layout/final.v [lindex $spefs 0]]
  }

  if {$database eq ""} {
    load_error "$level: no database (final, route, cts, scan or place) under $build_root/$level"
  }
  set netlist $views_dir/$level.v
  set spef $views_dir/$level.spef
  foreach file [list $netlist $spef $views_dir/$level.source] {
    if {![file exists $file]} {
      load_error "$level: $file is missing; write it with scripts/level_views.tcl"
    }
  }
  set file [open $views_dir/$level.source]
  set origin [dict create]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] >= 2} {
      dict set origin [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  if {![dict exists $origin database] || ![dict exists $origin parasitics]} {
    load_error "$level: $views_dir/$level.source does not name its database and parasitics"
  }
  set written_from [dict get $origin database]
  if {$written_from ne $database || [file mtime $netlist] < [file mtime $database]} {
    load_error "$level: the views were written from $written_from, not from the latest $database"
  }
  lappend sources "$level: [file tail $database] ([dict get $origin parasitics] parasitics)"
  dict set stages $level [file rootname [file tail $database]]
  return [list $netlist $spef]
}

# The kit's clock gates give their falling CLK to GCLK arc the condition
# (ENA) + (!ENA * SE). Once scan_en is 1 it holds, and sta then turns off the
# gate's unconditional arc, so in shift no rising edge passes any clock gate.
# The SEQ views are therefore read from copies without that condition, one
# removed for every ICG cell.
set liberty_dir $build_root/checks/liberty
proc clock_gate_copy {kit} {
  global liberty_dir
  if {[catch {
    set file [open $kit]
    set text [read $file]
    close $file
  } message]} {
    load_error "cannot read $kit: $message"
  }
  set gates [regexp -all {\n\s*cell\s*\(ICG} $text]
  set removed [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$gates == 0 || $removed != $gates} {
    load_error "$kit: the clock-gate condition was removed $removed times for $gates ICG cells"
  }

  # Written aside and renamed, since another session may be reading it
  set copy $liberty_dir/[file tail $kit]
  if {[catch {
    file mkdir $liberty_dir
    set file [file tempfile partial $copy.partial]
    puts -nonewline $file $text
    close $file
    file attributes $partial -permissions 0644
    file rename -force $partial $copy
  } message]} {
    load_error "cannot write $copy: $message"
  }
  return $copy
}

# Kit views of the corner
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    set view $platform/lib/NLDM/asap7sc7p5t_$group
    if {[string match SEQ_* $group]} {
      set view [clock_gate_copy $view]
    }
    read_liberty $view
  }
}
lappend sources "kit's SEQ views of $corner: copies in $liberty_dir without the clock-gate condition"
foreach master {fakeram_256x128 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Netlists. The top is linked with every partition's own netlist, so nothing
# of a partition is seen through its abstract or its timing model.
set levels [expr {$design eq "gurk_tlb" ? [concat $partitions gurk_tlb] : [list $design]}]
set files [dict create]
foreach level $levels {
  dict set files $level [level_files $level $corner]
  read_verilog [lindex [dict get $files $level] 0]
}
link_design $design

set instances [dict create]
if {$design eq "gurk_tlb"} {
  foreach partition $partitions {
    set found [get_cells -quiet -filter "ref_name == $partition" *]
    if {[llength $found] == 0} {
      load_error "gurk_tlb: the netlist has no instance of $partition"
    }
    set names {}
    foreach cell $found {
      lappend names [get_full_name $cell]
    }
    dict set instances $partition [lsort $names]
  }
}

# The level's own parasitics ahead of the constraints, as at sign-off, so
# that the port budgets count from a register chosen on extracted clock
# arrivals
read_spef [lindex [dict get $files $design] 1]

# The words of at_mean_arrival, ranked over the top's own registers alone.
# Sign-off times the top with the partitions as timing models, so no register
# of a partition enters the mean that the top's port budgets count from.
# With them in it, the flat cluster inputs read -141.0 ps at SS where the
# top's sign-off read -49.5 ps.
proc top_mean_arrival {clock} {
  global instances
  set partition_names [concat {*}[dict values $instances]]
  lassign [::clock_arrival::measure $clock] name pins
  set own {}
  set times [dict create]
  dict for {pin corners} $pins {
    set path [split [sta::get_full_name $pin] /]
    if {[llength $path] > 2 && [lindex $path 0] in $partition_names} {
      continue
    }
    lappend own $pin
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {[llength $own] == 0} {
    load_error "no register of the top has a clock arrival of $name"
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # Nearest the mean at every corner, ties by name
  set ranked {}
  foreach pin $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    load_error "$name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $means {
    puts [format "ports of %s count from %s, %.1f ps off the mean of %d top registers, %.1f ps" \
      $name $label [expr {$off * 1e12}] [llength $own] [expr {$mean * 1e12}]]
  }
  return [list -clock $name -reference_pin $pin]
}

# Constraints of the mode, with the tree built, so the port budgets count
# from the registers' mean arrival and the clocks are propagated. The top's
# are read from a copy that calls top_mean_arrival instead.
set ::env(MODE) $mode
set ::clock_tree_built 1
set constraints flow/sdc/$design.sdc
if {$design eq "gurk_tlb"} {
  set file [open $constraints]
  set text [read $file]
  close $file
  if {[regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text] == 0} {
    load_error "$constraints never calls at_mean_arrival"
  }
  set file [file tempfile constraints $design.sdc]
  puts -nonewline $file $text
  close $file
}
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$design eq "gurk_tlb"} {
  file delete $constraints
}

# Parasitics, each partition's under every one of its instances. The level's
# own are read again, because sta times the loads and drivers that the
# constraints put on the ports only from then on.
read_spef [lindex [dict get $files $design] 1]
dict for {partition names} $instances {
  foreach name $names {
    read_spef -path $name [lindex [dict get $files $partition] 1]
  }
}

foreach line $sources {
  puts "read $line"
}

# Every net with a load must carry parasitics. A driver that the SPEF misses
# wholly is excused only when nothing loads it; one that it misses in part,
# as happens when a net shares its name with an instance, is never excused.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set missing {}
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partially unannotated"} {
      lappend missing "$name (in part)"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend missing "$name (not found)"
      continue
    }
    # The fanout one pin level on holds the driver itself
    if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      lappend missing $name
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
    continue
  } elseif {[string trim $line] ne ""} {
    load_error "unread line of report_parasitic_annotation: $line"
  }
}
set load_failures 0
if {[llength $missing] > 0} {
  puts "FAIL [llength $missing] driven nets have no parasitics, first [lrange $missing 0 4]"
  incr load_failures
}
