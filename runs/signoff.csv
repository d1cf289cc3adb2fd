name,figure,value
dtf_tile,bench_cycles_per_event,416
dtf_tile,bench_full_end_ns,9867
dtf_tile,bench_full_start_ns,8069.9
dtf_tile,cell_area_um2,8125.64
dtf_tile,core_area_um2,12612.9
dtf_tile,die_area_um2,13107.8
dtf_tile,excepted_endpoints,4
dtf_tile,exceptions,4
dtf_tile,hold_slack_ns,0.013535
dtf_tile,period_ns,1.0395
dtf_tile,power_mw,18.7815
dtf_tile,setup_slack_ns,0.007737
dtf_tile,synth_cells,53284
dtf_tile,timed_endpoints,24362
dtf_tile,wire_length_um,222796
dtf_top,bench_cycles_per_event,416
dtf_top,bench_full_end_ns,9867
dtf_top,bench_full_start_ns,8069.9
dtf_top,bench_idle_end_ns,5334.7
dtf_top,bench_idle_start_ns,3537.6
dtf_top,bench_quarter_end_ns,2776.3
dtf_top,bench_quarter_start_ns,979.2
dtf_top,cell_area_um2,2301.42
dtf_top,core_area_um2,131475
dtf_top,die_area_um2,135034
dtf_top,excepted_endpoints,558
dtf_top,exceptions,20
dtf_top,hold_slack_ns,0.010404
dtf_top,max_delays_ns,1.0395
dtf_top,period_ns,1.0395
dtf_top,power_mw,165.629
dtf_top,setup_slack_ns,0.009162
dtf_top,synth_cells,10632
dtf_top,timed_endpoints,14946
dtf_top,wire_length_um,229014
