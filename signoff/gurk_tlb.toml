include = "signoff/gurk_tlb.limits.toml"
design = "design.json"

[files]
synth = "build/gurk_tlb/synth.v"
odb = "build/gurk_tlb/final.odb"
gds = "build/gurk_tlb/final.gds"

[[macro]]
name = "fakeram_256x128"
model = "rtl/models/fakeram_256x128.v"

[[macro]]
name = "fakeram7_128x64"
model = "rtl/models/fakeram7_128x64.v"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis; test_mode only bypasses the reset synchronizers for scan"

[[macro]]
name = "tlb_bank"

[[macro]]
name = "tlb_xbar"

[[mode]]
name = "func"
sdc = ["flow/sdc/gurk_tlb.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/gurk_tlb.sdc"]
vars = { MODE = "shift" }

# Scan ports: half the core period on each side, in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Resets and test mode: asynchronous or static, bounded by set_max_delay
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Functional ports while shifting: the functional budgets, against the 10 ns shift clocks
[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "walker_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
