# Clock skew, insertion delay, port-register window and clock-pin slew of a ccv database at one corner.
# Run in the router from the project root: CHECK_DB (the .odb) and CHECK_CORNER (SS, TT or FF) name the
# inputs, CHECK_SPEF optionally the parasitics of that corner. Prints one line a check and exits 1 if any fails.

set targets {
    window_pct 5.0
    window_ps 30.0
    typical_slew_ps 60.0
}

foreach name {CHECK_DB CHECK_CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_clock: $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_DB)]} {
    puts "check_clock: no database $::env(CHECK_DB)"
    exit 1
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
    puts "check_clock: unknown corner $corner"
    exit 1
}

set failures 0
proc verdict {name ok text} {
    puts [format "%-3s %-12s %s  %s" $::corner $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

set design ccv
set platform $::env(PLATFORM_DIR)
source flow/$design/config.tcl
source flow/backend.tcl

read_db $::env(CHECK_DB)
read_corner_libraries [list [string tolower $corner] $corner]
set block [ord::get_db_block]
source $platform/setRC.tcl

# Parasitics come before the constraints, whose port budgets measure the registers' arrivals:
# the given SPEF, else extraction of a routed database, else placement estimates.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set clock_tree_built 1
read_sdc constraints/$design\_func.sdc
set_propagated_clock [all_clocks]
puts "check_clock: [file tail $::env(CHECK_DB)] at $corner, $parasitics"

# Arrival of one transition at a clock pin, midway between early and late
proc arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($late) > 1e20} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Arrival of the clock edge that a register takes, counted from that edge. The pin may see it
# inverted, so of the two transitions the earlier belongs to the rising edge and the later to
# the falling one.
proc active_arrival {pin edge offset} {
    set times {}
    foreach transition {rise fall} {
        set time [arrival $pin $transition]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    set time [expr {$edge eq "rise" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
    expr {$time - $offset}
}

# Registers of a clock, by instance, without macros and clock gates
proc sinks {clock} {
    set found {}
    foreach edge {rise fall} {
        set offset [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} continue
            set drives_clock 0
            foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {[sta::is_clock $out]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} continue
            set time [active_arrival $pin $edge $offset]
            if {$time ne ""} {
                dict set found [$inst getName] $time
            }
        }
    }
    return $found
}

# Registers that a port's path starts or ends at
set port_cells {}
set clock_ports [get_ports {clk jtag_tck}]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {$port ni $clock_ports} {
        lappend data_inputs $port
    }
}
foreach {side ports} [list from $data_inputs to [get_ports -filter "direction == output"]] {
    foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
        if {![get_property $pin is_port]} {
            dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

foreach clock_name {clk tck} {
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set window [expr {min([dict get $targets window_pct] * $period / 100.0, [dict get $targets window_ps])}]
    set times [sinks $clock]
    if {![dict size $times]} {
        verdict $clock_name-tree 0 "no register is reached by a propagated clock"
        continue
    }
    set values [dict values $times]
    set mean($clock_name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    puts [format "%-3s %-12s      insertion %.1f ps mean, %.1f to %.1f ps, skew %.1f ps over %d registers" \
        $corner $clock_name $mean($clock_name) $early $late [expr {$late - $early}] [llength $values]]

    # Port registers: within the window around the mean
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {name time} $times {
        if {![dict exists $port_cells [string map {\\ {}} $name]]} continue
        incr count
        if {abs($time - $mean($clock_name)) > $worst} {
            set worst [expr {abs($time - $mean($clock_name))}]
            set worst_name $name
        }
    }
    verdict $clock_name-ports [expr {$count > 0 && $worst <= $window}] \
        [format "%d port registers at most %.1f ps from the mean (limit %.1f)%s" $count $worst $window \
        [expr {$worst_name ne "" ? ", $worst_name" : ""}]]
}

# Macros hang on the register tree: their clock pins within the window of the clk registers' mean
set window [expr {min([dict get $targets window_pct] * [get_property [get_clocks clk] period] / 100.0, \
    [dict get $targets window_ps])}]
set worst 0.0
set worst_name ""
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![info exists mean(clk)]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        incr count
        set time [arrival $pin rise]
        set off [expr {$time eq "" ? Inf : abs($time - $mean(clk))}]
        if {$off > $worst} {
            set worst $off
            set worst_name [get_full_name $pin]
        }
    }
}
verdict macros [expr {$count > 0 && $worst <= $window}] \
    [format "%d macro clock pins at most %.1f ps from the register mean (limit %.1f)%s" $count $worst $window \
    [expr {$worst_name ne "" ? ", $worst_name" : ""}]]

# Clock-pin slew: judged at the typical corner, reported at the others. The spare flops' clock
# pins sit on their clusters' tie nets and take no clock.
set slew 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} continue
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} {
        set slew $value
        set slew_pin [get_full_name $pin]
    }
}
set limit [dict get $targets typical_slew_ps]
if {$corner eq "TT"} {
    verdict slew [expr {$slew > 0 && $slew <= $limit}] \
        [format "worst clock-pin slew %.1f ps (limit %.1f), %s" $slew $limit $slew_pin]
} else {
    puts [format "%-3s %-12s      worst clock-pin slew %.1f ps, %s" $corner slew $slew $slew_pin]
}

exit [expr {$failures > 0}]
