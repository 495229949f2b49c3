name,figure,value
ha_slice,bench_first_snoop_cycles,6
ha_slice,bench_memory_command_ns,13.07
ha_slice,bench_requests_per_kcycle,613
ha_slice,bench_requests_per_kcycle_after_stall,615
ha_slice,cell_area_um2,10570.3
ha_slice,core_area_um2,35928
ha_slice,die_area_um2,37629.8
ha_slice,excepted_endpoints,466
ha_slice,exceptions,20
ha_slice,hold_slack_ns,0.000138
ha_slice,max_delays_ns,1.25
ha_slice,period_ns,1.25
ha_slice,power_mw,72.7109
ha_slice,setup_slack_ns,0.014655
ha_slice,synth_cells,72785
ha_slice,timed_endpoints,52195
ha_slice,wire_length_um,793629
