name,figure,value
mxu_partition,bench_bist_cycles,2646
mxu_partition,bench_pass_cycles,1024
mxu_partition,cell_area_um2,2951.02
mxu_partition,core_area_um2,6290.34
mxu_partition,die_area_um2,6638.39
mxu_partition,excepted_endpoints,0
mxu_partition,exceptions,4
mxu_partition,hold_slack_ns,0.007172
mxu_partition,period_ns,1.111
mxu_partition,power_mw,24.0337
mxu_partition,setup_slack_ns,0.03595
mxu_partition,synth_cells,20521
mxu_partition,timed_endpoints,11604
mxu_partition,wire_length_um,107024
mxu_top,bench_bist_cycles,2646
mxu_top,bench_pass_cycles,1024
mxu_top,cell_area_um2,2743.5
mxu_top,core_area_um2,49857
mxu_top,die_area_um2,50844.3
mxu_top,excepted_endpoints,794
mxu_top,exceptions,12
mxu_top,hold_slack_ns,0.009258
mxu_top,max_delays_ns,11.111
mxu_top,period_ns,1.111
mxu_top,power_mw,134.025
mxu_top,setup_slack_ns,0.228928
mxu_top,synth_cells,10506
mxu_top,timed_endpoints,30059
mxu_top,wire_length_um,307394
