name,figure,value
sccc,bench_cycles,231919
sccc,bench_frame_cycles,57432
sccc,bench_frame_latency,57470
sccc,bench_steady_end_ns,1.99863e+06
sccc,bench_steady_start_ns,513437
sccc,cell_area_um2,1.32126e+06
sccc,core_area_um2,3.67783e+06
sccc,die_area_um2,3.73727e+06
sccc,excepted_endpoints,66832
sccc,exceptions,15
sccc,hold_slack_ns,0.076635
sccc,max_delays_ns,87.62
sccc,period_ns,8.62
sccc,power_mw,107.653
sccc,setup_slack_ns,0.059996
sccc,synth_cells,140740
sccc,timed_endpoints,48042
sccc,wire_length_um,4.33104e+06
sccc_eco,bench_cycles,231919
sccc_eco,bench_frame_cycles,57432
sccc_eco,bench_frame_latency,57470
sccc_eco,bench_steady_end_ns,1.99863e+06
sccc_eco,bench_steady_start_ns,513437
sccc_eco,cell_area_um2,1.40497e+06
sccc_eco,core_area_um2,3.67783e+06
sccc_eco,die_area_um2,3.73727e+06
sccc_eco,excepted_endpoints,66928
sccc_eco,exceptions,15
sccc_eco,hold_slack_ns,0.058376
sccc_eco,max_delays_ns,87.62
sccc_eco,period_ns,8.62
sccc_eco,power_mw,111.884
sccc_eco,setup_slack_ns,0.034973
sccc_eco,synth_cells,140740
sccc_eco,timed_endpoints,48090
sccc_eco,wire_length_um,4.4231e+06
