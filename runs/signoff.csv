name,figure,value
ring_tile,bench_cycles,3201
ring_tile,bench_delivered_per_cycle,12.047
ring_tile,bench_hop_rate_pct,97.59
ring_tile,cell_area_um2,6582.42
ring_tile,core_area_um2,9070.68
ring_tile,die_area_um2,9519.05
ring_tile,excepted_endpoints,0
ring_tile,exceptions,3
ring_tile,hold_slack_ns,0.007161
ring_tile,period_ns,0.709
ring_tile,power_mw,30.0324
ring_tile,setup_slack_ns,0.012597
ring_tile,synth_cells,28574
ring_tile,timed_endpoints,56444
ring_tile,wire_length_um,399952
ring_top,bench_cycles,3201
ring_top,bench_delivered_per_cycle,12.047
ring_top,bench_hop_rate_pct,97.59
ring_top,cell_area_um2,9241.05
ring_top,core_area_um2,136028
ring_top,die_area_um2,136028
ring_top,excepted_endpoints,42
ring_top,exceptions,12
ring_top,hold_slack_ns,0.004385
ring_top,max_delays_ns,0.709
ring_top,multicycles,3
ring_top,period_ns,0.709
ring_top,power_mw,295.116
ring_top,setup_slack_ns,0.005799
ring_top,synth_cells,25895
ring_top,timed_endpoints,134524
ring_top,wire_length_um,829454
