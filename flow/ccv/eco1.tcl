# Release 1.1 on the routed ccv level: cull-mode bit 5 (discard) and IDCODE version 2, added as
# new cells beside their fan-in. No cell of the start database is moved or removed.
source flow/lib.tcl
source flow/backend.tcl

file delete -force $reports/eco1_drc.rpt
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $::env(ECO_CHAINS_OUT)
file mkdir $chains_out

open_corners $::env(FLOW_INPUT)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_tree_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use
lassign [split $signal_layers -] bottom_layer top_layer
report_corners eco1_start

# Instances by their plain name, without the escapes of bus brackets
set plain {}
foreach cell [$block getInsts] {
    dict set plain [string map {\\ {}} [$cell getName]] $cell
}

proc inst {name} {
    if {![dict exists $::plain $name]} {
        error "eco1: no instance $name"
    }
    dict get $::plain $name
}

# The one instance whose plain name starts with a prefix and then a '$'
proc register {prefix} {
    set found {}
    foreach name [lsearch -all -inline -glob [dict keys $::plain] "[string map {[ \\[ ] \\]} $prefix]\$*"] {
        if {[regexp {^(S?DFF|SDF)} [[[dict get $::plain $name] getMaster] getName]]} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] registers $prefix"
    }
    inst [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Cells and their connections, to find the nets whose pins change
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set cell [$iterm getInst]
            list [$cell getName] [[$iterm getMTerm] getName] [$cell getLocation] [[$cell getMaster] getName]
        }]]
    }
    return $pins
}

# New cells and nets, each named for the change
set added {}
set new_nets 0

proc add_cell {master name x y} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco1: cannot create $name of $master"
    }
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    lappend ::added $cell
    dict set ::plain [string map {\\ {}} $name] $cell
    return $cell
}

proc add_net {name} {
    incr ::new_nets
    odb::dbNet_create $::block $name
}

# A new gate between a register's D pin and the net that drove it
proc gate_d_pin {register master name other_pin other_net} {
    set d [$register findITerm D]
    set old [$d getNet]
    lassign [$register getLocation] x y
    set gate [add_cell $master $name $x $y]
    $d disconnect
    [$gate findITerm A] connect $old
    [$gate findITerm $other_pin] connect $other_net
    set net [add_net $name\_y]
    [$gate findITerm Y] connect $net
    $d connect $net
    return $gate
}

set before [net_pins]
remove_fillers
global_route -start_incremental

