# Parking SRAM: in the south half, east of the centre line, with its pins (on
# its west edge in R0) facing the table logic at the centre. A band along the
# south edge stays free for the logic behind the south pins.

set parking {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend parking [$inst getName]
  }
}
if {[llength $parking] != 1} {
  utl::error FLW 22 "expected one parking SRAM, found [llength $parking]"
}

set channel_to_centre 4.0
set south_band 12.0
place_macro -macro_name [lindex $parking 0] -location [list [expr {$xbar_width / 2 + $channel_to_centre}] $south_band] -orientation R0

source flow/keepouts.tcl
