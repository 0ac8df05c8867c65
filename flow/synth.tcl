# Synthesis of one level with Yosys and the slang frontend
yosys -import

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Slow-corner libraries. Logic is mapped to LVT only; placement may later
# move critical cells to SLVT.
set logic_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib]

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib $lib
}

# Elaborate
set slang_args [list --top $design --ignore-assertions]
foreach parameter $::env(PARAMETERS) {
  lappend slang_args -G $parameter
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Each cluster port and the walker port gate their outputs from a reset
# synchronizer of their own, placed beside their pins. The synchronizers are
# equal, so opt_merge would fold them into one that drives every gate across
# the die; their flops are kept apart.
if {$design eq "gurk_tlb"} {
  yosys proc
  setattr -set keep 1 {c:*_sync.stage*}
}

# The frontend hands each partition's instances the partition's parameters;
# the top instantiates them with their defaults, and the netlist readers of
# the physical flow take no parameters on a cell
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Generic synthesis, no adder cells and no early ABC
synth -flatten -top $design -noabc
setattr -set keep 1 t:fakeram_256x128 t:fakeram7_128x64 t:ICGx1_ASAP7_75t_L

# Name each flop after the register bit it holds
yosys rename -wire -suffix _reg t:*DFF*

# Flops and logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY) {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# Reports
set stat_libs {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$stat_libs

# Count cells and flops, and the cell area with every DFFHQN already swapped
# for its scan twin, which sizes the outline
proc count_cells {text} {
  set counts {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\d+)\s+([0-9.E+]+|-)\s+(\S+)$} $line -> count area type]} {
      dict set counts $type [list $count [expr {$area eq "-" ? 0.0 : $area}]]
    }
  }
  return $counts
}

foreach strength {1 2 3} {
  chtype -map DFFHQNx${strength}_ASAP7_75t_L SDFHx${strength}_ASAP7_75t_L
}
set report [tee -q -s result.string stat {*}$stat_libs]
set counts [count_cells $report]
regexp {(\d+)\s+-\s+port bits} $report -> port_bits

set cells 0
set flops 0
set cell_area 0.0
set blocks 0
dict for {type figures} $counts {
  lassign $figures count area
  if {$type in {cells wires ports} || [string match fakeram* $type]} continue
  if {$type in $::env(BLACKBOXES)} {
    incr blocks $count
    continue
  }
  incr cells $count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDF|DFF)} $type]} {
    incr flops $count
  }
}

set summary [open $out/synth_area.txt w]
puts $summary "design $design"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "cell_area_scan [format %.1f $cell_area]"
puts $summary "blocks $blocks"
puts $summary "port_bits $port_bits"
close $summary
