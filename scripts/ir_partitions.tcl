# Static IR drop of the top with each partition's current on its own power pins

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {IR_DB IR_POWER_TABLE IR_PARTITION_POWER IR_SUPPLY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set repository [file dirname [file dirname [file normalize [info script]]]]
set config [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "$repository/signoff/gurk_tlb.toml"}]
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "."}]
foreach path [list $::env(IR_DB) $::env(IR_POWER_TABLE) $config] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
set supply $::env(IR_SUPPLY)
if {![string is double -strict $supply] || $supply <= 0} {
  fail "IR_SUPPLY must be a voltage, not '$supply'"
}
set partition_mw $::env(IR_PARTITION_POWER)
if {[catch {dict size $partition_mw}]} {
  fail "IR_PARTITION_POWER must list master and mW pairs, not '$partition_mw'"
}
dict for {master mw} $partition_mw {
  if {![string is double -strict $mw] || $mw < 0} {
    fail "IR_PARTITION_POWER gives $master '$mw' mW"
  }
}
file mkdir $out_dir

# Bump sources and limit from the sign-off configuration
set file [open $config]
set text [read $file]
close $file
set sources [dict create]
set net ""
foreach line [split $text "\n"] {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
    continue
  }
  if {$net ne "" && [string index $line 0] eq "\]"} {
    set net ""
  }
  if {$net ne ""} {
    set point {\["(\w+)", ([0-9.]+), ([0-9.]+)\]}
    foreach {-> layer x y} [regexp -all -inline $point $line] {
      dict lappend sources $net [list $layer $x $y]
    }
    if {[string trim [regsub -all $point $line ""] " ,"] ne ""} {
      fail "$config sources.$net line not understood: $line"
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    fail "$config lists no sources.$net"
  }
}
if {![regexp -line {^include = "([^"]+)"} $text -> limits_name]} {
  fail "$config includes no limits file"
}
set limits [file join [file dirname [file dirname $config]] $limits_name]
if {![file readable $limits]} {
  fail "$limits is missing"
}
set file [open $limits]
set found [regexp -line {^ir_drop_pct = ([0-9.]+)} [read $file] -> limit_pct]
close $file
if {!$found} {
  fail "$limits gives no ir_drop_pct"
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The technology in the database gives M8 and M9 no resistance, which would
# short the upper grid, so they take M7's sheet resistance.
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Partitions
set partitions {}
foreach inst [$block getInsts] {
  $inst clearUserFlag1
  if {[$inst isBlock]} {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_mw $master]} {
      fail "no power given for [$inst getName] ($master)"
    }
    lappend partitions $inst
    $inst setUserFlag1
  }
}
if {$partitions eq ""} {
  fail "the database has no partition"
}

# Top cells at the power of the sign-off's power run
set file [open $::env(IR_POWER_TABLE)]
set columns [split [gets $file] "\t"]
foreach column {instance cell total_w} {
  set index($column) [lsearch -exact $columns $column]
  if {$index($column) < 0} {
    fail "$::env(IR_POWER_TABLE) has no column $column"
  }
}
set scene [sta::cmd_scene]
set line_number 1
set top_watts 0.0
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  set name [lindex $fields $index(instance)]
  set cell [lindex $fields $index(cell)]
  set watts [lindex $fields $index(total_w)]
  if {[llength $fields] != [llength $columns] || ![string is double -strict $watts] || $watts < 0} {
    fail "$::env(IR_POWER_TABLE) line $line_number not understood: $line"
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "$name of $::env(IR_POWER_TABLE) line $line_number is not in the database"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    fail "$name is a [[$inst getMaster] getName] in the database but a $cell in the power table"
  }
  if {![$inst isBlock]} {
    psm::set_inst_power $inst $scene $watts
    set top_watts [expr {$top_watts + $watts}]
    $inst setUserFlag1
  }
}
close $file
foreach inst [$block getInsts] {
  if {![$inst getUserFlag1]} {
    fail "[$inst getName] has no row in $::env(IR_POWER_TABLE)"
  }
}
puts [format "top cells %.3f mW" [expr {$top_watts * 1e3}]]

# The loads' masters go in through a LEF, since the timer needs a cell for
# every instance that the solver asks for its power.
set side [expr {double([[$tech findLayer M5] getWidth]) / [$block getDbUnitsPerMicron]}]
set lef_file $out_dir/partition_loads.lef
set file [open $lef_file w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $file "MACRO partition_load_$net\n  CLASS BLOCK ;\n  SIZE $side BY $side ;"
  puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  puts $file "    PORT\n      LAYER M5 ;\n        RECT 0 0 $side $side ;\n    END\n  END $net"
  puts $file "END partition_load_$net"
}
puts $file "END LIBRARY"
close $file
read_lef $lef_file

