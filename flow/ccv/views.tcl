# Hand-off views of the final ccv database: the LEF abstract, or the Liberty of one corner
source flow/lib.tcl
source flow/backend.tcl

set view $::env(FLOW_VIEW)
if {$view eq "lef"} {
    read_db $::env(FLOW_INPUT)
    write_abstract_lef $stage_dir/$design.lef
    exit
}

# One corner alone in the session, or every view gets the slow corner's clock-to-output. The views
# model the main mode only.
set layout_modes [lrange $layout_modes 0 0]
open_corners $::env(FLOW_INPUT) [list [string tolower $view] $view]
read_spef $build/parasitics/$design\_$view.spef

# The model is written from a copy of the constraints without set_driving_cell. The outside
# driver would otherwise be counted into every arc of the model, the clock port's too.
set sdc_dir $stage_dir/constraints_$view
file mkdir $sdc_dir
foreach file [glob constraints/*.sdc] {
    set in [open $file]
    set out [open $sdc_dir/[file tail $file] w]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $out $line
        }
    }
    close $in
    close $out
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$design\_func.sdc
set_propagated_clock [all_clocks]

report_corners $view
write_timing_model -library_name $design\_$view -cell_name $design $stage_dir/$design\_$view.lib
