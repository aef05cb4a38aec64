# Settings and procs of the stages from the clock tree on

# Slow and fast corner, by the libraries' corner names, and the modes that every repair times, main
# mode first. A mode left out leaves its own logic unconstrained, and repair then shrinks it: the
# BIST data path missed setup by 120 ps in the bist mode after a repair in func alone.
set layout_corners {slow SS fast FF}
set layout_modes {func shift capture bist}

# Clock tree cells and the trunk's layers: M5 up the middle, M6 across
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_tree_cells {BUFx12f_ASAP7_75t_L}
set clock_trunk_layers M5-M6

# A register file's two clock pins load its buffer with 50 fF. In SLVT the buffer clocks the macro
# about 7 ps closer to its registers than in LVT.
set macro_clock_cell BUFx16f_ASAP7_75t_SL

# Hold slack kept in hand by every repair, for what routing and extraction change
set hold_margin 5

# Setup slack that the repairs behind the tree aim for. With none, release 1.2's fresh placement
# left the tag lookup at +1 ps after routing, where release 1.0's had ended at +29 ps.
set setup_margin 10

# The macros have a typical view alone, so the same file serves every corner.
proc read_corner_libraries {corners} {
    define_corners {*}[dict keys $corners]
    set libs $::platform/lib/NLDM
    set ::corner_libraries {}
    dict for {name corner} $corners {
        foreach flavour {RVT LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                dict lappend ::corner_libraries $name \
                    [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
            }
        }
        foreach macro $::macro_masters {
            dict lappend ::corner_libraries $name $libs/$macro.lib
        }
        foreach file [dict get $::corner_libraries $name] {
            read_liberty -corner $name $file
        }
    }
}

# A scene for every mode at every corner: the corners keep their names in the main mode, and the
# other modes get MODE_CORNER. The scenes stand before any parasitics are read or estimated, since
# a scene made later times its nets without their wires.
proc define_mode_scenes {} {
    set main [lindex $::layout_modes 0]
    set_mode $main
    foreach mode [lrange $::layout_modes 1 end] {
        set_mode $mode
        dict for {corner files} $::corner_libraries {
            define_scene $mode\_$corner -mode $mode -liberty $files
        }
    }
    set_mode $main
}

# Constraints of every mode as sign-off reads them behind a built tree, with the port budgets
# counted from the registers' mean clock arrival. The arrivals are measured when the constraints
# are read, so the parasitics come first, as in sign-off.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    foreach mode $::layout_modes {
        read_sdc -mode $mode constraints/$::design\_$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::layout_modes 0]
    source $::platform/setRC.tcl
}

# Database and libraries, with the wire values that the estimates need
proc open_corners {database {corners {}}} {
    if {![llength $corners]} {
        set corners $::layout_corners
    }
    read_db $database
    read_corner_libraries $corners
    define_mode_scenes
    source $::platform/setRC.tcl
    keep_fixed_cells
    run_hook setup
}

# Worst setup and hold slack and their totals at each corner, in ps
proc report_corners {name} {
    set file [open $::reports/$name\_corners.txt w]
    foreach scene [sta::scenes] {
        set line [format "%-6s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts $file $line
        puts "timing $name $line"
    }
    close $file
}
