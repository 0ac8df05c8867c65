# Levels of a clock tree at placement (TREE_DB, a database written by
# run_trial.sh): for each depth below the clock port and kind of cell (tree
# buffer, leaf buffer, clock gate, register), the count, the late input
# arrival at SS (mean, least, most), the cell's delay, the distance from its
# driver and the fanout. Placement parasitics, clock wires on M5 as in the
# tree stage. Run from the project root with DESIGN, BUILD_ROOT, PLATFORM_DIR,
# FLOW_THREADS and TREE_DB set.
source flow/settings.tcl
read_db $::env(TREE_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
proc arr {pinname corner side} {
  set pin [get_pins $pinname]
  set best ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} continue
      if {$scene ne $corner} continue
      set t [expr {[$path arrival]*1e12}]
      if {$best eq "" || ($side eq "max" && $t > $best) || ($side eq "min" && $t < $best)} {set best $t}
    }
    $paths finish
  }
  return $best
}
sta::worst_slack_cmd max
# BFS from clk
set net [[$block findBTerm clk] getNet]
if {$net eq "NULL"} {
  puts "FAIL no clk net"
  exit 1
}
set frontier [list [list $net 0 "" 0 0]]
array set stats {}
set registers {}
while {[llength $frontier]} {
  set item [lindex $frontier 0]; set frontier [lrange $frontier 1 end]
  lassign $item net depth dname dx dy
  set loads {}
  foreach it [$net getITerms] { if {[$it isInputSignal]} {lappend loads $it} }
  foreach it $loads {
    set inst [$it getInst]; set m [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set dist [expr {$dname eq "" ? 0 : (abs($x-$dx)+abs($y-$dy))/1350.0}]
    if {[regexp {^(BUF|ICG)} $m]} {
      set in "[$inst getName]/[[$it getMTerm] getName]"
      set outp [expr {[string match ICG* $m] ? "GCLK" : "Y"}]
      set out "[$inst getName]/$outp"
      set ain [arr $in SS max]; set aout [arr $out SS max]
      set kind [expr {[string match ICG* $m] ? "gate" : ([string match clock_leaf* [$inst getName]] ? "leaf-buffer" : "tree")}]
      set key "$depth $kind"
      set on [[$inst findITerm $outp] getNet]
      set fo 0; foreach i2 [$on getITerms] { if {[$i2 isInputSignal]} {incr fo} }
      lappend stats($key) [list $ain [expr {$aout-$ain}] $dist $fo $m]
      lappend frontier [list $on [expr {$depth+1}] [$inst getName] $x $y]
    } elseif {[regexp {^(SDF|DFF)} $m]} {
      set arrival [arr "[$inst getName]/CLK" SS max]
      if {$arrival eq ""} {
        puts "FAIL no clock arrival at [$inst getName]/CLK"
        exit 1
      }
      set key "$depth register"
      lappend stats($key) [list $arrival 0 $dist 0 $m]
      lappend registers $arrival
    }
  }
}
foreach key [lsort [array names stats]] {
  set l $stats($key); set n [llength $l]
  set ains [lmap e $l {lindex $e 0}]; set ds [lmap e $l {lindex $e 1}]; set dist [lmap e $l {lindex $e 2}]; set fo [lmap e $l {lindex $e 3}]
  set masters [lsort -unique [lmap e $l {lindex $e 4}]]
  puts [format "LEVEL %-14s n=%5d in mean %6.1f min %6.1f max %6.1f | cell mean %5.1f max %5.1f | dist mean %5.1f max %5.1f | fanout mean %5.1f | %s" $key $n \
     [expr {[tcl::mathop::+ {*}$ains]/$n}] [tcl::mathfunc::min {*}$ains] [tcl::mathfunc::max {*}$ains] \
     [expr {[tcl::mathop::+ {*}$ds]/$n}] [tcl::mathfunc::max {*}$ds] [expr {[tcl::mathop::+ {*}$dist]/$n}] [tcl::mathfunc::max {*}$dist] [expr {[tcl::mathop::+ {*}$fo]/double($n)}] [lrange $masters 0 3]]
}
if {![llength $registers]} {
  puts "FAIL no register below the clock port"
  exit 1
}
set at_pin ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set at_pin [arr "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" SS max]
  }
}
puts [format "SUMMARY %d registers at SS: mean %.1f, latest %.1f ps from the source; clock pin step %.1f ps" \
  [llength $registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [tcl::mathfunc::max {*}$registers] $at_pin]
