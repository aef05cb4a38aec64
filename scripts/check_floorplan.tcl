# Holds a placed ccv database and the flow's settings to the floorplan targets of the specification,
# and its pins to the committed pin file.
# Run in the router from the project root: CHECK_DB (the .odb) and CHECK_NETLIST (the synthesized
# netlist) name the inputs. Prints one line a check and exits 1 if any fails.

set targets {
    utilization 62.0
    utilization_tolerance 1.0
    max_aspect 1.3
    m7_share 0.3333
    m7_share_tolerance 0.005
    top_signal_layer 7
    halo 1.0
    pin_room 2.0
}
set sides {
    left   {cmd_* miss_*}
    top    {vtx_*}
    right  {tri_*}
    bottom {clk rst_n jtag_* scan_*}
}

set failures 0
proc verdict {name ok text} {
    puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

foreach name {CHECK_DB CHECK_NETLIST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_floorplan: $name names no file"
        exit 1
    }
}
set design ccv
source flow/$design/config.tcl
source flow/pins.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
set aspect [expr {$die_height / $die_width}]
verdict outline [expr {$aspect <= [dict get $targets max_aspect] && $floorplan_max_aspect <= [dict get $targets max_aspect]}] \
    [format "die %.2f x %.2f um, %.3f tall (at most %.1f)" $die_width $die_height $aspect [dict get $targets max_aspect]]

# Starting utilization: the synthesized cells, as swapped and placed, and the macros, over the core
set netlist [open $::env(CHECK_NETLIST)]
set synthesized {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+\w+\s+\\?(\S+)\s+\($} $line -> name]} {
        dict set synthesized $name 1
    }
}
close $netlist
set start_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set start_area [expr {$start_area + [area $master]}]
    } elseif {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
        set start_area [expr {$start_area + [area $master]}]
    }
}
set utilization [expr {100 * $start_area / ([um [$core dx]] * [um [$core dy]])}]
set wanted [dict get $targets utilization]
verdict utilization [expr {abs($utilization - $wanted) <= [dict get $targets utilization_tolerance] \
    && abs(100 * $floorplan_utilization - $wanted) < 0.01}] \
    [format "starting utilization %.1f%% of the core (%.0f%% set, %.0f%% wanted)" $utilization \
    [expr {100 * $floorplan_utilization}] $wanted]

# Macro orientation: the edge that holds a macro's pins faces the logic that it serves, by the
# mean place of that logic's registers: the queue macros face the lookup, the cull records the
# assembler, and the attribute macros the output registers of the triangle bus.
set facing_units {
    *u_index_queue.* u_tag_lookup.
    *lane*           u_assembler.
    *                u_retire.tri_data
}
set unit_x [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    foreach {pattern unit} $facing_units {
        if {[string match $unit* $name]} {
            dict lappend unit_x $unit [lindex [$inst getLocation] 0]
        }
    }
}
set facing 0
set wrong {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern unit} $facing_units {
        if {[string match $pattern $name]} break
    }
    if {![dict exists $unit_x $unit]} {
        lappend wrong "$name (no $unit registers)"
        continue
    }
    set xs [dict get $unit_x $unit]
    set logic [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set pins [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    if {($pins - $middle) * ($logic - $middle) > 0} {
        incr facing
    } else {
        lappend wrong $name
    }
}
verdict orientation [expr {[llength $macros] && ![llength $wrong]}] \
    "$facing of [llength $macros] macros face the unit they serve[expr {[llength $wrong] ? ": not [lindex $wrong 0]" : ""}]"

# Keep-outs: no row within the halo of a macro, and a soft blockage along its pin edge
set crowded {}
set bare {}
set halo [expr {round([dict get $targets halo] * $dbu)}]
set room [expr {round([dict get $targets pin_room] * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < [$box xMax] + $halo && [$r xMax] > [$box xMin] - $halo \
            && [$r yMin] < [$box yMax] + $halo && [$r yMax] > [$box yMin] - $halo} {
            lappend crowded [$inst getName]
            break
        }
    }
    set east [expr {[$inst getOrient] in {MY R180}}]
    set found 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set b [$blockage getBBox]
        if {$east} {
            set near [expr {[$b xMin] - [$box xMax]}]
            set far [expr {[$b xMax] - [$box xMax]}]
        } else {
            set near [expr {[$box xMin] - [$b xMax]}]
            set far [expr {[$box xMin] - [$b xMin]}]
        }
        if {$near >= 0 && $near <= 2 * $halo && $far >= $room && [$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax]} {
            set found 1
        }
    }
    if {!$found} {
        lappend bare [$inst getName]
    }
}
verdict keep-outs [expr {![llength $crowded] && ![llength $bare]}] \
    "[llength $crowded] macros with rows inside the halo, [llength $bare] without room at the pin edge"

