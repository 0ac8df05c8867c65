# Clock targets of a partition, or of the whole block flat, at one corner

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode func
if {$corner ni {SS FF}} {
  puts "FAIL CORNER must be SS or FF, not $corner"
  exit 1
}
source scripts/timing_load.tcl
set tag [string tolower $corner]
set failed $load_failures

proc fail {message} {
  global failed
  puts "FAIL $message"
  incr failed
}

proc figure {name value} {
  puts "FIGURE $name [format %.1f $value]"
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Limits of the specification, in ps
set insertion_limit 595.0
set partition_skew_limit 80.0
set tap_spread_limit 20.0
set neighbour_skew_limit 100.0
set sram_lead_range {30.0 50.0}

# Clock arrival of every flop, by instance. Arrivals are the late ones of the
# rising edge, from the clk port at time 0, with the derates of the SDC.
set flop_arrival [dict create]
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match fakeram* $reference]} {
    lappend sram_clock_pins $pin
    continue
  }
  if {![regexp {^(SDF|DFF)} $reference]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e9} {
    fail "[get_full_name $pin] has no clock arrival"
    continue
  }
  dict set flop_arrival [get_full_name $cell] $arrival
}
if {[dict size $flop_arrival] == 0} {
  fail "$design: no flop has a clock arrival"
  exit 1
}

