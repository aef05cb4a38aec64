# Timing ECO on the routed ccv database: repair of the last violations, then routing of what changed
source flow/lib.tcl
source flow/backend.tcl

# A marker report stands only for a detailed route of this run
file delete -force $reports/eco_drc.rpt

open_corners $::env(FLOW_INPUT)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_tree_constraints
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use
lassign [split $signal_layers -] bottom_layer top_layer
report_corners before

proc worst {side} {
    sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# Cells and their connections before the repair, to find the nets that it touches
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }]]
    }
    return $pins
}

# Setup is repaired here only where it misses by less than 5% of the period. A larger miss needs
# the netlist or the placement, and a patch of the routed layout would only churn it.
set period [get_property [get_clocks clk] period]
set setup [expr {[worst max] < 0 && [worst max] > -0.05 * $period}]
set hold [expr {[worst min] < 0}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, load and fanout violations" [worst max] [worst min] $electrical]
if {$setup || $hold || $electrical} {
    set before [net_pins]
    global_route -start_incremental
    if {$electrical} {
        repair_design
    }
    if {$setup} {
        repair_timing -setup -setup_margin 0
    }
    repair_timing -hold -hold_margin $hold_margin

    # Hold repair can leave a few endpoints. Each register pin among them that has setup slack to
    # spare gets a buffer in front of it.
    set hold_cell BUFx2_ASAP7_75t_R
    set hold_buffers 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property $pin slack_max] < 30} continue
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco
        incr hold_buffers
    }
    puts "eco: $hold_buffers hold buffers in front of endpoints"
    detailed_placement

    # Every net whose pins changed, moved or were resized loses its wires and is routed afresh.
    set after [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $touched nets routed again"
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1
    check_antennas -report_file $reports/antenna.txt
}

check_placement -verbose
save_stage
write_def $stage_dir/$design.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners eco
report_timing_summary eco
