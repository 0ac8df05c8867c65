# Bank pins: every signal on the crossbar edge (east in the bank's own frame),
# in the crossbar partition's order from the south corner up, and the clock
# at the centre

set index 0
foreach group $bank_pin_groups {
  foreach name [port_bits $group] {
    lassign [bank_pin_place $index] layer y
    place_one_pin $name $layer east $bank_width $y
    incr index
  }
}
if {$index != $bank_pin_count} {
  utl::error FLW 11 "$index bank pins in the crossbar partition's order, but the bank has $bank_pin_count"
}

# The clock tap lands on an M5 track midway between two pairs of straps
set centre_x [expr {$strap_offset + $strap_pitch / 2 + round(($bank_width / 2 - $strap_offset - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
place_one_pin clk M5 inside [nearest_track M5 x $centre_x] [expr {$bank_height / 2}]

check_pins
