name,figure,value
stq_bank,bench_line_rate,0.25
stq_bank,bench_mbist_cycles,2909
stq_bank,bench_release_cycles,7
stq_bank,bench_store_rate,1
stq_bank,cell_area_um2,3188.63
stq_bank,core_area_um2,7046.92
stq_bank,die_area_um2,7446.3
stq_bank,excepted_endpoints,24
stq_bank,exceptions,9
stq_bank,hold_slack_ns,0.010282
stq_bank,period_ns,1.111
stq_bank,power_mw,33.9618
stq_bank,setup_slack_ns,0.055
stq_bank,synth_cells,16529
stq_bank,timed_endpoints,46790
stq_bank,wire_length_um,149736
stq_top,bench_line_rate,0.25
stq_top,bench_mbist_cycles,2909
stq_top,bench_release_cycles,7
stq_top,bench_store_rate,1
stq_top,cell_area_um2,6703.59
stq_top,core_area_um2,55019.7
stq_top,die_area_um2,56058.9
stq_top,excepted_endpoints,769
stq_top,exceptions,20
stq_top,hold_slack_ns,0.00344
stq_top,max_delays_ns,1
stq_top,period_ns,1.111
stq_top,power_mw,181.545
stq_top,setup_slack_ns,0.039784
stq_top,synth_cells,23917
stq_top,timed_endpoints,114720
stq_top,wire_length_um,644247
stq_top_eco,bench_line_rate,0.25
stq_top_eco,bench_mbist_cycles,2909
stq_top_eco,bench_release_cycles,7
stq_top_eco,bench_store_rate,1
stq_top_eco,cell_area_um2,7469.57
stq_top_eco,core_area_um2,55019.7
stq_top_eco,die_area_um2,56058.9
stq_top_eco,excepted_endpoints,524
stq_top_eco,exceptions,18
stq_top_eco,hold_slack_ns,0.011872
stq_top_eco,max_delays_ns,1
stq_top_eco,period_ns,1.111
stq_top_eco,power_mw,187.345
stq_top_eco,setup_slack_ns,0.027622
stq_top_eco,synth_cells,24353
stq_top_eco,timed_endpoints,114637
stq_top_eco,wire_length_um,709165
