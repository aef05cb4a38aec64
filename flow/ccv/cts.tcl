# Clock tree of the ccv level, then timing repair at the slow and the fast corner
source flow/lib.tcl
source flow/backend.tcl

# Constraints with ideal clocks until the tree stands
open_corners $::env(FLOW_INPUT)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5

# A point 2 um outside the macro, level with its pin
proc macro_pin_side {iterm} {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [[$iterm getInst] getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set offset [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$side < 0} {
        set pin_x [expr {[$macro_box xMin] - $offset}]
    } else {
        set pin_x [expr {[$macro_box xMax] + $offset}]
    }
    list $pin_x $pin_y
}

# Clock gates at the centre of their registers, and a macro's gates beside its clock pins
set gate_places {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[string match spare_* [$gate getName]]} continue
    set output [$gate findITerm GCLK]
    set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {![llength $sinks]} continue
    set x 0
    set y 0
    foreach sink $sinks {
        if {[[$sink getInst] isBlock]} {
            lassign [macro_pin_side $sink] sink_x sink_y
        } else {
            lassign [[$sink getInst] getLocation] sink_x sink_y
        }
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    $gate setLocation $x $y
    lappend gate_places [format "%s at %.1f %.1f um, the centre of %d registers" [$gate getName] [um $x] [um $y] \
        [llength $sinks]]
}
detailed_placement
set gate_report [open $reports/clock_gates.txt w]
puts $gate_report [join $gate_places \n]
close $gate_report

# The macros' clock pins leave the clock net while the tree is built. Otherwise the tree builder
# gives them a shallow tree of their own, which clocks them well ahead of their registers.
# A macro's port clocks come through clock gates of their own, which leave the clock net likewise
# and later take the place of the macro's buffer.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_clock_pins [$inst getName] $iterm
        $iterm disconnect
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
        set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
        if {[llength $loads] && [llength [lsearch -all -inline -not [lmap load $loads {[[$load getInst] isBlock]}] 1]] == 0} {
            dict lappend macro_clock_pins [$inst getName] $iterm
            $iterm disconnect
        }
    }
}

# Tree, bounded in skew so that the port registers stay close to the mean arrival. The tree builder
# balances to about 29 ps whatever the bound below that, and a slew of 40 ps at the registers took
# it to 20 ps for 15 ps more insertion delay. It also keeps the typical corner's clock pins well
# under their limit of 60 ps.
set tree_options [list -root_buf $clock_root_cell -buf_list $clock_tree_cells \
    -max_skew 25 -max_slew 40 -apply_ndr half]
clock_tree_synthesis {*}$tree_options

# Timing against the built tree, with the port budgets moved to the registers' mean arrival
estimate_parasitics -placement
read_tree_constraints
report_corners tree

# A clock gate stands high in the tree, so its enable has less of the period than the registers
# below it. Where that misses, the gate takes the SLVT flavour, whose setup time is about 20 ps
# shorter, and the tree is built again to balance the faster gates. The repair below never
# touches clock gates, since they are barred from what it adds.
set fast_gates {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [[$gate getMaster] getName]
    if {[regsub {^(ICG.*_ASAP7_75t_)(R|L)$} $name {\1SL} flavour]} {
        $gate swapMaster [[ord::get_db] findMaster $flavour]
        lappend fast_gates [$gate getName]
    }
}
puts "cts: [llength $fast_gates] clock gates in SLVT for their enable"
if {[llength $fast_gates]} {
    clock_tree_synthesis {*}$tree_options
}

# Trunk: the root buffer stands over the clk pin and drives one wire up the middle of the die
# to the head of the tree at the centre of the core.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_width [[$root getMaster] getWidth]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.270 * $dbu)}]
set root_x [expr {(([$pin_box xMin] + [$pin_box xMax] - $root_width) / 2) / $site * $site}]
$root setLocation [expr {max($root_x, [$core xMin])}] [$core yMin]
set trunk [[$root findITerm Y] getNet]
set trunk_loads [lsearch -all -inline -not [$trunk getITerms] [$root findITerm Y]]
if {[llength $trunk_loads] == 1} {
    set head [[lindex $trunk_loads 0] getInst]
} else {
    set head [sta::sta_to_db_inst [insert_buffer -net [$trunk getName] -buffer_cell $clock_root_cell \
        -buffer_name clock_head -net_name clock_trunk]]
    set trunk [[$root findITerm Y] getNet]
}
set centre_x [expr {(([$core xMin] + [$core xMax] - [[$head getMaster] getWidth]) / 2) / $site * $site}]
set centre_y [expr {(([$core yMin] + [$core yMax]) / 2) / $row * $row}]
$head setLocation $centre_x $centre_y

