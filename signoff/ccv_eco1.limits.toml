# Hillock-CCV clip-cull-viewport block, release 1.1 (functional ECO on the routed ccv level): the specification's limits, the same as ccv's.
kind = "block"
kit = "asap7"

# planned size ceiling (two lanes): twice the 85,000-cell estimate
cells = 170000

[limits]
# 3% per rail at 1.25 times peak load, so 2.4% at the workload's own load
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry only the supply grid and bumps
top_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeram_256x128 = 2.0

# core clock at SS 0.63 V 100 C; functional, at-speed capture and memory BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# core clock in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

# JTAG test clock, asynchronous to clk
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# command stream, both directions
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# vertex return credit link, both directions
[[timing.port]]
name = ["vtx_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# misses to vertex fetch, both directions
[[timing.port]]
name = ["miss_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# triangle bus to raster setup, both directions
[[timing.port]]
name = ["tri_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# test ports: 40% of the period of the clock that times them
[[timing.port]]
name = ["jtag_*", "scan_*"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift: every timed port at 40% of its clock's period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port: outside driver and load; the tightest functional budget for anything unnamed
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# peak load: full-rate strips whose vertices hit, half the triangles culled; one lane (LANES = 1) culls one triangle a clock
[[goal]]
figure = "bench_strip_triangles_per_kcycle"
min = 950

# misses: one new vertex per clock
[[goal]]
figure = "bench_new_vertices_per_kcycle"
min = 950

# nothing culled: one survivor per clock
[[goal]]
figure = "bench_survivors_per_kcycle"
min = 950

# outline fixed at RTL freeze: 161.892 x 205.740 um, from 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33308
