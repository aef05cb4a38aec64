# Hillock-CCV port budgets, asynchronous inputs and clock crossings (ps)

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]

if {$mode eq "shift"} {
    foreach interface {cmd miss vtx tri} {
        set budget($interface) [expr {0.4 * $clk_period}]
    }
} else {
    array set budget {cmd 285 miss 320 vtx 390 tri 355}
}
set budget(scan) [expr {0.4 * $clk_period}]
set budget(jtag) [expr {0.4 * 20000}]

proc port_budget {clock budget ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Command stream (west)
port_budget $core_clock $budget(cmd) cmd_*

# Misses to vertex fetch (west)
port_budget $core_clock $budget(miss) miss_*

# Vertex return credit link (north)
port_budget $core_clock $budget(vtx) vtx_*

# Triangle bus to raster setup (east)
port_budget $core_clock $budget(tri) tri_*

# Scan ports (south)
port_budget $core_clock $budget(scan) scan_*

# JTAG (south): tdi and tms are sampled on the rising edge of tck, and tdo changes on the falling edge
port_budget $test_clock $budget(jtag) {jtag_tms jtag_tdi jtag_tdo}

# rst_n is asynchronous. It enters through the two-flop synchronizer, and in test mode the reset
# bypass carries it to the core registers directly, so every path from it is bounded by one clk
# period with no hold check.
set_max_delay $clk_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]

# jtag_trst_n clears the TAP asynchronously. Its paths get the JTAG input budget as a bound, and
# no removal check against a clock that may be stopped.
set_max_delay $budget(jtag) -from [get_ports jtag_trst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports jtag_trst_n]

# tck and clk are asynchronous. The BIST request passes a synchronizer, and the BIST status is
# qualified by a synchronized done, so each crossing keeps a bound of one clk period on its data
# path and no hold check.
set_max_delay $clk_period -from [get_clocks tck] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks tck] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
