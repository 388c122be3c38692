name,figure,value
ferrite_glu,bench_block_window_indices_per_cycle,3.957
ferrite_glu,bench_indices_per_cycle,4
ferrite_glu,bench_request_latency_cycles,10
ferrite_glu,bench_single_bank_indices_per_cycle,1.594
ferrite_glu,bench_sliding_indices_per_cycle,4
ferrite_glu,cell_area_um2,13695.8
ferrite_glu,core_area_um2,113421
ferrite_glu,die_area_um2,114970
ferrite_glu,excepted_endpoints,336
ferrite_glu,exceptions,11
ferrite_glu,hold_slack_ns,0.005199
ferrite_glu,max_delays_ns,1.25
ferrite_glu,period_ns,1.25
ferrite_glu,power_mw,161.094
ferrite_glu,setup_slack_ns,0.005341
ferrite_glu,synth_cells,55415
ferrite_glu,timed_endpoints,65512
ferrite_glu,wire_length_um,1.33526e+06
merge_bank,bench_block_window_indices_per_cycle,3.957
merge_bank,bench_indices_per_cycle,4
merge_bank,bench_request_latency_cycles,10
merge_bank,bench_single_bank_indices_per_cycle,1.594
merge_bank,bench_sliding_indices_per_cycle,4
merge_bank,cell_area_um2,4421.97
merge_bank,core_area_um2,13292.3
merge_bank,die_area_um2,13378.6
merge_bank,excepted_endpoints,0
merge_bank,exceptions,2
merge_bank,hold_slack_ns,0.007896
merge_bank,period_ns,1.25
merge_bank,power_mw,21.8129
merge_bank,setup_slack_ns,0.006112
merge_bank,synth_cells,24724
merge_bank,timed_endpoints,17362
merge_bank,wire_length_um,252518
