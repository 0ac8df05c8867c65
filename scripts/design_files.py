#!/usr/bin/env python3
"""Rewrite the RTL and bench file lists of design.json and designs/*.json from rtl/ and tb/."""
import glob
import json
import os

os.chdir(os.path.join(os.path.dirname(__file__), ".."))

package = "rtl/tlb_pkg.sv"
rtl = [package] + sorted(path for path in glob.glob("rtl/*.sv") if path != package)
bench = ["tb/tlb_ref_table.sv", "tb/tlb_ref_model.sv", "tb/gurk_tlb_tb.sv"]
shared = ["rtl/tlb_clock_gate.sv"]
levels = {
    "tlb_bank": ["rtl/tlb_sram_256x128.sv", "rtl/tlb_bank"],
    "tlb_xbar": ["rtl/tlb_sram_128x64.sv", "rtl/tlb_xbar", "rtl/tlb_mmt"],
}


def write(path, design):
    with open(path, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")


top = json.load(open("design.json"))
top["files"] = rtl
top["bench"]["files"] = bench
write("design.json", top)

for level, prefixes in levels.items():
    path = f"designs/{level}.json"
    design = json.load(open(path))
    own = [package] + [
        name for name in rtl[1:]
        if name in shared or any(name == prefix or name.startswith(prefix + "_") or name == prefix + ".sv"
                                 for prefix in prefixes)
    ]
    design["files"] = own
    design["bench"]["files"] = [name for name in rtl if name not in own] + bench
    write(path, design)
