name,figure,value
kampen_ipu,bench_lanes,3
kampen_ipu,bench_sample_cycles,397
kampen_ipu,bench_window_cycles,101940
kampen_ipu,cell_area_um2,1.11796e+06
kampen_ipu,core_area_um2,2.74299e+06
kampen_ipu,die_area_um2,2.81744e+06
kampen_ipu,excepted_endpoints,1854
kampen_ipu,exceptions,9
kampen_ipu,hold_slack_ns,0.0806
kampen_ipu,lane_cycles_per_sample,1191
kampen_ipu,max_delays_ns,7.3
kampen_ipu,period_ns,7.3
kampen_ipu,power_mw,41.5012
kampen_ipu,setup_slack_ns,0.081068
kampen_ipu,synth_cells,60099
kampen_ipu,timed_endpoints,36488
kampen_ipu,wire_length_um,4.64356e+06
