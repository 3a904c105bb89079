name,figure,value
mxu_partition,bench_bist_cycles,2646
mxu_partition,bench_pass_cycles,1024
mxu_partition,cell_area_um2,2889.7
mxu_partition,core_area_um2,6290.34
mxu_partition,die_area_um2,6638.39
mxu_partition,excepted_endpoints,0
mxu_partition,exceptions,4
mxu_partition,hold_slack_ns,0.00699
mxu_partition,period_ns,1.111
mxu_partition,power_mw,23.9493
mxu_partition,setup_slack_ns,0.040895
mxu_partition,synth_cells,20521
mxu_partition,timed_endpoints,11604
mxu_partition,wire_length_um,105861
mxu_partition_1ghz,bench_bist_cycles,2650
mxu_partition_1ghz,bench_pass_cycles,1024
mxu_partition_1ghz,cell_area_um2,3058.2
mxu_partition_1ghz,core_area_um2,6290.34
mxu_partition_1ghz,die_area_um2,6638.39
mxu_partition_1ghz,excepted_endpoints,0
mxu_partition_1ghz,exceptions,4
mxu_partition_1ghz,hold_slack_ns,0.006445
mxu_partition_1ghz,period_ns,1
mxu_partition_1ghz,power_mw,26.5335
mxu_partition_1ghz,setup_slack_ns,0.030146
mxu_partition_1ghz,synth_cells,22461
mxu_partition_1ghz,timed_endpoints,11700
mxu_partition_1ghz,wire_length_um,111776
mxu_top,bench_bist_cycles,2646
mxu_top,bench_pass_cycles,1024
mxu_top,cell_area_um2,2564.23
mxu_top,core_area_um2,49857
mxu_top,die_area_um2,50844.3
mxu_top,excepted_endpoints,700
mxu_top,exceptions,12
mxu_top,hold_slack_ns,0.006323
mxu_top,max_delays_ns,11.111
mxu_top,period_ns,1.111
mxu_top,power_mw,133.654
mxu_top,setup_slack_ns,0.212702
mxu_top,synth_cells,10565
mxu_top,timed_endpoints,30071
mxu_top,wire_length_um,316842
mxu_top_1ghz,bench_bist_cycles,2650
mxu_top_1ghz,bench_drain_tile_cycles,128
mxu_top_1ghz,bench_load_element_cycles,128
mxu_top_1ghz,bench_load_pass_cycles,136
mxu_top_1ghz,bench_pass_cycles,1024
mxu_top_1ghz,cell_area_um2,3102.04
mxu_top_1ghz,core_area_um2,49857
mxu_top_1ghz,die_area_um2,50844.3
mxu_top_1ghz,excepted_endpoints,714
mxu_top_1ghz,exceptions,12
mxu_top_1ghz,hold_slack_ns,0.006583
mxu_top_1ghz,max_delays_ns,11
mxu_top_1ghz,period_ns,1
mxu_top_1ghz,power_mw,146.783
mxu_top_1ghz,setup_slack_ns,0.111059
mxu_top_1ghz,synth_cells,11895
mxu_top_1ghz,timed_endpoints,36473
mxu_top_1ghz,wire_length_um,358919
mxu_top_1ghz_eco2,bench_bist_cycles,2650
mxu_top_1ghz_eco2,bench_drain_tile_cycles,128
mxu_top_1ghz_eco2,bench_load_element_cycles,128
mxu_top_1ghz_eco2,bench_load_pass_cycles,136
mxu_top_1ghz_eco2,bench_pass_cycles,1024
mxu_top_1ghz_eco2,cell_area_um2,3102.04
mxu_top_1ghz_eco2,core_area_um2,49857
mxu_top_1ghz_eco2,die_area_um2,50844.3
mxu_top_1ghz_eco2,excepted_endpoints,730
mxu_top_1ghz_eco2,exceptions,12
mxu_top_1ghz_eco2,hold_slack_ns,0.005205
mxu_top_1ghz_eco2,max_delays_ns,11
mxu_top_1ghz_eco2,period_ns,1
mxu_top_1ghz_eco2,power_mw,146.784
mxu_top_1ghz_eco2,setup_slack_ns,0.111059
mxu_top_1ghz_eco2,synth_cells,11897
mxu_top_1ghz_eco2,timed_endpoints,36482
mxu_top_1ghz_eco2,wire_length_um,359671
mxu_top_eco1,bench_bist_cycles,2646
mxu_top_eco1,bench_drain_tile_cycles,128
mxu_top_eco1,bench_load_element_cycles,128
mxu_top_eco1,bench_load_pass_cycles,136
mxu_top_eco1,bench_pass_cycles,1024
mxu_top_eco1,cell_area_um2,3068.58
mxu_top_eco1,core_area_um2,49857
mxu_top_eco1,die_area_um2,50844.3
mxu_top_eco1,excepted_endpoints,718
mxu_top_eco1,exceptions,12
mxu_top_eco1,hold_slack_ns,0.006369
mxu_top_eco1,max_delays_ns,11.111
mxu_top_eco1,period_ns,1.111
mxu_top_eco1,power_mw,133.864
mxu_top_eco1,setup_slack_ns,0.198088
mxu_top_eco1,synth_cells,11883
mxu_top_eco1,timed_endpoints,36295
mxu_top_eco1,wire_length_um,358979
