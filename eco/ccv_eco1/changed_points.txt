# Registers where the synthesized netlist of the patched RTL differs from 1.0's

# Discard at each cull-mode copy
added g_lane[0].u_lane.u_cull.u_cull_mode_delay.stage[0].value[6]
added g_lane[0].u_lane.u_cull.u_cull_mode_delay.stage[1].value[6]
added g_lane[0].u_lane.u_cull.u_cull_mode_delay.stage[2].value[6]
added g_lane[0].u_lane.u_cull.discard

# Decision stage, next state
differs g_lane[0].u_lane.u_cull.survive_5
differs g_lane[0].u_lane.u_cull.flags_5[0]
differs g_lane[0].u_lane.u_cull.flags_5[1]
differs g_lane[0].u_lane.u_cull.flags_5[2]
differs g_lane[0].u_lane.u_cull.flags_5[3]

# IDCODE capture, version 1 to 2
differs u_tap.dr_shift[28]
differs u_tap.dr_shift[29]
