# Flat timing of the whole block at one corner and in one mode

set design gurk_tlb
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "FAIL CORNER must be SS or FF and MODE func or shift, not $corner and $mode"
  exit 1
}
set start [clock seconds]
source scripts/timing_load.tcl
set tag ${mode}_[string tolower $corner]
set report_dir $build_root/checks/flat/$tag
file mkdir $report_dir
set failed $load_failures

proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

proc figure {name value} {
  puts "FIGURE $name [format %.1f $value]"
}

# The path end with the worst slack, or nothing when there is none
proc worst_path {path_ends} {
  set worst ""
  set worst_end ""
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
  }
  return $worst_end
}

# Flat timing needs every level with its clock tree
dict for {level stage} $stages {
  if {$stage ni {cts route final}} {
    fail "$level: the latest database is from $stage, before the clock tree"
  }
}

# Whole block
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  -group_path_count 5 > $report_dir/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  -group_path_count 5 > $report_dir/hold.rpt
# Path ends live only until the next search, so each is read at once
foreach {side delay} {setup max hold min} {
  set path_end [worst_path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  if {$path_end eq ""} {
    fail "no $side path found"
    continue
  }
  set worst [get_property $path_end slack]
  set total 0.0
  set violations 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr violations
  }
  figure flat_${side}_wns_ps_$tag $worst
  figure flat_${side}_tns_ps_$tag $total
  puts "FIGURE flat_${side}_violations_$tag $violations"
  if {$worst < 0} {
    fail [format "%s slack %.1f ps in %s at %s, %d endpoints below zero" $side $worst $mode $corner $violations]
  }
}

# Each partition boundary, into and out of every instance. Clock and scan
# enable pins carry no data path of their own.
set boundary_report [open $report_dir/boundaries.rpt w]
file delete $report_dir/boundary_paths.rpt
dict for {partition names} $instances {
  foreach name $names {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port in {clk scan_en}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    foreach {way pins} [list in $inputs out $outputs] {
      if {[llength $pins] == 0} {
        continue
      }
      foreach {side delay} {setup max hold min} {
        # One path per group, so the printed ends are the worst group's
        set path_end [worst_path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1]]
        if {$path_end eq ""} {
          puts $boundary_report "$name $way $side: no constrained path"
          continue
        }
        set worst [get_property $path_end slack]
        figure ${name}_${way}_${side}_ps_$tag $worst
        puts $boundary_report [format "%s %s %s: %.1f ps from %s to %s" $name $way $side $worst \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 1 \
          >> $report_dir/boundary_paths.rpt
      }
    }
  }
}
close $boundary_report

# Insertion delay to every flop, from the clk port. A flop that no rising
# clock edge reaches is timed by nothing, so it fails.
set latest 0.0
set latest_pin ""
set flops 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  incr flops
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
puts "FIGURE flat_flops_$tag $flops"
puts "FIGURE flat_flops_unclocked_$tag [llength $unclocked]"
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] of $flops flops get no rising clock in $mode at $corner, first [lrange $unclocked 0 2]"
}
figure flat_insertion_max_ps_$tag $latest
puts "latest flop clock: $latest_pin"
if {$latest > 595.0} {
  fail [format "insertion delay %.1f ps at %s, the limit is 595 ps" $latest $corner]
}

puts "FIGURE flat_seconds_$tag [expr {[clock seconds] - $start}]"
if {$failed > 0} {
  puts "FLAT TIMING $mode $corner FAIL ($failed)"
  exit 1
}
puts "FLAT TIMING $mode $corner PASS"
