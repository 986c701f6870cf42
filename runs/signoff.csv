name,figure,value
hosta_gpe,bench_backproject_cycles,1024
hosta_gpe,bench_cycles,82706
hosta_gpe,bench_iteration_cycles,1024
hosta_gpe,bench_lanes,1
hosta_gpe,cell_area_um2,11987.1
hosta_gpe,core_area_um2,30314.7
hosta_gpe,die_area_um2,31933.7
hosta_gpe,excepted_endpoints,576
hosta_gpe,exceptions,10
hosta_gpe,hold_slack_ns,0.003502
hosta_gpe,iteration_lane_cycles,1024
hosta_gpe,logic_power_mw,11.7844
hosta_gpe,max_delays_ns,0.8
hosta_gpe,period_ns,0.8
hosta_gpe,power_mw,112.487
hosta_gpe,setup_slack_ns,0.019035
hosta_gpe,synth_cells,65496
hosta_gpe,timed_endpoints,65768
hosta_gpe,wire_length_um,436012
