# Crossbar partition pins. North: the eight stations, port 0 westmost. West
# and east: the banks' groups, each lined up with its bank's pins across the
# channel. South: walks, fills, invalidates, events, init, reset and scan.
# The clock sits at the centre.

set edge_gap 1.0
set west_end [expr {$core_margin + $edge_gap}]
set east_end [expr {$xbar_width - $core_margin - $edge_gap}]

# Stations
set names {}
for {set port 0} {$port < 8} {incr port} {
  set request_width [expr {[llength [port_bits port_req_data]] / 8}]
  set response_width [expr {[llength [port_bits port_rsp_data]] / 8}]
  lappend names "port_req_valid\[$port\]"
  lappend names {*}[lrange [port_bits port_req_data] [expr {$port * $request_width}] [expr {($port + 1) * $request_width - 1}]]
  lappend names "port_req_credit\[$port\]"
  lappend names "port_rsp_valid\[$port\]"
  lappend names {*}[lrange [port_bits port_rsp_data] [expr {$port * $response_width}] [expr {($port + 1) * $response_width - 1}]]
  lappend names "port_rsp_credit\[$port\]"
}
place_edge_pins $names north $west_end $east_end {M5 M3}

# Banks 0 and 2 face the upper halves of the west and east edges, banks 1
# and 3 the lower halves, mirrored
set bank_sides [dict create 0 {west north} 1 {west south} 2 {east north} 3 {east south}]
dict for {bank placing} $bank_sides {
  lassign $placing side half
  set x [expr {$side eq "west" ? 0.0 : $xbar_width}]
  set index 0
  foreach group $bank_pin_groups {
    if {$group in $bank_pins_without_peer} break
    set bits [port_bits bank_$group]
    set width [expr {[llength $bits] / 4}]
    foreach name [lrange $bits [expr {$bank * $width}] [expr {($bank + 1) * $width - 1}]] {
      lassign [bank_pin_place $index] layer bank_y
      set y [expr {$half eq "north" ? $north_offset + $bank_y : $south_offset - $bank_y}]
      set on_track [nearest_track $layer y $y]
      if {abs($on_track - $y) > 0.0005} {
        utl::error FLW 12 "bank $bank pin $name at $y um is off the $layer tracks"
      }
      place_one_pin $name $layer $side $x $y
      incr index
    }
  }
}

# South side, reset and scan westmost toward the top's test pins
set names {}
foreach group {rst_n scan_en scan_in scan_out walk_valid walk_data walk_credit fill_valid fill_bank fill_data fill_credit inv_valid inv_ctx inv_done init_done event_hits event_misses} {
  lappend names {*}[port_bits $group]
}
place_edge_pins $names south $west_end $east_end {M5 M3}

set centre_x [expr {$strap_offset + $strap_pitch / 2 + round(($xbar_width / 2 - $strap_offset - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
place_one_pin clk M5 inside [nearest_track M5 x $centre_x] [expr {$xbar_height / 2}]

check_pins
