name,figure,value
asterion_bpu,bench_cycles,20000
asterion_bpu,bench_held_cycles,1207
asterion_bpu,bench_search_full_cycles,1366
asterion_bpu,bench_throughput_pct,91.45
asterion_bpu,cell_area_um2,5888.76
asterion_bpu,core_area_um2,27856.7
asterion_bpu,die_area_um2,29348.8
asterion_bpu,excepted_endpoints,0
asterion_bpu,exceptions,2
asterion_bpu,hold_slack_ns,0.010257
asterion_bpu,period_ns,1.111
asterion_bpu,power_mw,141.987
asterion_bpu,setup_slack_ns,0.108994
asterion_bpu,synth_cells,29170
asterion_bpu,timed_endpoints,43272
asterion_bpu,wire_length_um,390999
asterion_bpu_1067,bench_cycles,20000
asterion_bpu_1067,bench_held_cycles,1207
asterion_bpu_1067,bench_search_full_cycles,1366
asterion_bpu_1067,bench_throughput_pct,91.45
asterion_bpu_1067,cell_area_um2,6008.81
asterion_bpu_1067,core_area_um2,27856.7
asterion_bpu_1067,die_area_um2,29348.8
asterion_bpu_1067,excepted_endpoints,0
asterion_bpu_1067,exceptions,2
asterion_bpu_1067,hold_slack_ns,0.0062
asterion_bpu_1067,period_ns,0.9375
asterion_bpu_1067,power_mw,168.147
asterion_bpu_1067,setup_slack_ns,0.045304
asterion_bpu_1067,synth_cells,28860
asterion_bpu_1067,timed_endpoints,43292
asterion_bpu_1067,wire_length_um,399844
asterion_bpu_1ghz,bench_cycles,20000
asterion_bpu_1ghz,bench_held_cycles,1207
asterion_bpu_1ghz,bench_search_full_cycles,1366
asterion_bpu_1ghz,bench_throughput_pct,91.45
asterion_bpu_1ghz,cell_area_um2,5907.71
asterion_bpu_1ghz,core_area_um2,27856.7
asterion_bpu_1ghz,die_area_um2,29348.8
asterion_bpu_1ghz,excepted_endpoints,0
asterion_bpu_1ghz,exceptions,2
asterion_bpu_1ghz,hold_slack_ns,0.009091
asterion_bpu_1ghz,period_ns,1
asterion_bpu_1ghz,power_mw,157.646
asterion_bpu_1ghz,setup_slack_ns,0.04621
asterion_bpu_1ghz,synth_cells,28366
asterion_bpu_1ghz,timed_endpoints,43292
asterion_bpu_1ghz,wire_length_um,403854
asterion_bpu_4k,bench_cycles,20000
asterion_bpu_4k,bench_held_cycles,1207
asterion_bpu_4k,bench_search_full_cycles,1366
asterion_bpu_4k,bench_throughput_pct,91.45
asterion_bpu_4k,cell_area_um2,6134.67
asterion_bpu_4k,core_area_um2,38929
asterion_bpu_4k,die_area_um2,40689.1
asterion_bpu_4k,excepted_endpoints,0
asterion_bpu_4k,exceptions,2
asterion_bpu_4k,hold_slack_ns,0.002628
asterion_bpu_4k,period_ns,1.111
asterion_bpu_4k,power_mw,187.235
asterion_bpu_4k,setup_slack_ns,0.088648
asterion_bpu_4k,synth_cells,29592
asterion_bpu_4k,timed_endpoints,44408
asterion_bpu_4k,wire_length_um,538933
asterion_bpu_b0,b0_changed_cells,259
asterion_bpu_b0,bench_cycles,20000
asterion_bpu_b0,bench_held_cycles,1207
asterion_bpu_b0,bench_search_full_cycles,1366
asterion_bpu_b0,bench_throughput_pct,91.45
asterion_bpu_b0,cell_area_um2,5916.74
asterion_bpu_b0,core_area_um2,27856.7
asterion_bpu_b0,die_area_um2,29348.8
asterion_bpu_b0,excepted_endpoints,0
asterion_bpu_b0,exceptions,2
asterion_bpu_b0,hold_slack_ns,0.009909
asterion_bpu_b0,period_ns,1.111
asterion_bpu_b0,power_mw,142.081
asterion_bpu_b0,setup_slack_ns,0.01821
asterion_bpu_b0,synth_cells,28960
asterion_bpu_b0,timed_endpoints,43290
asterion_bpu_b0,wire_length_um,398772
asterion_bpu_b1,bench_cycles,20000
asterion_bpu_b1,bench_held_cycles,1207
asterion_bpu_b1,bench_search_full_cycles,1366
asterion_bpu_b1,bench_throughput_pct,91.45
asterion_bpu_b1,cell_area_um2,5916.74
asterion_bpu_b1,core_area_um2,27856.7
asterion_bpu_b1,die_area_um2,29348.8
asterion_bpu_b1,excepted_endpoints,0
asterion_bpu_b1,exceptions,2
asterion_bpu_b1,hold_slack_ns,0.009967
asterion_bpu_b1,period_ns,1.111
asterion_bpu_b1,power_mw,142.082
asterion_bpu_b1,setup_slack_ns,0.01821
asterion_bpu_b1,synth_cells,29139
asterion_bpu_b1,timed_endpoints,43290
asterion_bpu_b1,wire_length_um,398794
