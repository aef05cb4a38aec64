differs  g_lane[0].u_lane.u_cull.u_cull_mode_delay.stage[0].value[5]   unexpected
of them not in eco/ccv_eco1/changed_points.txt
