# Hand-off constraints of one mode, written from the final ccv database with every value resolved
source flow/lib.tcl

set mode $::env(FLOW_MODE)
read_db $::env(FLOW_INPUT)
read_libraries SS
read_spef $build/parasitics/$design\_SS.spef

# Applied constraints log
# Every constraint command that runs while the mode is read is logged with its objects by name, so
# that the hand-off check can find anything that write_sdc leaves out.
set applied [open $stage_dir/$design\_$mode.applied w]
set logging 0

proc object_name {object} {
    if {[regexp {_p_(Clock|LibertyCell)$} $object]} {
        if {[regexp {LibertyCell$} $object]} {
            return [get_property $object full_name]
        }
        return [get_property $object name]
    }
    get_full_name $object
}

proc log_command {words operation} {
    if {$::logging} {
        return
    }
    set ::logging 1
    set fields {}
    foreach word $words {
        if {[llength $word] && [lsearch -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
            lappend fields "objects [lmap object $word {object_name $object}]"
        } else {
            lappend fields $word
        }
    }
    puts $::applied [join $fields \t]
    set ::logging 0
}

set logged_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay set_case_analysis
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
    set_driving_cell set_input_transition set_load set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_sense
}
foreach command $logged_commands {
    trace add execution $command enter log_command
}

# Constraints behind the built tree
# The port budgets then count from a reference pin, which stays in the file by name, so that they
# follow the tree at every corner.
set ::clock_tree_built 1
read_sdc constraints/$design\_$mode.sdc
set_propagated_clock [all_clocks]

foreach command $logged_commands {
    trace remove execution $command enter log_command
}
close $applied

write_sdc -no_timestamp $stage_dir/$design\_$mode.sdc
