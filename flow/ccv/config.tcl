# Settings of the ccv level that several stages and the floorplan check share

set macro_masters {fakeregfile_64x64 fakeram_256x128}

# Macros of each unit, found by master and instance name
proc attribute_macros {} {
    set cull [macros_of fakeregfile_64x64 *lane*]
    lmap name [macros_of fakeregfile_64x64 *] {
        if {$name in $cull} continue
        set name
    }
}

# Unit of a register, by its name: the columns and bands of the floorplan
proc unit_of {name} {
    switch -regexp -matchvar match -- $name {
        {^(u_cmd_in|u_tag_lookup|u_miss_queue|u_assembler|u_index_queue)\.} { return west }
        {^(g_lane\[[0-9]+\]\.u_lane\.u_vertex|u_vertex_in|u_vertex_write)\.} { return vertex }
        {^g_lane\[([0-9]+)\]\.} { return lane[lindex $match 1] }
        {^(u_retire|g_corner)} { return east }
        default { return other }
    }
}

# Floorplan
set floorplan_utilization 0.62
set floorplan_aspect 1.275
set floorplan_max_aspect 1.3

# Outline {width height} in um, frozen with the RTL. The synthesized area at freeze gave it at a
# starting utilization of 62%.
set floorplan_die {161.892 205.740}

# Pin sides by port pattern
set pin_sides {
    left   {cmd_* miss_*}
    top    {vtx_*}
    right  {tri_*}
    bottom {clk rst_n jtag_* scan_*}
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Share of M7 tracks kept for the top's global buses, in bands of this many tracks
set m7_blocked_share [expr {1.0 / 3}]
set m7_band_tracks 48

# Cells that layout steps never add: the smallest drives, flops without a scan twin, the scan
# flops and clock gates that only the scan swap and the RTL place
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
