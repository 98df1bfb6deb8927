name,figure,value
vgu,bench_gather256_cycles,72
vgu,bench_peak_elements_per_cycle,16
vgu,bench_sustained_elements_per_cycle,15.875
vgu,cell_area_um2,7698.43
vgu,core_area_um2,29674.1
vgu,die_area_um2,31249.3
vgu,excepted_endpoints,0
vgu,exceptions,5
vgu,hold_slack_ns,-0.001797
vgu,period_ns,0.909
vgu,power_mw,129.593
vgu,setup_slack_ns,0.005394
vgu,synth_cells,47114
vgu,timed_endpoints,35057
vgu,wire_length_um,601344
