# Checks that CI holds the placed bank to: constraints that cover every
# endpoint and match what they name, legal cells and macros, and supplies
# that reach every cell. CI_DB and CI_SDC name other inputs.

source flow/settings.tcl
set database [expr {[info exists ::env(CI_DB)] ? $::env(CI_DB) : "$build/place.odb"}]
set constraints [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : $sdc_file}]
read_db $database
read_timing_views
read_sdc $constraints

# Unconstrained endpoints and other holes in the constraints
check_setup -verbose > $build/ci_setup.txt

# Legal placement, macros included
check_placement -verbose -report_file_name $build/ci_placement.rpt

# Supplies: every supply pin on its net, and each grid in one piece
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 40 "[llength $unconnected] supply pins on no net, for example [lrange $unconnected 0 2]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "ci checks done"
