{
  "top": "gurk_tlb",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/gurk_tlb.sv",
    "rtl/tlb_bank.sv",
    "rtl/tlb_bank_compare.sv",
    "rtl/tlb_bank_engine.sv",
    "rtl/tlb_bank_input.sv",
    "rtl/tlb_bank_plru.sv",
    "rtl/tlb_bank_result.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_mmt.sv",
    "rtl/tlb_mmt_answer.sv",
    "rtl/tlb_mmt_park.sv",
    "rtl/tlb_mmt_process.sv",
    "rtl/tlb_mmt_queue.sv",
    "rtl/tlb_mmt_replay.sv",
    "rtl/tlb_mmt_table.sv",
    "rtl/tlb_mmt_walk.sv",
    "rtl/tlb_reset_sync.sv",
    "rtl/tlb_sram_128x64.sv",
    "rtl/tlb_sram_256x128.sv",
    "rtl/tlb_sync.sv",
    "rtl/tlb_top_fill.sv",
    "rtl/tlb_top_fill_queue.sv",
    "rtl/tlb_top_out_station.sv",
    "rtl/tlb_top_reg_port.sv",
    "rtl/tlb_top_registers.sv",
    "rtl/tlb_top_req_station.sv",
    "rtl/tlb_top_resets.sv",
    "rtl/tlb_top_sequencer.sv",
    "rtl/tlb_xbar.sv",
    "rtl/tlb_xbar_alloc.sv",
    "rtl/tlb_xbar_fill.sv",
    "rtl/tlb_xbar_lookup.sv",
    "rtl/tlb_xbar_port.sv",
    "rtl/tlb_xbar_replay.sv",
    "rtl/tlb_xbar_response.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gurk_tlb_tb",
    "files": [
      "tb/tlb_ref_table.sv",
      "tb/tlb_ref_model.sv",
      "tb/gurk_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=hit_throttle",
      "+test=merge +then=early_fill",
      "+test=invalidate",
      "+test=overflow +then=crowded_set",
      "+test=evict +then=set_hold",
      "+test=replace",
      "+test=reset",
      "+test=stall",
      "+test=registers",
      "+test=random +seed=1 +then=crowded_traffic +crowded_phases=3",
      "+test=random +seed=310 +hold_percent=60 +phases=30 +phase_cycles=2000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tlb_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/models/fakeram7_128x64.v"
    },
    {
      "name": "tlb_bank"
    },
    {
      "name": "tlb_xbar"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/gurk_tlb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
