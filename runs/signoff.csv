name,figure,value
lagan_xbar,bench_bist_end_ns,74713.1
lagan_xbar,bench_bist_start_ns,31614.1
lagan_xbar,bench_cycles,2114
lagan_xbar,bench_head_latency_cycles,10
lagan_xbar,bench_workload_beats_per_cycle,16
lagan_xbar,bench_workload_window_end_ns,13952
lagan_xbar,bench_workload_window_start_ns,2912
lagan_xbar,cell_area_um2,409227
lagan_xbar,core_area_um2,1.14505e+07
lagan_xbar,die_area_um2,1.20877e+07
lagan_xbar,excepted_endpoints,1458
lagan_xbar,exceptions,6
lagan_xbar,hold_slack_ns,0.04038
lagan_xbar,max_delays_ns,8
lagan_xbar,period_ns,8
lagan_xbar,power_mw,338.668
lagan_xbar,setup_slack_ns,0.350529
lagan_xbar,synth_cells,33097
lagan_xbar,timed_endpoints,27452
lagan_xbar,wire_length_um,4.03248e+06
xbar_quad,bench_bist_end_ns,74713.1
xbar_quad,bench_bist_start_ns,31614.1
xbar_quad,bench_cycles,2114
xbar_quad,bench_head_latency_cycles,10
xbar_quad,bench_workload_beats_per_cycle,16
xbar_quad,bench_workload_window_end_ns,13952
xbar_quad,bench_workload_window_start_ns,2912
xbar_quad,cell_area_um2,826283
xbar_quad,core_area_um2,2.24614e+06
xbar_quad,die_area_um2,2.28744e+06
xbar_quad,excepted_endpoints,0
xbar_quad,exceptions,2
xbar_quad,hold_slack_ns,0.062294
xbar_quad,period_ns,8
xbar_quad,power_mw,77.0867
xbar_quad,setup_slack_ns,0.022711
xbar_quad,synth_cells,47009
xbar_quad,timed_endpoints,58592
xbar_quad,wire_length_um,3.32106e+06