# Pin sides and layers
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $side eq ""} {
                set side $edge
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict set layers $layer 1
            set at [dict create left [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}] \
                bottom [expr {[$box yMin] <= [$die yMin]}] top [expr {[$box yMax] >= [$die yMax]}]]
            if {$side eq "" || ![dict get $at $side] || ($side eq "right" && $layer ni {M4 M6})} {
                lappend misplaced $name
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend misplaced $name
    }
}
set settings_match [expr {[dict create {*}$pin_sides] eq [dict create {*}$sides]}]
verdict pin-sides [expr {![llength $misplaced] && $settings_match}] \
    "[llength $misplaced] ports off their edge or layer[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}][expr {$settings_match ? "" : ", the flow's sides differ"}]"

# Pins as the committed pin file places them: layer, shape and edge of every signal port
set pin_file flow/$design/pins.txt
if {[catch {read_pin_file $pin_file} frozen]} {
    verdict pin-file 0 "cannot read the pin file: $frozen"
} else {
    set moved {}
    set unlisted {}
    dict for {port shape} [pin_shapes $block] {
        if {![dict exists $frozen $port]} {
            lappend unlisted $port
        } elseif {[dict get $frozen $port] ne $shape} {
            lappend moved "$port at $shape"
        }
        dict unset frozen $port
    }
    set absent [dict keys $frozen]
    set example [lindex [concat $moved $unlisted $absent] 0]
    verdict pin-file [expr {![llength $moved] && ![llength $unlisted] && ![llength $absent]}] \
        "[llength $moved] pins off $pin_file, [llength $unlisted] ports not in it, [llength $absent] of its ports not in the layout[expr {$example ne "" ? ", such as $example" : ""}]"
}

# Routing layers: the flow's signal range, pins and any signal wire stay at M7 or below
set top [dict get $targets top_signal_layer]
set high {}
lassign [split $signal_layers -] low_layer high_layer
foreach layer [concat $high_layer [dict keys $layers]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
        lappend high $layer
    }
}
# A routed database (an ECO's) is read wire by wire through the decoder
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            lappend high [$net getName]
            break
        }
    }
}
verdict layers [expr {![llength $high]}] "signals on $signal_layers, pins on [lsort [dict keys $layers]]"

# M7 blockages: the share of M7 tracks under routing blockages that span the block's height
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count pitch
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set blocked 0
for {set track 0} {$track < $count} {incr track} {
    set x [expr {$origin + $track * $pitch}]
    foreach band $bands {
        if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
            incr blocked
            break
        }
    }
}
set share [expr {double($blocked) / $count}]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m7} continue
            foreach band $bands {
                if {[$box xMin] < [lindex $band 1] && [$box xMax] > [lindex $band 0]} {
                    incr crossing
                }
            }
        }
    }
}
verdict m7-blockage [expr {abs($share - [dict get $targets m7_share]) <= [dict get $targets m7_share_tolerance] && !$crossing}] \
    [format "%d of %d M7 tracks blocked (%.1f%%) in %d bands, %d supply shapes in them" $blocked $count \
    [expr {100 * $share}] [llength $bands] $crossing]

# Macros on the manufacturing grid, with their M4 pins on the M4 tracks
set grid [expr {round([$tech getManufacturingGrid])}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set off {}
foreach inst $macros {
    lassign [$inst getLocation] x y
    set pin_off 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($centre - $m4_origin) % $m4_pitch} {
            set pin_off 1
        }
    }
    if {$x % $grid || $y % $grid || $pin_off} {
        lappend off [$inst getName]
    }
}
verdict on-track [expr {![llength $off]}] "[expr {[llength $macros] - [llength $off]}] of [llength $macros] macros on grid with pins on M4 tracks"

puts [expr {$failures ? "floorplan check FAILED: $failures" : "floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
