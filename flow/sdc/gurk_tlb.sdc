# Gurk-TLB top-level constraints (ps, fF), for the modes func and shift

# Mode from the sign-off configuration's MODE; the flow times func
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set core_period [dict get {func 909 shift 10000} $mode]
set register_period [dict get {func 5000 shift 10000} $mode]

# Clocks: the core clock enters at the southwest corner, the register port's
# clock beside the register port on the west edge
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls: scan_en low and test_mode low in the functional mode, so the
# scan muxes pass functional data and the reset synchronizers drive the
# resets; both high while shifting, so the chains shift and the reset pins
# reach the flops directly
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Clock ports are driven like the data ports; the partitions' timing views
# drive the clock ideally instead (flow/views.tcl)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk clk_reg}]

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Cluster L1 TLBs, far from the block
set cluster_inputs [get_ports {cluster_req_valid* cluster_req_data* cluster_rsp_ready*}]
set cluster_outputs [get_ports {cluster_req_ready* cluster_rsp_valid* cluster_rsp_data*}]
set_input_delay {*}$core -max 500 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 500 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# Page walker, adjacent
set walker_inputs [get_ports {walker_req_ready walker_fill_valid walker_fill_data*}]
set walker_outputs [get_ports {walker_req_valid walker_req_data* walker_fill_ready}]
set_input_delay {*}$core -max 320 $walker_inputs
set_input_delay {*}$core -min 0 $walker_inputs
set_output_delay {*}$core -max 320 $walker_outputs
set_output_delay {*}$core -min 0 $walker_outputs

# Register port, 2 ns of its own clock's period
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan ports: half the period of their chain's clock on each side of the pin
# while shifting. In the functional mode scan_en holds the chains still, so
# the scan pins get a tenth of the period outside there, and the chains of
# the eastern banks, which cross the die from the west edge, keep the rest.
set scan_share [expr {$mode eq "shift" ? 0.5 : 0.1}]
set scan_count [llength [get_ports scan_in*]]
set last_chain [expr {$scan_count - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {round($scan_share * $core_period)}]
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# The last chain is the register port's own, in clk_reg
set register_scan_budget [expr {round($scan_share * $register_period)}]
set_input_delay {*}$register -max $register_scan_budget [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$register -max $register_scan_budget [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$last_chain\]"]

# Bits that the crossbar partition drives as constants, each from a tie cell
# in its final netlist (its sign-off lists them as constant outputs): the walk
# request's two reserved bits, and to each bank the lookup tag's reserved bit
# and the upper bit of the tag's source, which is 0 for both codes in use (a
# new request and a replay). Its timing view has no arc for them, so without
# the constant the walk station's two registers and the banks' tag inputs
# would be unconstrained.
set_case_analysis 0 [get_pins {u_xbar/walk_data[0] u_xbar/walk_data[1]}]
set_case_analysis 0 [get_pins {u_xbar/bank_lookup_data[47] u_xbar/bank_lookup_data[114] u_xbar/bank_lookup_data[181] u_xbar/bank_lookup_data[248]}]
set_case_analysis 0 [get_pins {u_xbar/bank_lookup_data[66] u_xbar/bank_lookup_data[133] u_xbar/bank_lookup_data[200] u_xbar/bank_lookup_data[267]}]

# The resets are asserted asynchronously and released through the reset
# synchronizers, so they have no clock. Their paths to the synchronizers'
# clear pins and, through the gating of the handshake outputs, to the ports
# are bounded to one core period; hold has no meaning for them.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# clk and clk_reg are asynchronous. Every crossing goes through a two-flop
# synchronizer or is data held stable while a synchronized request or
# acknowledge is high, so its delay only has to stay within one core period,
# the shortest time the synchronizer takes to pass the qualifier.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# The register port's inputs cross into clk straight from the pins, after
# their 2 ns outside, and are held while reg_req is high: the same bound of
# one core period counts from the end of the outside budget.
set_max_delay -ignore_clock_latency [expr {2000 + $core_period}] -from $register_inputs -to [get_clocks clk]
