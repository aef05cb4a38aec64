# Detailed route of the ccv level on the global routes
source flow/lib.tcl
source flow/backend.tcl

open_corners $::env(FLOW_INPUT)
estimate_parasitics -global_routing
read_tree_constraints
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna.txt

# The database and its DEF are written before extraction, which drops the router's patches.
save_stage
write_def $stage_dir/$design.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners route
report_timing_summary route
