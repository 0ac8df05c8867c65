# Top pins. Cluster ports on the north edge above the north region, port 0
# westmost, on M5 and M7. Walker, register port, resets and scan on the west
# edge beside the southwest bank, on M6, which runs over the banks to the
# south region. The clock at the southwest corner, where the clock spine ends.

set edge_gap 1.0

# Cluster ports
set request_width [expr {[llength [port_bits cluster_req_data]] / 8}]
set response_width [expr {[llength [port_bits cluster_rsp_data]] / 8}]
set names {}
for {set port 0} {$port < 8} {incr port} {
  lappend names "cluster_req_valid\[$port\]" "cluster_req_ready\[$port\]"
  lappend names {*}[lrange [port_bits cluster_req_data] [expr {$port * $request_width}] [expr {($port + 1) * $request_width - 1}]]
  lappend names "cluster_rsp_valid\[$port\]" "cluster_rsp_ready\[$port\]"
  lappend names {*}[lrange [port_bits cluster_rsp_data] [expr {$port * $response_width}] [expr {($port + 1) * $response_width - 1}]]
}
set north_region_west [expr {$west_x + $bank_width + $edge_gap}]
set north_region_east [expr {$east_x - $edge_gap}]
place_edge_pins $names north $north_region_west $north_region_east {M5 M7} $core_margin

# West edge, from the south: clocks and resets, test, register port, walker
set names {}
foreach group {clk_reg rst_n rst_reg_n test_mode scan_en reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata walker_req_valid walker_req_ready walker_req_data walker_fill_valid walker_fill_ready walker_fill_data scan_in scan_out} {
  lappend names {*}[port_bits $group]
}
# The M6 straps under these pins belong to the grid over the southwest bank
place_edge_pins $names west [expr {$south_y + $edge_gap}] [expr {$south_y + $bank_height - $edge_gap}] {M6} $south_y

set clock_x [expr {$top_margin / 2}]
place_one_pin clk M7 south [nearest_track M7 x $clock_x] 0.0

check_pins
