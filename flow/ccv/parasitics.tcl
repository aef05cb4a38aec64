# Parasitics of the final ccv database at one corner, in a session with that corner alone
source flow/lib.tcl
source flow/backend.tcl

set corner $::env(FLOW_CORNER)
open_corners $::env(FLOW_INPUT) [list [string tolower $corner] $corner]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design\_$corner.spef
read_spef $stage_dir/$design\_$corner.spef
read_tree_constraints
report_corners $corner
report_timing_summary $corner
