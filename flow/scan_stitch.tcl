# Scan chains on the placed partition: every scan flop on one of the
# partition's chains, chains cut by clock domain, ordered by location, each
# from its scan_in port back to its scan_out port

source flow/settings.tcl
read_db $build/place.odb
source flow/corners.tcl
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_limit 600
set report $build/scan_report.txt
set file [open $report w]
puts $file "Scan chains of $design"
close $file
report_corners $report "Placed, before stitching"

# Clock domain of a flop: the port that its clock comes from, traced back
# through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port registers beside their pins. A register that a port reaches through
# buffers alone has a quarter of the period for the wire to its pin, and
# global placement pulled some of them 50 um inward toward their fanout.
# Where the port side has under 50 ps of slack and the inner side over 200,
# the register is moved next to the pin with the port buffers between, and
# the inner side takes the long wire. Moved without that test, the crossbar
# partition's station registers lost 90 ps on the allocator's paths.
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads [list buffer $inst]
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list [[$iterm getMTerm] getName] $inst]
    }
  }
  return $loads
}

proc driver_through_buffers {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend chain $driver
    if {![is_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Worst setup slack through a pin, in ps
proc pin_slack {name} {
  set slack [get_property [get_pins $name] slack_max]
  return [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]
}

estimate_parasitics -placement
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
proc beside_pin {inst bterm} {
  global core inset
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [loads_through_buffers $net]
    set registers [lsearch -all -inline -not -exact -index 0 $loads buffer]
    if {![llength $registers] || [llength $registers] > 2} continue
    set direct 1
    foreach load $registers {
      lassign $load pin inst
      if {$pin ne "D" || ![is_flop $inst]} {
        set direct 0
      }
    }
    if {!$direct} continue
    set inner 1e9
    set outer 1e9
    foreach load $registers {
      set name [[lindex $load 1] getName]
      set outer [expr {min($outer, [pin_slack $name/D])}]
      set inner [expr {min($inner, [pin_slack $name/QN])}]
    }
    if {$outer > 50.0 || $inner < 200.0} continue
    foreach load $loads {
      beside_pin [lindex $load 1] $bterm
      incr moved
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set chain [driver_through_buffers $net]
    if {![llength $chain] || ![is_flop [lindex $chain end]]} continue
    set name [[lindex $chain end] getName]
    if {[pin_slack $name/QN] > 50.0 || [pin_slack $name/D] < 200.0} continue
    foreach inst $chain {
      beside_pin $inst $bterm
      incr moved
    }
  }
}
detailed_placement
utl::info FLW 108 "$moved port registers and port buffers moved beside their pins"

# Scan flops by domain. The reset synchronizers' flops have no scan twin and
# stay off the chains.
set domains [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain_flops [$inst getName]
    continue
  }
  if {![regexp {^SDF[HL]x} $master]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {$domain eq ""} {
    utl::error FLW 101 "[$inst getName] has no clock from a port"
  }
  dict lappend domains $domain [concat [list $inst] [centre $inst]]
}

# Scan ports. The RTL ties every scan_out low; the tie cell and its net go
# unless they still hold other constant outputs.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set tie_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 102 "scan_out\[$index\] is missing"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [lsearch $tie_nets $net] < 0} {
    lappend tie_nets $net
  }
  $bterm disconnect
}
foreach net $tie_nets {
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    } elseif {[$iterm isOutputSignal]} {
      utl::error FLW 103 "scan_out is driven by [$inst getName], not by a tie cell"
    }
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == [llength $ties]} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Chains for each domain: at least one per 600 flops, the rest shared out by size
set total 0
dict for {domain members} $domains {
  incr total [llength $members]
}
set chains_of [dict create]
set given 0
dict for {domain members} $domains {
  set least [expr {int(ceil([llength $members] / double($chain_limit)))}]
  dict set chains_of $domain $least
  incr given $least
}
# More flops than the ports can carry at the limit: every domain keeps one
# chain at least, the rest go by size, and the chains run over the limit
if {$given > $chain_count} {
  utl::warn FLW 104 "$total scan flops need $given chains of at most $chain_limit, the partition has $chain_count ports; chains will run over the limit"
  if {[dict size $domains] > $chain_count} {
    utl::error FLW 107 "[dict size $domains] clock domains, but only $chain_count scan ports"
  }
  set given 0
  dict for {domain members} $domains {
    dict set chains_of $domain 1
    incr given
  }
}
while {$given < $chain_count} {
  set best ""
  set best_load 0
  dict for {domain members} $domains {
    set load [expr {double([llength $members]) / [dict get $chains_of $domain]}]
    if {$load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr chains_of $best
  incr given
}

# Chains as sectors around the scan ports. Each chain takes the flops of one
# wedge, seen from the ports' centre, and runs outward through the wedge's
# first half and back through its second, so its head and tail lie next to
# the ports. Bands stacked along the edge put the far bands' heads 80 um
# from their scan_in pins, which missed the functional budget by 15 ps.
set port_x 0
set port_y 0
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2 / $chain_count}]
  set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2 / $chain_count}]
}

