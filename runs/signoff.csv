name,figure,value
tve_slice,bench_latency_cycles,148
tve_slice,bench_revocation_worst_cycles,3
tve_slice,bench_tokens_per_kcycle,1000
tve_slice,cell_area_um2,10519.6
tve_slice,core_area_um2,25604.8
tve_slice,die_area_um2,25604.8
tve_slice,excepted_endpoints,0
tve_slice,exceptions,3
tve_slice,hold_slack_ns,0.010522
tve_slice,period_ns,0.68
tve_slice,power_mw,65.5893
tve_slice,setup_slack_ns,0.017087
tve_slice,synth_cells,56954
tve_slice,timed_endpoints,64634
tve_slice,wire_length_um,369806
tve_slice_a1,bench_latency_cycles,148
tve_slice_a1,bench_revocation_worst_cycles,3
tve_slice_a1,bench_tokens_per_kcycle,1000
tve_slice_a1,cell_area_um2,10519.6
tve_slice_a1,core_area_um2,25604.8
tve_slice_a1,die_area_um2,25604.8
tve_slice_a1,excepted_endpoints,0
tve_slice_a1,exceptions,3
tve_slice_a1,hold_slack_ns,0.010135
tve_slice_a1,period_ns,0.68
tve_slice_a1,power_mw,65.5931
tve_slice_a1,setup_slack_ns,0.012465
tve_slice_a1,synth_cells,56886
tve_slice_a1,timed_endpoints,64634
tve_slice_a1,wire_length_um,370143
tve_top,bench_latency_cycles,148
tve_top,bench_revocation_worst_cycles,3
tve_top,bench_tokens_per_kcycle,1000
tve_top,cell_area_um2,10754.4
tve_top,core_area_um2,108237
tve_top,die_area_um2,162587
tve_top,excepted_endpoints,924
tve_top,exceptions,9
tve_top,hold_slack_ns,0.017378
tve_top,max_delays_ns,0.68
tve_top,period_ns,0.68
tve_top,power_mw,329.509
tve_top,setup_slack_ns,0.026582
tve_top,synth_cells,54860
tve_top,timed_endpoints,63144
tve_top,wire_length_um,664642
tve_top_a1,bench_latency_cycles,148
tve_top_a1,bench_revocation_worst_cycles,3
tve_top_a1,bench_tokens_per_kcycle,1000
tve_top_a1,cell_area_um2,10754.4
tve_top_a1,core_area_um2,108237
tve_top_a1,die_area_um2,162587
tve_top_a1,excepted_endpoints,928
tve_top_a1,exceptions,9
tve_top_a1,hold_slack_ns,0.017378
tve_top_a1,max_delays_ns,0.68
tve_top_a1,period_ns,0.68
tve_top_a1,power_mw,329.527
tve_top_a1,setup_slack_ns,0.026566
tve_top_a1,synth_cells,54887
tve_top_a1,timed_endpoints,63146
tve_top_a1,wire_length_um,665376
