# Bank partition (tlb_bank): the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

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
macro_mw.fakeram_256x128 = 4.0

# Outline at 52% utilization of the synthesized scan netlist, taps and SRAMs
# (122.472 x 135.000 um), within about one point
[[goal]]
figure = "die_area_um2"
min = 16200
max = 16870
