# Static IR drop of the power grid at the estimated peak load, fed at the bump pads
source flow/lib.tcl

open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]

# The kit's sheet resistance of each layer and resistance of each cut, in ohms. The platform's
# layer RC is for signal wires and gives M8 and M9 none.
set tech [ord::get_db_tech]
dict for {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# Peak load at TT. A macro's clock pins take 1.345 pJ an edge each in Liberty, so a port clocked
# in every cycle costs 3.8 mW at 709 ps. With the port clocks gated, the workload's read duty (43%
# at the attribute files, 86% at the cull records) and its rare writes leave about 1.7 and 3.3 mW,
# and the index SRAMs almost nothing. The logic's 61 mW is the first power run's, less its macros.
set supply 0.70
set cell_mw 61.0
proc macro_power {inst} {
    switch -glob -- [[$inst getMaster] getName]/[$inst getName] {
        fakeregfile_64x64/*u_record* { return 3.3 }
        fakeregfile_64x64/*          { return 1.7 }
        fakeram_256x128/*            { return 0.2 }
    }
    return ""
}
set macro_total 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set power [macro_power $inst]
    if {$power ne ""} {
        set macro_total [expr {$macro_total + $power}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set total_mw [expr {$cell_mw + $macro_total}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set power [macro_power $inst]
    if {$power ne ""} {
        set power [expr {$power * 1e-3}]
    } else {
        set power [expr {$cell_mw * 1e-3 * [um [$master getWidth]] * [um [$master getHeight]] / $cell_area}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# On the floorplan the cells have no places yet: a rough placement, which is not saved, spreads
# their current as the placer will.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io
    detailed_placement
}

# Sources: the points across each bump pad that the grid stage wrote
set bumps [open $build/pdn/reports/bumps.txt]
set sources {VDD {} VSS {}}
while {[gets $bumps line] >= 0} {
    lassign $line net x y
    dict lappend sources $net "$x,$y,0.5"
}
close $bumps

set summary [open $reports/ir.txt w]
puts $summary [format "load %.1f mW at %.2f V: macros %.1f mW, cells %.1f mW" $total_mw $supply $macro_total $cell_mw]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set file $reports/sources_$net.csv
    set out [open $file w]
    foreach point [dict get $sources $net] {
        puts $out "$point,$volts"
    }
    close $out
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $file -voltage_file $reports/voltage_$net.csv
    set worst 0.0
    set voltages [open $reports/voltage_$net.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set value [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($value - $volts))}]
    }
    close $voltages
    puts $summary [format "%s worst drop %.2f mV, %.2f%% of the supply (limit 2.4%%)" $net [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply}]]
}
close $summary
puts [read [open $reports/ir.txt]]
