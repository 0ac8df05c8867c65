name,figure,value
gurk_tlb,bench_hit_latency_max,10
gurk_tlb,bench_hit_latency_min,10
gurk_tlb,bench_hit_latency_under_misses_max,14
gurk_tlb,bench_hits_per_cycle,3.729
gurk_tlb,bench_replacement_steps,15616
gurk_tlb,bench_request_wait_max,4343
gurk_tlb,bench_walks_outstanding_max,16
gurk_tlb,bench_workload_end_ns,7892
gurk_tlb,bench_workload_start_ns,4252
gurk_tlb,cell_area_um2,3438.78
gurk_tlb,core_area_um2,180149
gurk_tlb,die_area_um2,181067
gurk_tlb,excepted_endpoints,744
gurk_tlb,exceptions,11
gurk_tlb,hold_slack_ns,-0.007645
gurk_tlb,max_delays_ns,25.818
gurk_tlb,period_ns,0.909
gurk_tlb,power_mw,184.746
gurk_tlb,setup_slack_ns,-0.030634
gurk_tlb,synth_cells,13304
gurk_tlb,timed_endpoints,24512
gurk_tlb,wire_length_um,334584
tlb_bank,bench_hit_latency_max,10
tlb_bank,bench_hit_latency_min,10
tlb_bank,bench_hit_latency_under_misses_max,14
tlb_bank,bench_hits_per_cycle,3.729
tlb_bank,bench_replacement_steps,15616
tlb_bank,bench_request_wait_max,4343
tlb_bank,bench_walks_outstanding_max,16
tlb_bank,bench_workload_end_ns,7892
tlb_bank,bench_workload_start_ns,4252
tlb_bank,cell_area_um2,1529.53
tlb_bank,core_area_um2,16256.8
tlb_bank,die_area_um2,16533.7
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,1
tlb_bank,hold_slack_ns,0.000722
tlb_bank,period_ns,0.909
tlb_bank,power_mw,39.007
tlb_bank,setup_slack_ns,0.007338
tlb_bank,synth_cells,8809
tlb_bank,timed_endpoints,9056
tlb_bank,wire_length_um,118644
tlb_xbar,bench_hit_latency_max,10
tlb_xbar,bench_hit_latency_min,10
tlb_xbar,bench_hit_latency_under_misses_max,14
tlb_xbar,bench_hits_per_cycle,3.729
tlb_xbar,bench_replacement_steps,15616
tlb_xbar,bench_request_wait_max,4343
tlb_xbar,bench_walks_outstanding_max,16
tlb_xbar,bench_workload_end_ns,7892
tlb_xbar,bench_workload_start_ns,4252
tlb_xbar,cell_area_um2,11801.1
tlb_xbar,core_area_um2,22212.9
tlb_xbar,die_area_um2,22536
tlb_xbar,hold_slack_ns,0.0024
tlb_xbar,period_ns,0.909
tlb_xbar,power_mw,23.8671
tlb_xbar,setup_slack_ns,0.006041
tlb_xbar,synth_cells,53627
tlb_xbar,wire_length_um,657081
