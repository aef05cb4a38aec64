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
    keep_fixed_cells
    run_hook setup
}

proc save_stage {} {
    count_spares
    write_db $::stage_dir/$::design.odb
}

# Spare cells of the database
proc spare_cells_now {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set inst
    }
}

# Spare gates with their tie nets, and the revision ties with both their nets, are dont_touch by
# name in every stage, since a Verilog netlist carries no such mark. Spare flops stay free, because
# a dont_touch flop stops the tree builder. Their clock pins are tied, so they join no tree.
proc keep_fixed_cells {} {
    set block [ord::get_db_block]
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([string match spare_* $name] && ![string match SDF* [[$inst getMaster] getName]])
            || [string match *u_revision.u_* $name]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[string match spare_*_low $name] || [string match *u_revision.high $name]
            || [string match *u_revision.low $name]} {
            $net setDoNotTouch 1
        }
    }
    puts "keep: $kept spare gates and revision ties dont_touch"
}

# Spares after each stage from placement on, against the count that placement made
proc count_spares {} {
    set plan $::build/place/spares/count.txt
    set count [llength [spare_cells_now]]
    set file [open $::reports/spares.txt w]
    puts $file "spares: $count cells"
    close $file
    puts "spares: $count cells after $::stage"
    if {$::stage ni {floorplan pdn} && [file exists $plan]} {
        set file [open $plan]
        lassign [gets $file] clusters expected
        close $file
        if {$count != $expected} {
            error "spares: $count cells after $::stage, where placement made $expected in $clusters clusters"
        }
    }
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
