name,figure,value
raker_ice,bench_latency_cycles,8
raker_ice,bench_slice_cycles,2731
raker_ice,cell_area_um2,9145
raker_ice,core_area_um2,30979.6
raker_ice,die_area_um2,32920.5
raker_ice,excepted_endpoints,206
raker_ice,exceptions,20
raker_ice,hold_slack_ns,0.008706
raker_ice,max_delays_ns,0.937
raker_ice,period_ns,0.937
raker_ice,power_mw,82.2194
raker_ice,setup_slack_ns,0.010679
raker_ice,synth_cells,59275
raker_ice,timed_endpoints,38507
raker_ice,wire_length_um,419700