# The trunk keeps its neighbours at twice the spacing. A wider trunk gains little here, since the
# router tapers wide clock wires to the width of the cuts beneath them.
create_ndr -name clock_trunk -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk getName]

# Leaves of the clk tree outside the clock gates, by their place
proc gated {inst} {
    while {![string match ICG* [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
    return 1
}
set leaves {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
        dict set leaves [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
}
set free_leaves {}
foreach inst [dict keys $leaves] {
    if {[[$inst getMaster] getName] in $clock_tree_cells && ![gated $inst]} {
        lappend free_leaves $inst
    }
}

# Each macro hangs on the register tree at the depth of the leaves: a buffer of its own, beside
# its clock pins, is driven by the net above a free leaf. The macro's buffer is slower than a leaf
# with its registers, so of the leaves within 30 um the one whose clock arrives first is taken.
estimate_parasitics -placement
proc input_arrival {leaf} {
    set pin [get_pins "[$leaf getName]/A"]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set reach [expr {30 * $dbu}]
set macro_buffers [open $reports/macro_clocks.txt w]
dict for {name iterms} $macro_clock_pins {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    foreach leaf $free_leaves {
        lassign [$leaf getLocation] x y
        lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    set near [lsort -real -index 0 $near]
    set candidates [lmap item $near {
        if {[lindex $item 0] > $reach} break
        set item
    }]
    if {![llength $candidates]} {
        set candidates [lrange $near 0 0]
    }
    set earliest Inf
    foreach item $candidates {
        lassign $item d leaf
        set time [input_arrival $leaf]
        if {$time < $earliest} {
            set earliest $time
            set chosen $leaf
            set distance $d
        }
    }
    set parent [[$chosen findITerm A] getNet]
    set load_pins {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend load_pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
    if {![[[$block findInst $name] getMaster] isBlock]} {
        puts $macro_buffers [format "%s gates a macro clock on %s, %.1f um from leaf %s, whose clock arrives at %.1f ps" \
            $name [$parent getName] [um $distance] [$chosen getName] $earliest]
        continue
    }
    set macro_box [[$block findInst $name] getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set x [expr {($pin_x + $side * 2.0 * $dbu) / $dbu}]
    set buffer [insert_buffer -buffer_cell $macro_clock_cell -load_pins $load_pins -buffer_name macro_clock \
        -net_name macro_clock -location [list $x [expr {double($pin_y) / $dbu}]]]
    puts $macro_buffers [format "%s %s on %s, %.1f um from leaf %s, whose clock arrives at %.1f ps" $name \
        [get_full_name $buffer] [$parent getName] [um $distance] [$chosen getName] $earliest]
}
close $macro_buffers
detailed_placement

# Trunk as placed
set trunk_report [open $reports/trunk.txt w]
foreach {name inst} [list root $root head $head] {
    lassign [$inst getLocation] x y
    puts $trunk_report [format "%s %s (%s) at %.2f %.2f um" $name [$inst getName] [[$inst getMaster] getName] \
        [um $x] [um $y]]
}
puts $trunk_report [format "clk pin at %.2f um, core centre at %.2f um" \
    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$core xMin] + [$core xMax]) / 2}]]]
close $trunk_report

# Timing of the finished tree
estimate_parasitics -placement
report_corners tree_placed
report_clock_skew > $reports/skew_tree.txt
report_clock_latency >> $reports/skew_tree.txt

# SLVT cells must stay under 28% of the cells. Once they pass 25%, the repair behind the tree keeps
# to RVT and LVT, which also moves cells on paths with slack back from SLVT.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "cts: SLVT %.1f%% of %d cells before the repair" [expr {100.0 * $slvt / $cells}] $cells]
if {$slvt > 0.25 * $cells} {
    set_dont_use *_ASAP7_75t_SL
}
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_timing_summary cts
save_stage
