# Placement of the ccv level: timing-driven global placement, scan stitch, repair and legal placement
source flow/lib.tcl

open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $layout_dont_use

# First placement inside the units' fences of the floorplan, which are then released. A target
# density of 0.70 packed the tag lookup's select logic until global routing overflowed there;
# 0.60 spreads it.
global_placement -density 0.60
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Port buffers: each switching port is driven or read by a buffer at its pin
buffer_ports -inputs -outputs

# Timing-driven placement against the functional constraints at the slow corner
global_placement -timing_driven -incremental -density 0.60
report_timing_summary global_place

# Slew, capacitance and fanout, a first setup repair, then legal places
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Scan chains, stitched by the legal places of the flops. No global placement follows, because an
# incremental one moved stitched flops apart (stitches from 40 to 130 um). Stitched on the global
# placement instead, a flop that legal placement then moved out of a macro channel made a stitch
# of 34 um.
# The scan ports join their chains only now, and scan_en is held by case analysis in this mode,
# which buffer_ports passes over, so each gets its buffer here.
if {[file exists flow/scan/stitch.tcl]} {
    set ::env(SCAN_CHAIN_DIR) $stage_dir/scan
    source flow/scan/stitch.tcl
    foreach port [get_ports {scan_en scan_in[*] scan_out[*]}] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_port
    }
}
run_hook place

# Each revision bit's unused tie goes beside the tie in use, since global placement leaves a cell
# without loads wherever density puts it
set revision_ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_revision)\.u_(high|low)$} [$inst getName] -> bit value]} {
        dict set revision_ties $bit $value $inst
    }
}
dict for {bit ties} $revision_ties {
    set high [dict get $ties high]
    set low [dict get $ties low]
    set high_loads [llength [[[$high findITerm H] getNet] getITerms]]
    lassign [expr {$high_loads > 1 ? [list $high $low] : [list $low $high]}] used other
    lassign [$used getLocation] x y
    $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
}

# Spare-cell clusters, after the stitch so that they join no chain, and before the last repair and
# legal placement, which treat them as placed cells
source flow/$design/spares.tcl

# The scan nets, the port buffers and the spares take their places, and a second repair mends what
# the stitch and the spares moved
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary place

# Setup misses by unit, for the RTL's owners
set ends $reports/place_ends.txt
report_checks -path_delay max -group_path_count 100000 -format end -slack_max 0 -digits 1 > $ends
set misses [dict create]
set file [open $ends]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
        regsub {/[^/]+$} $pin {} pin
        set unit [lindex [split [string map {\\ {}} $pin] .] 0]
        if {[string match g_lane* $unit]} {
            regexp {^g_lane\[[0-9]+\]\.u_lane\.[a-z_]+} [string map {\\ {}} $pin] unit
        }
        dict lappend misses $unit $slack
    }
}
close $file
set summary [open $reports/place_units.txt w]
puts $summary [format "%-28s %8s %10s %12s" unit endpoints worst_ps total_ps]
dict for {unit slacks} $misses {
    puts $summary [format "%-28s %8d %10.1f %12.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
        [tcl::mathop::+ {*}$slacks]]
}
close $summary

save_stage
write_def $stage_dir/$design.def