# Discard through the cull-mode copies of each lane: the configuration register of stage 1
# holds bit 5 already; the delay line's three stages and the decision copy get a register each,
# on the leaf nets of their 1.0 neighbours.
set new_registers {}
set lanes [lsort -dictionary [lmap cell [$block getInsts] {
    if {![regexp {^(g_lane\\?\[[0-9]+\\?\]\.u_lane\.u_cull\.)survive_5\$} [$cell getName] -> prefix]} continue
    set prefix [string map {\\ {}} $prefix]
    set prefix
}]]
if {![llength $lanes]} {
    error "eco1: no cull unit found"
}
foreach prefix $lanes {
    set source [pin_net [inst "${prefix}config_data_1\[5\]\$_DFF_P_"] QN]
    foreach stage {0 1 2} {
        set neighbour [inst "${prefix}u_cull_mode_delay.stage\[$stage\].value\[5\]\$_DFF_P_"]
        lassign [$neighbour getLocation] x y
        set register [add_cell [[$neighbour getMaster] getName] [string map {value\\\[5 value\\\[6 value\[5 value\[6} \
            [$neighbour getName]] $x $y]
        [$register findITerm CLK] connect [pin_net $neighbour CLK]
        [$register findITerm SE] connect [pin_net $neighbour SE]
        set inverter [add_cell INVx1_ASAP7_75t_R "eco1_discard_${stage}_inv" $x $y]
        [$inverter findITerm A] connect $source
        set net [add_net "eco1_discard_${stage}_d"]
        [$inverter findITerm Y] connect $net
        [$register findITerm D] connect $net
        set source [add_net "eco1_discard_${stage}_qn"]
        [$register findITerm QN] connect $source
        lappend new_registers $register
    }

    # The decision copy resets to 0 with the other cull-mode bits: the same NOR of the core
    # reset and the last delay stage as its neighbour cull_back has.
    set neighbour [inst "${prefix}cull_back\$_SDFF_PP0_"]
    set reset_gate ""
    foreach iterm [[pin_net $neighbour D] getITerms] {
        if {[$iterm isOutputSignal]} {
            set reset_gate [$iterm getInst]
        }
    }
    if {$reset_gate eq ""} {
        error "eco1: no driver of cull_back's D"
    }
    set last_qn [pin_net [inst "${prefix}u_cull_mode_delay.stage\[2\].value\[0\]\$_DFF_P_"] QN]
    if {![string match NOR2* [[$reset_gate getMaster] getName]]} {
        error "eco1: cull_back is not reset by a NOR2"
    }
    set reset_net ""
    foreach pin {A B} {
        set net [pin_net $reset_gate $pin]
        if {$net ne $last_qn} {
            set reset_net $net
        }
    }
    lassign [$neighbour getLocation] x y
    set register [add_cell [[$neighbour getMaster] getName] [string map {cull_back discard} [$neighbour getName]] $x $y]
    [$register findITerm CLK] connect [pin_net $neighbour CLK]
    [$register findITerm SE] connect [pin_net $neighbour SE]
    set gate [add_cell [[$reset_gate getMaster] getName] "eco1_discard_reset" $x $y]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $reset_net
    set net [add_net "eco1_discard_reset_y"]
    [$gate findITerm Y] connect $net
    [$register findITerm D] connect $net
    set discard_qn [add_net "eco1_discard_qn"]
    [$register findITerm QN] connect $discard_qn
    lappend new_registers $register

    # Survive and flags of stage 5 fall to 0 while discard holds.
    gate_d_pin [inst "${prefix}survive_5\$_DFF_P_"] AND2x2_ASAP7_75t_R eco1_survive B $discard_qn
    foreach bit {0 1 2 3} {
        gate_d_pin [register "${prefix}flags_5\[$bit\]"] AND2x2_ASAP7_75t_R eco1_flags_$bit B $discard_qn
    }
}

# IDCODE version 2: bit 28 captures 0 and bit 29 captures 1 in Capture-DR under IDCODE
# (state 4'h6, instruction 4'h1). The registers hold QN, so state bits 3 and 0 and instruction
# bits 3 to 1 enter true from QN, the others through the NOR.
proc tap_qn {name} {
    pin_net [register u_tap.$name] QN
}
set capture28 [register {u_tap.dr_shift[28]}]
set capture29 [register {u_tap.dr_shift[29]}]
lassign [$capture28 getLocation] x y
set high [add_cell AND5x1_ASAP7_75t_R eco1_idcode_high $x $y]
foreach {pin register} {A state[3] B state[0] C instruction[3] D instruction[2] E instruction[1]} {
    [$high findITerm $pin] connect [tap_qn $register]
}
set low [add_cell NOR3x1_ASAP7_75t_R eco1_idcode_low $x $y]
foreach {pin register} {A state[2] B state[1] C instruction[0]} {
    [$low findITerm $pin] connect [tap_qn $register]
}
set high_net [add_net eco1_idcode_high_y]
set low_net [add_net eco1_idcode_low_y]
[$high findITerm Y] connect $high_net
[$low findITerm Y] connect $low_net
set not_capture [add_cell NAND2x1_ASAP7_75t_R eco1_idcode_not_capture $x $y]
[$not_capture findITerm A] connect $high_net
[$not_capture findITerm B] connect $low_net
set not_capture_net [add_net eco1_idcode_not_capture_y]
[$not_capture findITerm Y] connect $not_capture_net
set capture [add_cell INVx1_ASAP7_75t_R eco1_idcode_capture $x $y]
[$capture findITerm A] connect $not_capture_net
set capture_net [add_net eco1_idcode_capture_y]
[$capture findITerm Y] connect $capture_net
gate_d_pin $capture28 AND2x2_ASAP7_75t_R eco1_idcode_28 B $not_capture_net
gate_d_pin $capture29 OR2x2_ASAP7_75t_R eco1_idcode_29 B $capture_net
puts "eco1: [llength $added] cells added, $new_nets nets added"

# Only the new cells move: every other instance is locked while the placer finds them free sites.
set status {}
foreach cell [$block getInsts] {
    if {$cell in $added} continue
    dict set status $cell [$cell getPlacementStatus]
    $cell setPlacementStatus LOCKED
}
detailed_placement
dict for {cell state} $status {
    $cell setPlacementStatus $state
}
foreach cell $added {
    lassign [$cell getLocation] x y
    puts [format "eco1: %-70s %-22s at %7.2f %7.2f" [$cell getName] [[$cell getMaster] getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Scan: each new register goes between two neighbours of a chain that holds 1,094 flops, where
# the longer of its two stitches is shortest; a chain takes one new register at most, so the
# longest chain stays at 1,095.
proc centre {cell} {
    set box [$cell getBBox]
    list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::micron}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $::micron}]
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set chains {}
foreach file [lsort [glob $chains_in/chain_*.txt]] {
    regexp {chain_([0-9]+)\.txt$} $file -> number
    set number [scan $number %d]
    set handle [open $file]
    set header [gets $handle]
    set names {}
    while {[gets $handle line] >= 0} {
        if {$line eq ""} continue
        lappend names [lindex $line 0]
    }
    close $handle
    dict set chains $number $names
}
set stitch_limit 30.0
set taken {}
foreach register $new_registers {
    set best {}
    dict for {number names} $chains {
        if {[llength $names] != 1094 || $number in $taken} continue
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set from [inst [lindex $names $index]]
            set to [inst [lindex $names $index+1]]
            set worst [expr {max([distance $from $register], [distance $register $to])}]
            if {![llength $best] || $worst < [lindex $best 0]} {
                set best [list $worst $number $index]
            }
        }
    }
    lassign $best worst number index
    if {![llength $best] || $worst > $stitch_limit} {
        error "eco1: no chain of 1,094 flops passes within $stitch_limit um of [$register getName]"
    }
    set names [dict get $chains $number]
    set from [inst [lindex $names $index]]
    set to [inst [lindex $names $index+1]]
    set link [pin_net $from QN]
    [$to findITerm SI] disconnect
    [$register findITerm SI] connect $link
    [$to findITerm SI] connect [pin_net $register QN]
    dict set chains $number [linsert $names $index+1 [string map {\\ {}} [$register getName]]]
    lappend taken $number
    puts [format "eco1: %s stitched into chain %d after %s, longer stitch %.1f um" [$register getName] \
        $number [$from getName] $worst]
}

# Chain order view for the hand-off and the chain checks, from the positions of this database
set lengths {}
set longest_overall 0.0
set report {}
dict for {number names} $chains {
    set longest 0.0
    for {set index 1} {$index < [llength $names]} {incr index} {
        set longest [expr {max($longest, [distance [inst [lindex $names $index-1]] [inst [lindex $names $index]]])}]
    }
    set longest_overall [expr {max($longest_overall, $longest)}]
    set file [open [file join $chains_out [format chain_%02d.txt $number]] w]
    puts $file "# generated by flow/ccv/eco1.tcl: chain $number from scan_in\[$number\] to scan_out\[$number\], [llength $names] flip-flops, 0 lockup latches, scan_in first"
    foreach name $names {
        puts $file "$name [[[inst $name] getMaster] getName]"
    }
    close $file
    lappend lengths [llength $names]
    lassign [centre [inst [lindex $names 0]]] first_x first_y
    lassign [centre [inst [lindex $names end]]] last_x last_y
    lappend report [format "%-6d %8d %12.1f %8d %18s %18s" $number [llength $names] $longest 0 \
        [format "%.1f,%.1f" $first_x $first_y] [format "%.1f,%.1f" $last_x $last_y]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest_chain [tcl::mathfunc::max {*}$lengths]
set file [open [file join $chains_out chains.rpt] w]
puts $file "# generated by flow/ccv/eco1.tcl"
puts $file [format "%-6s %8s %12s %8s %18s %18s" chain flops stitch_um lockups start_um end_um]
puts $file [join $report "\n"]
puts $file ""
puts $file "chains [dict size $chains]"
puts $file "flops [tcl::mathop::+ {*}$lengths]"
set handle [open [file join $chains_in chains.rpt]]
foreach line [split [read $handle] "\n"] {
    if {[string match "synchronizers *" $line]} {
        puts $file $line
    }
}
close $handle
puts $file "shortest $shortest"
puts $file "longest $longest_chain"
puts $file [format "spread_pct %.2f" [expr {100.0 * ($longest_chain - $shortest) / $shortest}]]
puts $file [format "longest_stitch_um %.1f" $longest_overall]
puts $file "lockups 0"
close $file
puts [format "eco1: chains of %d to %d flops, longest stitch %.1f um" $shortest $longest_chain $longest_overall]

# Endpoints of the new logic: the D pins of the new and the regated registers, and the scan
# inputs of the new registers and of the flops after them
set endpoints {}
proc flop_input {iterm} {
    expr {[regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] in {D SI}}
}
foreach cell $added {
    foreach iterm [$cell getITerms] {
        if {[flop_input $iterm]} {
            lappend endpoints "[$cell getName]/[[$iterm getMTerm] getName]"
        }
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[flop_input $load]} {
                lappend endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
    }
}
set endpoints [lsort -unique $endpoints]
puts "eco1: [llength $endpoints] endpoints of the new logic"

# Nets whose pins changed lose their wires; the global router then routes them afresh.
proc route_changed {} {
    set after [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $::before $name] && [dict get $::before $name] eq $pins} continue
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    set ::before $after
    return $touched
}

proc endpoint_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco1: no timing pin $name"
    }
    return $pin
}

proc endpoint_slacks {label} {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach name $::endpoints {
        set pin [endpoint_pin $name]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts [format "eco1 %s: %-80s setup %8.1f ps  hold %7.1f ps" $label $name $setup $hold]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    puts [format "eco1 %s: new logic worst setup %.1f ps, worst hold %.1f ps" $label $worst_setup $worst_hold]
    list $worst_setup $worst_hold
}

set rerouted [route_changed]
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
estimate_parasitics -global_routing
endpoint_slacks placed

# Hold on the new paths, repaired with buffers in front of each endpoint that misses by more than
# the flow's margin; the buffers go in free sites like the other new cells.
set hold_cell BUFx2_ASAP7_75t_R
set hold_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    set short {}
    foreach name $endpoints {
        set pin [endpoint_pin $name]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $hold_margin} continue
        if {$setup < 30} {
            puts "eco1: $name misses hold by [expr {$hold_margin - $hold}] ps with $setup ps of setup slack"
            continue
        }
        lappend short $pin
    }
    if {![llength $short]} break
    global_route -start_incremental
    foreach pin $short {
        incr hold_buffers
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco1_hold_$hold_buffers \
            -net_name eco1_hold_net_$hold_buffers
    }
    foreach cell [$block getInsts] {
        if {[string match eco1_hold_* [$cell getName]] && $cell ni $added} {
            lappend added $cell
        }
    }
    set status {}
    foreach cell [$block getInsts] {
        if {$cell in $added} continue
        dict set status $cell [$cell getPlacementStatus]
        $cell setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {cell state} $status {
        $cell setPlacementStatus $state
    }
    incr rerouted [route_changed]
    global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
    estimate_parasitics -global_routing
    endpoint_slacks "hold round $round"
}
puts "eco1: $hold_buffers hold buffers, [llength $added] cells added in all"
report_corners eco1_grt
check_placement -verbose
write_db $stage_dir/$design\_grt.odb

# ECO1_STOP=grt ends the stage here, to judge the change before detailed routing
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "grt"} {
    exit
}

detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna.txt

save_stage
write_def $stage_dir/$design.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
endpoint_slacks routed
report_corners eco1
report_timing_summary eco1
