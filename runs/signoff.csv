name,figure,value
drx_rx,bench_cov_update_cycles,139
drx_rx,bench_lost_vectors,0
drx_rx,bench_output_ksps,651.04
drx_rx,bench_tracker_step_cycles,3240
drx_rx,cell_area_um2,446542
drx_rx,core_area_um2,1.15823e+06
drx_rx,die_area_um2,1.16751e+06
drx_rx,excepted_endpoints,0
drx_rx,exceptions,4
drx_rx,hold_slack_ns,0.041897
drx_rx,period_ns,6
drx_rx,power_mw,25.2394
drx_rx,setup_slack_ns,0.497418
drx_rx,synth_cells,23713
drx_rx,timed_endpoints,11194
drx_rx,wire_length_um,1.04275e+06
drx_top,bench_cov_update_cycles,139
drx_top,bench_lost_vectors,0
drx_top,bench_output_ksps,651.04
drx_top,bench_tracker_step_cycles,3240
drx_top,cell_area_um2,864266
drx_top,core_area_um2,7.91704e+06
drx_top,die_area_um2,7.95516e+06
drx_top,excepted_endpoints,478
drx_top,exceptions,22
drx_top,hold_slack_ns,0.005786
drx_top,max_delays_ns,54
drx_top,period_ns,6
drx_top,power_mw,122.117
drx_top,setup_slack_ns,0.711717
drx_top,synth_cells,38893
drx_top,timed_endpoints,21498
drx_top,wire_length_um,4.01847e+06
