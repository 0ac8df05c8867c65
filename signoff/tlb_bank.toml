include = "signoff/tlb_bank.limits.toml"
design = "designs/tlb_bank.json"

[files]
synth = "build/tlb_bank/synth.v"
odb = "build/tlb_bank/final.odb"
gds = "build/tlb_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = "rtl/models/fakeram_256x128.v"

# The parking SRAM of the crossbar partition, which the top's bench needs
[[macro]]
name = "fakeram7_128x64"
model = "rtl/models/fakeram7_128x64.v"

[[mode]]
name = "func"
sdc = ["flow/sdc/tlb_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/tlb_bank.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# Boundary budgets: a quarter of the period inside, the rest outside, and
# inputs that may change 20 ps before the mean arrival and outputs that must
# hold until 40 ps after it (Partition port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.02, 0.682]
output_ns = [-0.04, 0.682]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.02, 7.5]
output_ns = [-0.04, 7.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
