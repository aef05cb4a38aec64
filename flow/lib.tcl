# Flow library: paths, libraries, and the database that each stage reads and writes

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set platform $::env(PLATFORM_DIR)
set stage_dir $build/$stage
set reports $stage_dir/reports
file mkdir $reports

source flow/$design/config.tcl

# Tool hooks, kept apart so that the scripts stay plain OpenROAD
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

proc run_hook {name} {
    if {[llength [info commands hook_$name]]} {
        hook_$name
    }
}

proc read_libraries {corner} {
    set libs $::platform/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $::macro_masters {
        read_liberty $libs/$macro.lib
    }
}

proc read_physical {} {
    set lefs $::platform/lef
    read_lef $lefs/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $lefs/$macro.lef
    }
}

# Functional constraints at the slow corner, with the platform's wire values
proc read_constraints {} {
    read_sdc constraints/$::design\_func.sdc
    source $::platform/setRC.tcl
}

proc open_stage {database} {
    read_db $database
    read_libraries SS
    read_constraints
    run_hook setup
}

proc save_stage {} {
    write_db $::stage_dir/$::design.odb
}

proc report_timing_summary {name} {
    set file $::reports/$name.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $file
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "timing %s: wns %.1f ps, tns %.1f ps" $name $wns $tns]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value step} {
    expr {round(double($value) / $step) * $step}
}

# Macro instances of one master whose names match a pattern, in dictionary order
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
