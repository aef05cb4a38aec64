# Static IR drop of the power grid at the estimated peak load, fed at the bump pads
source flow/lib.tcl

open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance. These are the values that sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Peak load at TT: 1.5 mW for each 64x64 register file and 2.0 mW for each 256x128 SRAM,
# and the rest of the 58 mW spread over the standard cells by area.
set supply 0.70
set total_mw 58.0
set macro_mw {fakeregfile_64x64 1.5 fakeram_256x128 2.0}
set macro_total 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set macro_total [expr {$macro_total + [dict get $macro_mw [$master getName]]}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set cell_mw [expr {$total_mw - $macro_total}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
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
