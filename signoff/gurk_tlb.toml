include = "signoff/gurk_tlb.limits.toml"
design = "design.json"

[files]
synth = "build/gurk_tlb/synth.v"
odb = "build/gurk_tlb/final.odb"
gds = "build/gurk_tlb/final.gds"
