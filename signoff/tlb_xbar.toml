include = "signoff/tlb_xbar.limits.toml"
design = "designs/tlb_xbar.json"

# The constraint audit of one corner ran past the usual hour (75,421 cells
# and 350,681 fill cells, beside the top's routing), so every tool gets
# three times the usual hour
patience = 3

[files]
synth = "build/tlb_xbar/synth.v"
odb = "build/tlb_xbar/final.odb"
gds = "build/tlb_xbar/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = "rtl/models/fakeram7_128x64.v"

# in the banks, which the top's bench simulates around this partition
[[macro]]
name = "fakeram_256x128"
model = "rtl/models/fakeram_256x128.v"

[[mode]]
name = "func"
sdc = ["flow/sdc/tlb_xbar.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/tlb_xbar.sdc"]
vars = { MODE = "shift" }

# Reserved bits of the partition contract: the lookup tag's last bit, sent
# as 0 and returned unchanged by each bank, and the walk request's two
# reserved bits, which the specification fixes at 0
[[allow]]
what = "constant_output"
names = ["bank_lookup_data[47]", "bank_lookup_data[114]", "bank_lookup_data[181]", "bank_lookup_data[248]", "walk_data[0]", "walk_data[1]"]
reason = "reserved bits, 0 by the specification (walk request) and by the partition contract (lookup tag)"

# The lookup tag's source field has two codes in use, a new request (0) and a
# replay (1); its upper bit stays 0 since replays no longer wait on a retry list
[[allow]]
what = "constant_output"
names = ["bank_lookup_data[66]", "bank_lookup_data[133]", "bank_lookup_data[200]", "bank_lookup_data[267]"]
reason = "upper bit of the lookup tag's source, 0 for both codes in use (new request and replay)"

[[allow]]
what = "unread_input"
names = ["bank_result_data[48]", "bank_result_data[116]", "bank_result_data[184]", "bank_result_data[252]"]
reason = "the lookup tag's reserved bit as each bank returns it, which carries no information"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# Boundary budgets: a third of the period inside, the rest outside, and
# inputs that may change 20 ps before the mean arrival and outputs that must
# hold until 40 ps after it (Partition port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.02, 0.606]
output_ns = [-0.04, 0.606]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.02, 6.667]
output_ns = [-0.04, 6.667]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
