name,figure,value
mce_channel,bench_one_bank_requests_per_cycle,2
mce_channel,bench_random_requests_per_cycle,1.1943
mce_channel,bench_requests_per_cycle,2
mce_channel,cell_area_um2,3491.91
mce_channel,core_area_um2,5669.75
mce_channel,die_area_um2,6053.15
mce_channel,excepted_endpoints,0
mce_channel,exceptions,4
mce_channel,hold_slack_ns,0.005138
mce_channel,period_ns,1.25
mce_channel,power_mw,3.48524
mce_channel,setup_slack_ns,0.056577
mce_channel,synth_cells,24426
mce_channel,timed_endpoints,15724
mce_channel,wire_length_um,176112
mce_top,bench_one_bank_requests_per_cycle,2
mce_top,bench_random_requests_per_cycle,1.1943
mce_top,bench_requests_per_cycle,2
mce_top,cell_area_um2,3431.93
mce_top,core_area_um2,59347.6
mce_top,die_area_um2,60989.6
mce_top,excepted_endpoints,4
mce_top,exceptions,8
mce_top,hold_slack_ns,0.011251
mce_top,max_delays_ns,1.25
mce_top,period_ns,1.25
mce_top,power_mw,57.2366
mce_top,setup_slack_ns,0.146148
mce_top,synth_cells,23056
mce_top,timed_endpoints,17380
mce_top,wire_length_um,150414
