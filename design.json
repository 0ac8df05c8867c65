{
  "top": "gurk_tlb",
  "files": ["rtl/tlb_pkg.sv", "rtl/tlb_sram_256x128.sv", "rtl/tlb_sram_128x64.sv", "rtl/tlb_clock_gate.sv",
            "rtl/tlb_sync.sv", "rtl/tlb_reset_sync.sv", "rtl/tlb_mmt.sv", "rtl/tlb_xbar.sv", "rtl/tlb_bank.sv", "rtl/gurk_tlb.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
             {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "gurk_tlb_tb", "files": ["tb/gurk_tlb_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/tlb_ref_model.sv",
  "macros": [{"name": "fakeram_256x128", "model": "rtl/models/fakeram_256x128.v"},
             {"name": "fakeram7_128x64", "model": "rtl/models/fakeram7_128x64.v"}],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/sdc/gurk_tlb_func.sdc"]},
  "goal": {"figure": "bench_hits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
