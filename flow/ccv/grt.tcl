# Global route of the ccv level, timing repair on the routes and antenna repair
source flow/lib.tcl
source flow/backend.tcl

open_corners $::env(FLOW_INPUT)
estimate_parasitics -placement
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $layout_dont_use

# Without -allow_congestion an overflow ends the stage
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners routes

# Repair on the global routes; the cells it moves or adds are routed again
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# The kit's technology LEF has no antenna rules, so the check is expected to find nothing.
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $reports/antenna_repaired.txt
}

check_placement -verbose
estimate_parasitics -global_routing
report_corners grt
report_timing_summary grt
save_stage
