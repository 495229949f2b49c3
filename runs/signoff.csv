name,figure,value
ha_slice,bench_first_snoop_cycles,6
ha_slice,bench_memory_command_ns,13.14
ha_slice,bench_requests_per_kcycle,613
ha_slice,bench_requests_per_kcycle_after_stall,615
ha_slice,cell_area_um2,10550
ha_slice,core_area_um2,35928
ha_slice,die_area_um2,37629.8
ha_slice,excepted_endpoints,380
ha_slice,exceptions,21
ha_slice,hold_slack_ns,0.002959
ha_slice,max_delays_ns,1.25
ha_slice,period_ns,1.25
ha_slice,power_mw,72.6803
ha_slice,setup_slack_ns,0.023974
ha_slice,synth_cells,72699
ha_slice,timed_endpoints,42340
ha_slice,wire_length_um,773422
