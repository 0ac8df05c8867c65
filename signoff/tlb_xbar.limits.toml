# Crossbar partition (tlb_xbar): the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 2.0

# Square outline at 46% utilization of the synthesized scan netlist, taps and
# the SRAM (150.120 um), within about one point
[[goal]]
figure = "die_area_um2"
min = 22080
max = 22990
