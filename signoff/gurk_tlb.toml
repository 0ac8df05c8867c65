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
