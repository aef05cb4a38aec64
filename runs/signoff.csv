name,figure,value
ccv,bench_cycles,9762
ccv,bench_new_vertices_per_kcycle,951
ccv,bench_strip_triangles_per_kcycle,1000
ccv,bench_survivors_per_kcycle,1000
ccv,cell_area_um2,15709.8
ccv,core_area_um2,32518.2
ccv,die_area_um2,33307.7
ccv,excepted_endpoints,5260
ccv,exceptions,18
ccv,hold_slack_ns,0.005188
ccv,max_delays_ns,12.709
ccv,period_ns,0.709
ccv,power_mw,94.1916
ccv,setup_slack_ns,0.011989
ccv,synth_cells,89123
ccv,timed_endpoints,167504
ccv,wire_length_um,785103
ccv_eco1,bench_cycles,9760
ccv_eco1,bench_new_vertices_per_kcycle,951
ccv_eco1,bench_strip_triangles_per_kcycle,1000
ccv_eco1,bench_survivors_per_kcycle,1000
ccv_eco1,cell_area_um2,15239.8
ccv_eco1,core_area_um2,32518.2
ccv_eco1,die_area_um2,33307.7
ccv_eco1,excepted_endpoints,5208
ccv_eco1,exceptions,18
ccv_eco1,hold_slack_ns,0.005004
ccv_eco1,max_delays_ns,12.709
ccv_eco1,period_ns,0.709
ccv_eco1,power_mw,94.012
ccv_eco1,setup_slack_ns,0.029029
ccv_eco1,synth_cells,88523
ccv_eco1,timed_endpoints,167387
ccv_eco1,wire_length_um,769564
