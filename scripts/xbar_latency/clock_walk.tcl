# Clock path of every register of the routed crossbar partition, one corner a session
# Run from the project root with DESIGN=tlb_xbar BUILD_ROOT=build PLATFORM_DIR=$FLOW_HOME/platforms/asap7
# FLOW_THREADS=2 TOP_VIEWS=routed VIEW_CORNER=SS|FF OUT_DIR=<scratch>; WALK_DB and WALK_SPEF name
# another database and SPEF than build/tlb_xbar/final.odb and final.spef

source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set tag [string tolower $corner]

set walk_db [expr {[info exists ::env(WALK_DB)] ? $::env(WALK_DB) : "$build/final.odb"}]
set walk_spef [expr {[info exists ::env(WALK_SPEF)] ? $::env(WALK_SPEF) : "$build/final.spef"}]
read_db $walk_db
source flow/corners.tcl
read_spef $walk_spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc pin_value {pin property} {
  if {[catch {get_property $pin $property} value]} {
    return NA
  }
  if {$value eq ""} {
    return NA
  }
  return $value
}

# Input pin on the clock path of a tree cell
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return CLK
  }
  if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
    return A
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

set start [clock seconds]
# The port's own pin, where the SDC's driving cell ends
set port_pin [sta::get_port_pin_error port [get_ports clk]]
set port_arrival [pin_value $port_pin arrival_max_rise]
set port_arrival_min [pin_value $port_pin arrival_min_rise]
puts "clk port arrival $port_arrival / $port_arrival_min ps ([expr {[clock seconds] - $start}] s timing update)"

# Tree cells, by instance name: {master input output in_max in_min out_max out_min driver slew_in enable_net x y}
set cells [dict create]
set cell_file [open $out_dir/cells_$tag.tsv w]
puts $cell_file [join {inst master in_pin in_max in_min out_max out_min driver driver_out_max driver_out_min in_slew out_slew enable_net x_um y_um} "\t"]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Driver of a net: {instance-name out_max out_min}, or the port
proc net_driver {net} {
  global port_arrival port_arrival_min
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      return [list PORT $port_arrival $port_arrival_min]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [$iterm getInst]]
    }
  }
  return ""
}

proc visit {inst} {
  global cells cell_file dbu
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    return
  }
  set input [clock_input $inst]
  if {$input eq ""} {
    puts "WARNING unknown tree cell $name [[$inst getMaster] getName]"
    dict set cells $name [list driver NONE]
    return
  }
  set output [output_pin $inst]
  set in_pin [get_pins "$name/$input"]
  set out_pin [get_pins "$name/$output"]
  set net [[$inst findITerm $input] getNet]
  set driver [net_driver $net]
  set driver_name [lindex $driver 0]
  if {$driver_name eq "PORT"} {
    lassign $driver - driver_max driver_min
  } else {
    set driver_inst [lindex $driver 1]
    visit $driver_inst
    set driver_out [get_pins "$driver_name/[output_pin $driver_inst]"]
    set driver_max [pin_value $driver_out arrival_max_rise]
    set driver_min [pin_value $driver_out arrival_min_rise]
  }
  set enable_net ""
  if {$input eq "CLK"} {
    set enable [[$inst findITerm ENA] getNet]
    if {$enable ne "NULL"} {
      set enable_net [$enable getName]
    }
  }
  lassign [$inst getLocation] x y
  set record [list $name [[$inst getMaster] getName] $input \
    [pin_value $in_pin arrival_max_rise] [pin_value $in_pin arrival_min_rise] \
    [pin_value $out_pin arrival_max_rise] [pin_value $out_pin arrival_min_rise] \
    $driver_name $driver_max $driver_min [pin_value $in_pin slew_max_rise] [pin_value $out_pin slew_max_rise] \
    $enable_net [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
  dict set cells $name [list driver $driver_name]
  puts $cell_file [join $record "\t"]
}

# Registers and the SRAM
set sink_file [open $out_dir/sinks_$tag.tsv w]
puts $sink_file [join {sink master arr_max arr_min driver driver_out_max driver_out_min slew x_um y_um} "\t"]
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set clock_pin clk
  } elseif {[regexp {^(SDF|DFF)} $master_name]} {
    set clock_pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "WARNING [$inst getName] has no clock net"
    continue
  }
  set driver [net_driver $net]
  set driver_name [lindex $driver 0]
  if {$driver_name eq "PORT"} {
    lassign $driver - driver_max driver_min
  } else {
    set driver_inst [lindex $driver 1]
    visit $driver_inst
    set driver_out [get_pins "$driver_name/[output_pin $driver_inst]"]
    set driver_max [pin_value $driver_out arrival_max_rise]
    set driver_min [pin_value $driver_out arrival_min_rise]
  }
  set pin [get_pins "[$inst getName]/$clock_pin"]
  lassign [$inst getLocation] x y
  puts $sink_file [join [list [get_full_name $pin] $master_name [pin_value $pin arrival_max_rise] [pin_value $pin arrival_min_rise] \
    $driver_name $driver_max $driver_min [pin_value $pin slew_max_rise] \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] "\t"]
  incr sinks
}
close $sink_file
close $cell_file
puts "$sinks sinks, [dict size $cells] tree cells ([expr {[clock seconds] - $start}] s)"

# Registers on port paths: capturing from an input or launching into an
# output, clock and test ports aside
set skipped {clk scan_en test_mode scan_in* scan_out*}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend outputs $port
  }
}
set port_file [open $out_dir/port_registers_$tag.tsv w]
puts $port_file "register\tside\tport"
foreach port $inputs {
  foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      puts $port_file "[get_full_name $cell]\tin\t[get_full_name $port]"
    }
  }
}
foreach port $outputs {
  foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      puts $port_file "[get_full_name $cell]\tout\t[get_full_name $port]"
    }
  }
}
close $port_file
puts "[llength $inputs] inputs and [llength $outputs] outputs traced ([expr {[clock seconds] - $start}] s)"

# The reference register of the port budgets, as the SDC chose it
set file [open $out_dir/reference_$tag.txt w]
foreach key [array names ::clock_arrival::chosen] {
  puts $file "$key"
}
puts $file "mean [mean_clock_arrival clk]"
close $file
puts "done ([expr {[clock seconds] - $start}] s)"
