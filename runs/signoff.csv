name,figure,value
vgu,bench_gather256_cycles,72
vgu,bench_peak_elements_per_cycle,16
vgu,bench_sustained_elements_per_cycle,15.875
vgu,cell_area_um2,7560.72
vgu,core_area_um2,29674.1
vgu,die_area_um2,31249.3
vgu,excepted_endpoints,0
vgu,exceptions,5
vgu,hold_slack_ns,0.00495
vgu,period_ns,0.909
vgu,power_mw,130.33
vgu,setup_slack_ns,0.022101
vgu,synth_cells,47114
vgu,timed_endpoints,35373
vgu,wire_length_um,595917
vgu_final,bench_distinct_words_results_per_cycle,6.931
vgu_final,bench_gather256_cycles,72
vgu_final,bench_hot_table_results_per_cycle,1.908
vgu_final,bench_peak_elements_per_cycle,16
vgu_final,bench_shared_gather256_cycles,72
vgu_final,bench_shared_words_results_per_cycle,6.931
vgu_final,bench_sustained_elements_per_cycle,15.875
vgu_final,cell_area_um2,8165.3
vgu_final,cell_power_mw,30.906
vgu_final,core_area_um2,29674.1
vgu_final,die_area_um2,31249.3
vgu_final,excepted_endpoints,0
vgu_final,exceptions,5
vgu_final,hold_slack_ns,0.004495
vgu_final,period_ns,0.909
vgu_final,power_mw,130.158
vgu_final,setup_slack_ns,0.006171
vgu_final,synth_cells,51500
vgu_final,timed_endpoints,35844
vgu_final,wire_length_um,658349
