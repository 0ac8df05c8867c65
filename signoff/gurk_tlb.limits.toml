# Gurk-TLB top level (gurk_tlb): the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Cluster L1 TLB ports, far from the block
[[timing.port]]
name = "cluster_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Page walker, adjacent
[[timing.port]]
name = "walker_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Register port, 2 ns of its 5 ns period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Measured by the top-level testbench's workload and latency runs
[[goal]]
figure = "bench_hits_per_cycle"
min = 3.2

[[goal]]
figure = "bench_hit_latency_max"
max = 10

# Square die from the partitions' outlines, channels of at most 12 um and the
# margins (436.320 um), within 2%
[[goal]]
figure = "die_area_um2"
min = 186560
max = 194190
