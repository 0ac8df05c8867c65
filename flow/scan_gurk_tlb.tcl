# Top scan chains on the placed top: the top's own scan flops on the chains
# whose scan_out the RTL ties low, eight for clk and the last one for clk_reg,
# each ordered by location from its scan_in pin and back to its scan_out pin.
# The partitions' chains pass through the top untouched.

source flow/settings.tcl
read_db $build/place.odb
source flow/corners.tcl
foreach timing_corner $timing_corners {
  foreach partition $partitions {
    read_liberty -corner $timing_corner [partition_view $partition _[string tolower $timing_corner].lib]
  }
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 600
set report $build/scan_report.txt
set file [open $report w]
puts $file "Scan chains of $design"
close $file

# Own chains: the scan_out ports that a tie cell drives
set own_chains {}
set tie_nets {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$net eq "NULL"} {
    lappend own_chains $index
    continue
  }
  set tied 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend own_chains $index
    if {[lsearch $tie_nets $net] < 0} {
      lappend tie_nets $net
    }
  }
}
if {[llength $own_chains] != 9} {
  utl::error FLW 170 "[llength $own_chains] scan_out ports are tied in the netlist, the top has 8 chains for clk and 1 for clk_reg"
}
foreach index $own_chains {
  [$block findBTerm "scan_out\[$index\]"] disconnect
}
foreach net $tie_nets {
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Clock domain of a flop: the port that its clock comes from, through clock
# gates, buffers and inverters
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

set members [dict create clk {} clk_reg {}]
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
  if {![dict exists $members $domain]} {
    utl::error FLW 171 "[$inst getName] is clocked from '$domain', neither clk nor clk_reg"
  }
  dict lappend members $domain [concat [list $inst] [centre $inst]]
}

# Chains: clk_reg on the last own chain, clk on the others. Each clk chain
# takes a band of the flops sorted by y and runs out east in its lower half
# and back west in its upper half, so both ends are near the west edge.
set chains {}
set clk_chains [lrange $own_chains 0 end-1]
set sorted [lsort -integer -index 2 [dict get $members clk]]
set count [llength $clk_chains]
set size [llength $sorted]
for {set band 0} {$band < $count} {incr band} {
  set slice [lrange $sorted [expr {$band * $size / $count}] [expr {($band + 1) * $size / $count - 1}]]
  set half [expr {[llength $slice] / 2}]
  lappend chains [list [lindex $clk_chains $band] clk [concat \
    [lsort -integer -increasing -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]]
}
set slice [lsort -integer -index 2 [dict get $members clk_reg]]
set half [expr {[llength $slice] / 2}]
lappend chains [list [lindex $own_chains end] clk_reg [concat \
  [lsort -integer -increasing -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
  [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]]

# Stitching. SDFH has only QN, so every stage inverts; a chain of odd length
# gets an inverter ahead of its output buffer. A chain must not end on a
# synchronizer's first stage.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]

proc place_near {inst box} {
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set listing [open $build/scan_chains.txt w]
puts $listing "# chain position instance clock stored"
set total 0
foreach chain $chains {
  lassign $chain index domain order
  if {[string match *sync*stage1* [[lindex $order end 0] getName]] && [llength $order] > 1} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set in_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set out_box [[lindex [$out_bterm getBPins] 0] getBBox]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_chain_${index}_in"]
    $in_bterm connect $in_net
  }

  set head [odb::dbNet_create $block "scan_chain_${index}_head"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head
  place_near $in_buffer $in_box

  set previous $head
  set position 0
  foreach member $order {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    puts $listing "$index $position [string map {\\ {}} [$inst getName]] $domain [expr {$position % 2 ? "inverted" : "true"}]"
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
    incr position
  }
  if {$position % 2} {
    set tail [odb::dbNet_create $block "scan_chain_${index}_tail"]
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$index"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $tail
    place_near $inverter $out_box
    set previous $tail
  }
  set out_net [odb::dbNet_create $block "scan_chain_${index}_out"]
  $out_bterm connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_near $out_buffer $out_box

  set summary [format "chain %d: %s, %d flops%s, from scan_in\[%d\] to scan_out\[%d\]%s" $index $domain $position \
    [expr {$position > $chain_limit ? " (over the limit of $chain_limit)" : ""}] $index $index \
    [expr {$position % 2 ? " through an inverter" : ""}]]
  utl::info FLW 172 $summary
  set file [open $report a]
  puts $file $summary
  close $file
  incr total $position
}
close $listing

# Every own scan flop on a chain, none looped onto its own output
set looped {}
set stitched 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  incr stitched
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL" || $si_net eq [[$inst findITerm QN] getNet]} {
    lappend looped [$inst getName]
  }
}
if {$stitched != $total || [llength $looped]} {
  utl::error FLW 173 "$total flops stitched of $stitched scan flops; not on a chain: [lrange $looped 0 4]"
}
set file [open $report a]
puts $file "$total scan flops on [llength $chains] chains; flops without a scan twin, off the chains: [llength $plain_flops]"
close $file

# Constant inputs. Synthesis leaves one tie cell for each value, whose net
# reaches the synchronizers in every corner of the die; repair does not
# buffer tie nets, so every load gets a tie cell of its own beside it.
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set index 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set tie [odb::dbInst_create $block $master "[$inst getName]_$index"]
    set tie_net [odb::dbNet_create $block "[$net getName]_$index"]
    set box [$load getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    incr index
    incr ties
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
utl::info FLW 174 "$ties tie cells, one beside each constant input"

# Port buffers and chain wires: slew and capacitance, then legal rows, with
# the test ports released from their case analysis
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