set chains {}
dict for {domain members} $domains {
  set count [dict get $chains_of $domain]
  set polar {}
  foreach member $members {
    lassign $member inst x y
    set dx [expr {$x - $port_x}]
    set dy [expr {$y - $port_y}]
    lappend polar [list $inst [expr {atan2($dy, $dx)}] [expr {abs($dx) + abs($dy)}]]
  }
  # Angles are cut where no flop lies, behind the ports
  set polar [lsort -real -index 1 $polar]
  set widest 0.0
  set cut 0
  for {set k 0} {$k < [llength $polar]} {incr k} {
    set next [expr {($k + 1) % [llength $polar]}]
    set gap [expr {[lindex $polar $next 1] - [lindex $polar $k 1]}]
    if {$next == 0} {
      set gap [expr {$gap + 2 * acos(-1)}]
    }
    if {$gap > $widest} {
      set widest $gap
      set cut $next
    }
  }
  set polar [concat [lrange $polar $cut end] [lrange $polar 0 [expr {$cut - 1}]]]
  set size [llength $polar]
  for {set sector 0} {$sector < $count} {incr sector} {
    set first [expr {$sector * $size / $count}]
    set last [expr {($sector + 1) * $size / $count - 1}]
    set slice [lrange $polar $first $last]
    set half [expr {[llength $slice] / 2}]
    set order [concat \
      [lsort -real -increasing -index 2 [lrange $slice 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $slice $half end]]]
    # A chain must not end on a synchronizer's first stage
    if {[string match *sync*stage1* [[lindex $order end 0] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    lappend chains [list $domain $order]
  }
}

# Stitching. SDFH has only QN, so every stage inverts; a chain of odd length
# gets an inverter ahead of its output buffer, and scan_out then repeats
# scan_in after as many cycles as the chain has flops.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $qn connect $net
  }
  return [$qn getNet]
}

set listing [open $build/scan_chains.txt w]
puts $listing "# chain position instance clock stored"
puts $listing "# stored: the flop holds the scan_in bit as shifted in (true) or inverted"
set index 0
foreach chain $chains {
  lassign $chain domain order
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set in_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set out_box [[lindex [$out_bterm getBPins] 0] getBBox]

  set head [odb::dbNet_create $block "scan_chain_${index}_head"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  [$in_buffer findITerm Y] connect $head
  place_near $in_buffer [$in_box xMin] [$in_box yMin]

  set previous $head
  set position 0
  foreach member $order {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    puts $listing "$index $position [string map {\\ {}} [$inst getName]] $domain [expr {$position % 2 ? "inverted" : "true"}]"
    set previous [output_net $inst]
    incr position
  }

  if {$position % 2} {
    set tail [odb::dbNet_create $block "scan_chain_${index}_tail"]
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$index"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $tail
    place_near $inverter [$out_box xMin] [$out_box yMin]
    set previous $tail
  }
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $out_bterm connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_near $out_buffer [$out_box xMin] [$out_box yMin]

  set summary [format "chain %d: %s, %d flops%s, %s, from scan_in\[%d\] to scan_out\[%d\]%s" $index $domain $position \
    [expr {$position > $chain_limit ? " (over the limit of $chain_limit)" : ""}] \
    [expr {$position % 2 ? "odd" : "even"}] $index $index [expr {$position % 2 ? " through an inverter" : ""}]]
  utl::info FLW 105 $summary
  set file [open $report a]
  puts $file $summary
  close $file
  incr index
}
close $listing

# Every scan flop must now sit on a chain, and no SI may still loop onto its
# own flop's output
set stitched 0
set looped {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  incr stitched
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL" || $si_net eq [[$inst findITerm QN] getNet]} {
    lappend looped [$inst getName]
  }
}
if {$stitched != $total || [llength $looped]} {
  utl::error FLW 106 "$total flops stitched of $stitched scan flops; not on a chain: [lrange $looped 0 4]"
}
set file [open $report a]
puts $file "$total scan flops on $chain_count chains; flops without a scan twin, off the chains: [llength $plain_flops] [lrange $plain_flops 0 9]"
close $file

# Port buffers and chain wires: slew and capacitance, then legal rows. Case
# analysis on scan_en would hide the shift paths, so it is released here.
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
detailed_placement
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners $report "Stitched"

write_db $build/scan.odb
