# Bank pins: every signal on the crossbar edge (east in the bank's own frame),
# in the crossbar partition's order from the south corner up. The clock pin
# follows the SRAM row (macro script).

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
