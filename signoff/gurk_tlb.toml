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
