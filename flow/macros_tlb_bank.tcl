# Bank SRAMs: one row along the north edge, away from the ports. Each SRAM
# has all its pins on its west edge (R0), so the subentry SRAMs stand in
# mirrored pairs (MY then R0) with a shared logic channel between their pin
# edges, and their backs abut. The tag SRAM comes last,
# mirrored, with its own channel on the east, nearest the ports, because its
# compare needs the lookup's context and tag from the port end.
#
#   | way 0 MY |>  <| way 1 R0 | way 2 MY |>  <| way 3 R0 | tag MY |>  |
#
# Read data leaves at the south end of each SRAM, next to the logic band.
# Address and control pins sit at the north end, and no horizontal layer
# crosses an SRAM, so a corridor of rows above the row carries the address
# and control nets from channel to channel.

set tag_srams {}
set way_srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {[string match *tag* [$inst getName]]} {
    lappend tag_srams [$inst getName]
  } else {
    lappend way_srams [$inst getName]
  }
}
if {[llength $tag_srams] != 1 || [llength $way_srams] != 4} {
  utl::error FLW 20 "expected one tag SRAM and four subentry SRAMs, found [llength $tag_srams] and [llength $way_srams]"
}
set way_srams [lsort -dictionary $way_srams]

lassign [dict get $sram_size fakeram_256x128] sram_width sram_height
set corridor 4.32

# Channel widths follow the pin edges that face them: two for each pair's
# channel, one for the tag's
set core_width [expr {$bank_width - 2 * $core_margin}]
set channel_total [expr {$core_width - 5 * $sram_width}]
set pair_channel [expr {0.4 * $channel_total}]
set tag_channel [expr {0.2 * $channel_total}]

# The SRAM's pins sit on the M4 tracks when its origin is on the 0.048 um
# grid, which place_macro snaps to
set row_y [expr {floor(($bank_height - $core_margin - $corridor - $sram_height) / 0.048) * 0.048}]

set x $core_margin
set row [list \
  [lindex $way_srams 0] MY $pair_channel \
  [lindex $way_srams 1] R0 0.0 \
  [lindex $way_srams 2] MY $pair_channel \
  [lindex $way_srams 3] R0 0.0 \
  [lindex $tag_srams 0] MY $tag_channel]
foreach {name orientation gap} $row {
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation
  set x [expr {$x + $sram_width + $gap}]
}
utl::info FLW 21 [format "Bank SRAM row at y %.2f um, pair channels %.2f um, tag channel %.2f um" $row_y $pair_channel $tag_channel]

# Clock pin at the centre's x, two rows below the SRAM row's halo. The
# outline's centre lies over SRAM way 2, and a pin there could only be
# reached on M4 across the SRAM's supply stripes, which shorted. The pin
# lands on an M5 track midway between two pairs of straps.
set centre_x [expr {$strap_offset + $strap_pitch / 2 + round(($bank_width / 2 - $strap_offset - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
set clock_y [expr {$row_y - $macro_halo - 2 * $row_height}]
place_one_pin clk M5 inside [nearest_track M5 x $centre_x] $clock_y
utl::info FLW 23 [format "Bank clock pin at %.3f, %.3f um" [nearest_track M5 x $centre_x] $clock_y]
check_pins

source flow/keepouts.tcl
