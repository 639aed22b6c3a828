name,figure,value
raker_ice,bench_latency_cycles,8
raker_ice,bench_slice_cycles,2731
raker_ice,cell_area_um2,9574.64
raker_ice,core_area_um2,30979.6
raker_ice,die_area_um2,32920.5
raker_ice,excepted_endpoints,204
raker_ice,exceptions,20
raker_ice,hold_slack_ns,0.008857
raker_ice,max_delays_ns,0.833
raker_ice,period_ns,0.833
raker_ice,power_mw,51.6623
raker_ice,setup_slack_ns,0.003424
raker_ice,synth_cells,60557
raker_ice,timed_endpoints,38655
raker_ice,wire_length_um,409894
raker_ice_eco1,bench_latency_cycles,8
raker_ice_eco1,bench_slice_cycles,2731
raker_ice_eco1,cell_area_um2,9153.85
raker_ice_eco1,core_area_um2,30979.6
raker_ice_eco1,die_area_um2,32920.5
raker_ice_eco1,excepted_endpoints,206
raker_ice_eco1,exceptions,20
raker_ice_eco1,hold_slack_ns,0.008706
raker_ice_eco1,max_delays_ns,0.937
raker_ice_eco1,period_ns,0.937
raker_ice_eco1,power_mw,82.2469
raker_ice_eco1,setup_slack_ns,0.008062
raker_ice_eco1,synth_cells,60445
raker_ice_eco1,timed_endpoints,38571
raker_ice_eco1,wire_length_um,420586
raker_ice_eco2,bench_latency_cycles,8
raker_ice_eco2,bench_slice_cycles,2731
raker_ice_eco2,cell_area_um2,9558.17
raker_ice_eco2,core_area_um2,30979.6
raker_ice_eco2,die_area_um2,32920.5
raker_ice_eco2,excepted_endpoints,204
raker_ice_eco2,exceptions,20
raker_ice_eco2,hold_slack_ns,0.009991
raker_ice_eco2,max_delays_ns,0.833
raker_ice_eco2,period_ns,0.833
raker_ice_eco2,power_mw,51.4276
raker_ice_eco2,setup_slack_ns,0.007869
raker_ice_eco2,synth_cells,60018
raker_ice_eco2,timed_endpoints,38628
raker_ice_eco2,wire_length_um,407023
