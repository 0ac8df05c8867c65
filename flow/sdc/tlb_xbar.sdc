# Crossbar partition constraints (ps, fF), for the modes func and shift

# Mode from the sign-off configuration's MODE; the flow times func
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set period [dict get {func 909 shift 10000} $mode]

# Core clock, tapped at the outline's centre
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation, and twice that on the parking SRAM, whose only view is typical
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Scan enable: low in the functional mode, high while shifting, so each mode
# times only its own path through the scan flops' muxes
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Port drivers and loads: the neighbour's BUFx2 and about 15 um of channel
# wire with one input pin
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs

# Clock ports are driven like the data ports; the partitions' timing views
# drive the clock ideally instead (flow/views.tcl)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk}]

# Boundary budgets. Every port is registered on both sides of the boundary.
# The neighbours keep a quarter of the period on their side, and this
# partition, whose port registers sit behind long wires from all four edges,
# gets a third: 303 ps of 909 for the launching register's clock-to-output or
# the capturing register's setup, with the port buffer and the wire to the
# pin. The other 606 ps stand outside the port and cover the neighbour's
# quarter, the channel, the window between neighbouring port registers and
# the derate on the clock branches.
# Hold: the launcher's registers may be clocked up to 40 ps before the
# receiver's, and the 5% derate on the two branches takes about 20 ps more,
# 60 ps that the two sides split. Outputs leave flops with setup to spare,
# so they take 40 ps: they must not change before 40 ps after this
# partition's mean arrival. Inputs, whose capture registers have the tighter
# setup window, fix hold for data that changes from 20 ps before it
# (Partition port budgets, Hold).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(2.0 / 3.0 * $period)}]
set input_early -20
set output_early -40
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min $input_early $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min $output_early $outputs
