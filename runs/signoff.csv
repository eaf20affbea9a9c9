name,figure,value
rss,bench_cycles,100239
rss,bench_in_rate_permille,861
rss,bench_out_rate_permille,819
rss,bench_peak_rate_permille,1000
rss,bench_window_end_ns,117728
rss,bench_window_start_ns,23646
rss,cell_area_um2,20224.4
rss,core_area_um2,59719.7
rss,die_area_um2,61977.8
rss,excepted_endpoints,1976
rss,exceptions,12
rss,hold_slack_ns,0.010125
rss,max_delays_ns,1
rss,period_ns,1.1765
rss,power_mw,100.946
rss,setup_slack_ns,0.013426
rss,synth_cells,143173
rss,timed_endpoints,85361
rss,wire_length_um,1.21654e+06