# Arrival range of the flops whose names start with a prefix
proc arrival_range {prefix} {
  global flop_arrival
  set values {}
  dict for {name arrival} $flop_arrival {
    if {[string match $prefix* $name]} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# The tree is built at the cts stage
dict for {level stage} $stages {
  if {$stage ni {cts route final}} {
    fail "$level: the latest database is from $stage, before the clock tree"
  }
}
lassign [arrival_range ""] earliest latest count

# Insertion delay to every flop
figure ${design}_insertion_max_ps_$tag $latest
figure ${design}_insertion_min_ps_$tag $earliest
if {$latest > $insertion_limit} {
  fail [format "%s: insertion delay %.1f ps at %s, the limit is %.0f ps" $design $latest $corner $insertion_limit]
}

if {$design ne "gurk_tlb"} {

  # Skew within the partition
  set skew [expr {$latest - $earliest}]
  figure ${design}_skew_ps_$tag $skew
  puts [format "%s: %d flops clocked from %.1f to %.1f ps" $design $count $earliest $latest]
  if {$skew > $partition_skew_limit} {
    fail [format "%s: skew %.1f ps at %s, the limit is %.0f ps" $design $skew $corner $partition_skew_limit]
  }

  # Each SRAM against the flops that drive its inputs: its clock must come
  # earlier than every one of them, by 30 to 50 ps on their mean at SS
  if {[llength $sram_clock_pins] == 0} {
    fail "$design: no SRAM clock pin found"
  }
  set leads {}
  foreach clock_pin $sram_clock_pins {
    set sram [get_cells -of_objects $clock_pin]
    set sram_arrival [get_property $clock_pin arrival_max_rise]
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend inputs $pin
      }
    }
    set drivers {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      set name [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $flop_arrival $name]} {
        lappend drivers [dict get $flop_arrival $name]
      }
    }
    if {[llength $drivers] == 0} {
      fail "[get_full_name $sram]: no flop drives its inputs"
      continue
    }
    set lead [expr {[mean $drivers] - $sram_arrival}]
    set least [expr {[tcl::mathfunc::min {*}$drivers] - $sram_arrival}]
    lappend leads $lead
    puts [format "%s: clock at %.1f ps, %d driving flops at %.1f to %.1f ps, ahead by %.1f ps on their mean" \
      [get_full_name $sram] $sram_arrival [llength $drivers] [tcl::mathfunc::min {*}$drivers] \
      [tcl::mathfunc::max {*}$drivers] $lead]
    if {$least <= 0.0} {
      fail [format "%s: a driving flop is clocked %.1f ps before the SRAM at %s" [get_full_name $sram] [expr {-$least}] $corner]
    }
    if {$corner eq "SS" && ($lead < [lindex $sram_lead_range 0] || $lead > [lindex $sram_lead_range 1])} {
      fail [format "%s: clock %.1f ps ahead of its driving flops at SS, the range is %.0f to %.0f ps" \
        [get_full_name $sram] $lead {*}$sram_lead_range]
    }
  }
  if {[llength $leads] > 0} {
    figure ${design}_sram_lead_min_ps_$tag [tcl::mathfunc::min {*}$leads]
    figure ${design}_sram_lead_max_ps_$tag [tcl::mathfunc::max {*}$leads]
  }

} else {

  # Insertion delay by level
  dict for {partition names} $instances {
    foreach name $names {
      set range [arrival_range $name/]
      if {$range eq ""} {
        fail "$name: no flop with a clock arrival"
        continue
      }
      figure ${name}_insertion_max_ps_$tag [lindex $range 1]
      figure ${name}_skew_ps_$tag [expr {[lindex $range 1] - [lindex $range 0]}]
    }
  }
  set own {}
  dict for {name arrival} $flop_arrival {
    if {[string first / $name] < 0} {
      lappend own $arrival
    }
  }
  if {[llength $own] > 0} {
    figure gurk_tlb_own_insertion_max_ps_$tag [tcl::mathfunc::max {*}$own]
    figure gurk_tlb_own_insertion_min_ps_$tag [tcl::mathfunc::min {*}$own]
  }

  # Taps: the partition's clock pin, read at the cells that it feeds inside
  # the partition, since hierarchical pins carry no arrival
  set taps [dict create]
  dict for {partition names} $instances {
    foreach name $names {
      set arrivals {}
      set clock_net [get_nets -quiet $name/clk]
      if {$clock_net eq ""} {
        fail "$name: no net named clk inside the partition"
        continue
      }
      foreach pin [get_pins -of_objects $clock_net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      if {[llength $arrivals] == 0} {
        fail "$name: nothing inside is driven by its clock pin"
        continue
      }
      dict set taps $name [tcl::mathfunc::min {*}$arrivals]
      figure ${name}_tap_ps_$tag [dict get $taps $name]
    }
  }
  if {[dict size $taps] != 5} {
    fail "gurk_tlb: [dict size $taps] taps found, not five"
  }
  if {[dict size $taps] > 0} {
    set values [dict values $taps]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    figure gurk_tlb_tap_spread_ps_$tag $spread
    if {$spread > $tap_spread_limit} {
      fail [format "gurk_tlb: taps spread over %.1f ps at %s, the limit is %.0f ps" $spread $corner $tap_spread_limit]
    }
  }

  # Port registers of neighbouring partitions: for every input pin of a
  # partition, the flops that launch into it and the flops inside that
  # capture from it. The top's own registers are paired too, for the record.
  # Clock and test pins are left out.
  set skipped {clk scan_en test_mode scan_in*}
  set pairs [dict create]
  dict for {partition names} $instances {
    foreach name $names {
      foreach boundary_pin [get_pins $name/*] {
        set port [string range [get_full_name $boundary_pin] [string length $name/] end]
        if {[get_property $boundary_pin direction] ne "input"} {
          continue
        }
        set skip 0
        foreach pattern $skipped {
          if {[string match $pattern $port]} {
            set skip 1
          }
        }
        if {$skip} {
          continue
        }
        set captures {}
        foreach end [get_fanout -from $boundary_pin -flat -endpoints_only] {
          set flop [get_full_name [get_cells -of_objects $end]]
          if {[string match $name/* $flop] && [dict exists $flop_arrival $flop]} {
            lappend captures [dict get $flop_arrival $flop]
          }
        }
        if {[llength $captures] == 0} {
          continue
        }
        foreach start [get_fanin -to $boundary_pin -flat -startpoints_only] {
          set flop [get_full_name [get_cells -of_objects $start]]
          if {![dict exists $flop_arrival $flop]} {
            continue
          }
          set owner [expr {[string first / $flop] < 0 ? "gurk_tlb" : [lindex [split $flop /] 0]}]
          if {$owner eq $name} {
            continue
          }
          set key [list $owner $name]
          dict lappend pairs $key [list $owner [dict get $flop_arrival $flop]]
          foreach arrival $captures {
            dict lappend pairs $key [list $name $arrival]
          }
        }
      }
    }
  }

  # Both directions of a boundary count together
  set joined [dict create]
  dict for {key entries} $pairs {
    set pair [lsort $key]
    foreach entry $entries {
      dict lappend joined $pair $entry
    }
  }
  set partition_pairs 0
  dict for {pair entries} $joined {
    lassign $pair first second
    set sides [dict create $first {} $second {}]
    foreach entry $entries {
      dict lappend sides {*}$entry
    }
    set a [dict get $sides $first]
    set b [dict get $sides $second]
    set skew [expr {max([tcl::mathfunc::max {*}$a] - [tcl::mathfunc::min {*}$b], \
      [tcl::mathfunc::max {*}$b] - [tcl::mathfunc::min {*}$a])}]
    figure ${first}_${second}_port_skew_ps_$tag $skew
    puts [format "%s (%.1f to %.1f ps) and %s (%.1f to %.1f ps): port registers at most %.1f ps apart" \
      $first [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a] \
      $second [tcl::mathfunc::min {*}$b] [tcl::mathfunc::max {*}$b] $skew]
    if {"gurk_tlb" in $pair} {
      continue
    }
    incr partition_pairs
    if {$skew > $neighbour_skew_limit} {
      fail [format "%s and %s: port registers %.1f ps apart at %s, the limit is %.0f ps" \
        $first $second $skew $corner $neighbour_skew_limit]
    }
  }
  if {$partition_pairs == 0} {
    fail "gurk_tlb: no path crosses from one partition into another"
  }
}

if {$failed > 0} {
  puts "CLOCK TARGETS $corner FAIL ($failed)"
  exit 1
}
puts "CLOCK TARGETS $corner PASS"
