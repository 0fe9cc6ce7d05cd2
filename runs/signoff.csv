name,figure,value
kampen_ipu,bench_lanes,3
kampen_ipu,bench_memory_test_cycles,5895
kampen_ipu,bench_sample_cycles,397
kampen_ipu,bench_window_cycles,101940
kampen_ipu,cell_area_um2,1.22197e+06
kampen_ipu,core_area_um2,2.74299e+06
kampen_ipu,die_area_um2,2.81744e+06
kampen_ipu,excepted_endpoints,4238
kampen_ipu,exceptions,14
kampen_ipu,hold_slack_ns,0.067146
kampen_ipu,lane_cycles_per_sample,1191
kampen_ipu,max_delays_ns,7.3
kampen_ipu,period_ns,7.3
kampen_ipu,power_mw,42.0651
kampen_ipu,setup_slack_ns,0.527976
kampen_ipu,synth_cells,64081
kampen_ipu,timed_endpoints,70195
kampen_ipu,wire_length_um,5.14052e+06
kampen_ipu_137,bench_lanes,3
kampen_ipu_137,bench_memory_test_cycles,5895
kampen_ipu_137,bench_sample_cycles,397
kampen_ipu_137,bench_window_cycles,101940
kampen_ipu_137,cell_area_um2,1.23198e+06
kampen_ipu_137,core_area_um2,2.74299e+06
kampen_ipu_137,die_area_um2,2.81744e+06
kampen_ipu_137,excepted_endpoints,4238
kampen_ipu_137,exceptions,14
kampen_ipu_137,hold_slack_ns,0.078642
kampen_ipu_137,lane_cycles_per_sample,1191
kampen_ipu_137,max_delays_ns,7.3
kampen_ipu_137,period_ns,7.3
kampen_ipu_137,power_mw,42.1431
kampen_ipu_137,setup_slack_ns,0.767786
kampen_ipu_137,synth_cells,64651
kampen_ipu_137,timed_endpoints,70203
kampen_ipu_137,wire_length_um,5.22426e+06
kampen_ipu_150,bench_lanes,3
kampen_ipu_150,bench_memory_test_cycles,5895
kampen_ipu_150,bench_sample_cycles,397
kampen_ipu_150,bench_window_cycles,101940
kampen_ipu_150,cell_area_um2,1.23198e+06
kampen_ipu_150,core_area_um2,2.74299e+06
kampen_ipu_150,die_area_um2,2.81744e+06
kampen_ipu_150,excepted_endpoints,4238
kampen_ipu_150,exceptions,14
kampen_ipu_150,hold_slack_ns,0.078642
kampen_ipu_150,lane_cycles_per_sample,1191
kampen_ipu_150,max_delays_ns,6.667
kampen_ipu_150,period_ns,6.667
kampen_ipu_150,power_mw,46.1239
kampen_ipu_150,setup_slack_ns,0.134786
kampen_ipu_150,synth_cells,64651
kampen_ipu_150,timed_endpoints,70203
kampen_ipu_150,wire_length_um,5.22426e+06
kampen_ipu_observe,bench_lanes,3
kampen_ipu_observe,bench_memory_test_cycles,5895
kampen_ipu_observe,bench_sample_cycles,397
kampen_ipu_observe,bench_window_cycles,101940
kampen_ipu_observe,cell_area_um2,1.2318e+06
kampen_ipu_observe,core_area_um2,2.74299e+06
kampen_ipu_observe,die_area_um2,2.81744e+06
kampen_ipu_observe,excepted_endpoints,4238
kampen_ipu_observe,exceptions,14
kampen_ipu_observe,hold_slack_ns,0.078627
kampen_ipu_observe,lane_cycles_per_sample,1191
kampen_ipu_observe,max_delays_ns,7.3
kampen_ipu_observe,period_ns,7.3
kampen_ipu_observe,power_mw,42.1304
kampen_ipu_observe,setup_slack_ns,0.479431
kampen_ipu_observe,synth_cells,64531
kampen_ipu_observe,timed_endpoints,70195
kampen_ipu_observe,wire_length_um,5.22362e+06