# The solver would put a partition's whole current at one node at its
# centre, so the partition is set to zero and its current is drawn by small
# loads on its own M5 pins instead, one per stripe pitch along each pin and
# each weighted by the pin length it covers. The partition's grid below M5 is
# not in the top database, and an even draw along the pins is what the top
# sees of cells that draw evenly.
set loads 0
foreach partition $partitions {
  set name [$partition getName]
  set watts [expr {[dict get $partition_mw [[$partition getMaster] getName]] * 1e-3}]
  psm::set_inst_power $partition $scene 0
  set transform [$partition getTransform]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    if {$net_name ni {VDD VSS}} {
      fail "$name pin [[$iterm getMTerm] getName] is on $net_name, which the check does not cover"
    }

    # Pin stripes in top coordinates
    set stripes {}
    set length 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set corner0 [odb::new_Point [$box xMin] [$box yMin]]
        set corner1 [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $corner0
        $transform apply $corner1
        lassign [lsort -integer [list [$corner0 getX] [$corner1 getX]]] x0 x1
        lassign [lsort -integer [list [$corner0 getY] [$corner1 getY]]] y0 y1
        lappend stripes [list $x0 $y0 $x1 $y1]
        set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
      }
    }
    if {[llength $stripes] < 2} {
      fail "$name has [llength $stripes] M5 pin shapes on $net_name"
    }
    set xs {}
    set ys {}
    foreach stripe $stripes {
      lassign $stripe x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2}]
      lappend ys [expr {($y0 + $y1) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    set pitch [expr {$spread / ([llength $stripes] - 1)}]

    # Loads along each stripe
    set master [[ord::get_db] findMaster partition_load_$net_name]
    set side [$master getWidth]
    set shape 0
    foreach stripe $stripes {
      incr shape
      lassign $stripe x0 y0 x1 y1
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set span [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
      set count [expr {max(1, int(round(double($span) / $pitch)))}]
      for {set i 0} {$i < $count} {incr i} {
        set along [expr {int(($i + 0.5) * $span / $count)}]
        if {$vertical} {
          set x [expr {($x0 + $x1) / 2 - $side / 2}]
          set y [expr {$y0 + $along - $side / 2}]
        } else {
          set x [expr {$x0 + $along - $side / 2}]
          set y [expr {($y0 + $y1) / 2 - $side / 2}]
        }
        set load [odb::dbInst_create $block $master ${name}_${net_name}_load_${shape}_$i]
        $load setLocation $x $y
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect $net
        psm::set_inst_power $load $scene [expr {$watts * $span / $count / $length}]
        incr loads
      }
    }
  }
}
puts "partition loads $loads"

set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "the database has no net $net_name"
  }

  # Bumps as the net's only pin
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  foreach old_bterm [$net getBTerms] {
    foreach bpin [$old_bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] ne "M9" || $shape ni $straps} {
          fail "$net_name pin shape $shape on [[$box getTechLayer] getName] is not an M9 strap"
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bumps [odb::dbBPin_create $bterm]
  foreach source [dict get $sources $net_name] {
    lassign $source layer_name x y
    set x [expr {round($x * [$block getDbUnitsPerMicron])}]
    set y [expr {round($y * [$block getDbUnitsPerMicron])}]
    set width 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
      }
    }
    if {$layer_name ne "M9" || $width == 0} {
      fail "source $source of $net_name is not on an M9 strap of $net_name"
    }
    set half [expr {$width / 2}]
    odb::dbBox_create $bumps [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $bumps setPlacementStatus FIRM
  puts "$net_name sources [llength [dict get $sources $net_name]]"

  set voltage_file $out_dir/ir_partitions_$net_name.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
    fail "analyze_power_grid on $net_name: $message"
  }
  psm::clear_solvers

  # Worst node
  set file [open $voltage_file]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ","] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      fail "$voltage_file line not understood: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst $terminal at ($x, $y)"
    }
  }
  close $file
  if {$worst < 0} {
    fail "$voltage_file has no nodes"
  }
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "%s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $net_name [expr {$worst * 1e3}] $pct $supply $where]
  puts [format "FIGURE ir_partitions_%s_pct %.2f" $net_name $pct]
  if {$pct > $limit_pct} {
    incr failed
  }
}

if {$failed} {
  fail "$failed of 2 nets over $limit_pct%"
}
puts "PASS"
