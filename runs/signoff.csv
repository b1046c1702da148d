name,figure,value
mce_channel,bench_one_bank_requests_per_cycle,2
mce_channel,bench_random_requests_per_cycle,1.2197
mce_channel,bench_requests_per_cycle,2
mce_channel,cell_area_um2,3977.93
mce_channel,core_area_um2,6247.24
mce_channel,die_area_um2,6649.3
mce_channel,excepted_endpoints,0
mce_channel,exceptions,4
mce_channel,hold_slack_ns,0.005591
mce_channel,period_ns,1.25
mce_channel,power_mw,2.66333
mce_channel,setup_slack_ns,0.080447
mce_channel,synth_cells,26938
mce_channel,timed_endpoints,17246
mce_channel,wire_length_um,211749
mce_top,bench_one_bank_requests_per_cycle,2
mce_top,bench_random_requests_per_cycle,1.1943
mce_top,bench_requests_per_cycle,2
mce_top,cell_area_um2,3459.15
mce_top,core_area_um2,59144.4
mce_top,die_area_um2,60782.9
mce_top,excepted_endpoints,4
mce_top,exceptions,8
mce_top,hold_slack_ns,0.011412
mce_top,max_delays_ns,1.25
mce_top,period_ns,1.25
mce_top,power_mw,45.1109
mce_top,setup_slack_ns,0.165229
mce_top,synth_cells,21753
mce_top,timed_endpoints,17744
mce_top,wire_length_um,153616
