include = "signoff/tlb_xbar.limits.toml"
design = "designs/tlb_xbar.json"

[files]
synth = "build/tlb_xbar/synth.v"
odb = "build/tlb_xbar/final.odb"
gds = "build/tlb_xbar/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = "rtl/models/fakeram7_128x64.v"

[[mode]]
name = "func"
sdc = ["flow/sdc/tlb_xbar.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/tlb_xbar.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"
