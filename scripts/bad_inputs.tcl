# The bank's latest stitched database with a planted fault for each own check

set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
# The bank's latest stitched stage, by stage rather than date
set source ""
foreach stage {scan cts route final} {
  set path $build_root/tlb_bank/$stage.odb
  if {[file exists $path]} {
    set source $path
  }
}
if {$source eq "" || ![file exists $build_root/tlb_bank/scan_chains.txt]} {
  puts "FAIL the bank has no stitched database or no scan_chains.txt under $build_root/tlb_bank"
  exit 1
}
set bad_dir $build_root/checks/bad/tlb_bank
file delete -force $build_root/checks/bad
file mkdir $bad_dir
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

# Chain list of the flow, by chain and position
set chains [dict create]
set file [open $build_root/tlb_bank/scan_chains.txt]
foreach line [split [read $file] "\n"] {
  if {[llength [split $line]] == 5 && ![string match #* $line]} {
    dict set chains [lindex [split $line] 0] [lindex [split $line] 1] [lindex [split $line] 2]
  }
}
close $file
file copy $build_root/tlb_bank/scan_chains.txt $bad_dir/scan_chains.txt

# The list may give names as the database holds them, brackets escaped, or plain
proc flop {chain position} {
  global chains block
  set name [dict get $chains $chain $position]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if {$inst eq "NULL"} {
    error "chain $chain position $position: [dict get $chains $chain $position] is not in the database"
  }
  return $inst
}

# Scan: flop 100 of chain 3 takes its SI from the net that feeds flop 99,
# so the chain loses a stage there
set skipped_from [[[flop 3 99] findITerm SI] getNet]
set broken [[flop 3 100] findITerm SI]
$broken disconnect
$broken connect $skipped_from
puts "scan: chain 3 skips position 99 ([[flop 3 99] getName])"

# Clock: 24 buffers in series ahead of one flop's clock pin
set late [flop 0 0]
set clock_pin [$late findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$late getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 24} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock: [$late getName] clocked through 24 more buffers"

# Area: every third logic cell swapped to its SLVT twin, and unconnected
# buffers named as hold repair names them (far above its own numbers), a
# seventh of the cell area
set logic 0
set swapped 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  incr logic
  if {$logic % 3 == 0 && [regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
set hold_master [$db findMaster BUFx2_ASAP7_75t_SL]
set buffer_area [expr {[$hold_master getWidth] * [$hold_master getHeight]}]
set count [expr {int($area / 7 / $buffer_area)}]
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $hold_master hold[expr {900000 + $index}]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "area: $swapped cells swapped to SLVT, $count hold buffers added"

write_db $bad_dir/[file tail $source]
puts "written $bad_dir/[file tail $source] from $source"

# The bank's timing models beside the copy. Writing the top's views needs
# them to read the top, and no timing is taken from them.
foreach view [glob -nocomplain $build_root/tlb_bank/tlb_bank_*.lib] {
  file link -symbolic $bad_dir/[file tail $view] [file normalize $view]
}

# Utilization: the grid stage's database with unconnected buffers of 3% of
# the core added, as if the netlist had grown after the outline was sized.
# The placed database is taken as it is.
foreach stage {power place} {
  if {![file exists $build_root/tlb_bank/$stage.odb]} {
    puts "FAIL the bank has no $stage.odb under $build_root/tlb_bank"
    exit 1
  }
}
file link -symbolic $bad_dir/place.odb [file normalize $build_root/tlb_bank/place.odb]
set sizing_db [odb::dbDatabase_create]
odb::read_db $sizing_db $build_root/tlb_bank/power.odb
set sizing_block [[$sizing_db getChip] getBlock]
set core [$sizing_block getCoreArea]
set sizing_master [$sizing_db findMaster BUFx2_ASAP7_75t_L]
set count [expr {int(0.03 * [$core dx] * [$core dy] / ([$sizing_master getWidth] * [$sizing_master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $sizing_block $sizing_master grown[expr {900000 + $index}]
}
odb::write_db $sizing_db $bad_dir/power.odb
puts "utilization: $count buffers added to the grid stage's database"
