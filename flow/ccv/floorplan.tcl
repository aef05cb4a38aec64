# Floorplan of the ccv level: outline, macros, keep-outs, M7 bands, pins and taps
source flow/lib.tcl

read_physical
read_libraries SS
read_verilog $::env(FLOW_INPUT)
link_design $design
read_constraints
keep_fixed_cells
run_hook setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area to place: cells as the scan swap will leave them, and macros
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQNx} $name SDFHx twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline from the starting utilization, as tall as allowed by the aspect and by the attribute
# stacks, whose six macros must fit one above the other with their gaps.
set row 0.27
set site 0.054
set margin 1.08
set rf_height [um [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set stack_gap 1.08
set stack_height [expr {6 * $rf_height + 5 * $stack_gap + 2 * $margin}]
if {[llength $floorplan_die]} {
    lassign $floorplan_die die_width die_height
} else {
    set core [expr {($cell_area + $macro_area) / $floorplan_utilization}]
    set core_width [expr {sqrt($core / $floorplan_aspect)}]
    set core_height [expr {$core_width * $floorplan_aspect}]
    if {$core_height < $stack_height} {
        set core_height $stack_height
        set core_width [expr {$core / $core_height}]
    }
    set die_width [expr {[snap $core_width $site] + 2 * $margin}]
    set die_height [expr {[snap $core_height $row] + 2 * $margin}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set core_x0 [um [$core_box xMin]]
set core_y0 [um [$core_box yMin]]
set core_x1 [um [$core_box xMax]]
set core_y1 [um [$core_box yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $reports/outline.txt w]
puts $outline [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $outline [format "cells %.1f um2 with %d scan flops, macros %.1f um2, starting utilization %.1f%%" \
    $cell_area $scan_flops $macro_area $utilization]
close $outline

# Macros by master and by their place in the hierarchy
set queue_macros [macros_of fakeram_256x128 *]
set cull_macros [macros_of fakeregfile_64x64 *lane*]
set attribute_macros [attribute_macros]
set lanes [expr {[llength $cull_macros] / 3}]

# Macros sit on the placement sites and on the M4 tracks of their pins (0.048 um from the
# bottom edge in R0 and MY), so x snaps to 0.432 um and y to 0.048 um.
proc put_macro {name x y orientation} {
    place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 0.048]] -orientation $orientation -exact
    [$::block findInst $name] setPlacementStatus FIRM
}

# Room at each pin edge for about five hold buffers per macro input, at half density
proc pin_room {master} {
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
    set room [expr {5 * $inputs * $buffer_area / ([um [$master getHeight]] * 0.5)}]
    expr {max($room, 2.0)}
}
set rf [[ord::get_db] findMaster fakeregfile_64x64]
set ram [[ord::get_db] findMaster fakeram_256x128]
set rf_width [um [$rf getWidth]]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set rf_room [pin_room $rf]
set ram_room [pin_room $ram]

# Area of each unit: its registers and the logic cone that feeds them, found backward from
# their inputs. Logic that two units share goes to the one that reaches it first.
set register_pattern {^(DFF|SDF|ICG|DHL|DLL)}
set unit_area [dict create west 0.0 vertex 0.0 east 0.0 other 0.0]
set owner [dict create]
proc add_area {unit master} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    dict set ::unit_area $unit [expr {([dict exists $::unit_area $unit] ? [dict get $::unit_area $unit] : 0.0) + $area}]
}
set front {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $register_pattern [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [unit_of $name]
    dict set owner $inst $unit
    add_area $unit $master
    lappend front $inst
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $owner $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[dict exists $owner $cell] || [$master isBlock] || [regexp $register_pattern [$master getName]]} continue
                dict set owner $cell $unit
                add_area $unit $master
                lappend next $cell
            }
        }
    }
    set front $next
}
set fill [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set out [open $reports/outline.txt a]
dict for {unit area} $unit_area {
    puts $out [format "unit %-7s %8.1f um2" $unit $area]
}
puts $out [format "cell density outside the macros %.1f%%" [expr {100 * $fill}]]
close $out

# West column: command input, lookup, miss queue and assembler against the west pins, then the
# two queue macros upright with their pins facing that logic.
set west_logic [expr {[dict get $unit_area west] / ($core_height * $fill)}]
set queue_x [expr {$core_x0 + $west_logic}]
set queue_y [expr {$core_y0 + ($core_height - 2 * $ram_height - $stack_gap) / 2}]
foreach name $queue_macros {
    put_macro $name $queue_x $queue_y R0
    set queue_y [expr {$queue_y + $ram_height + $stack_gap}]
}

# East column: the attribute macros in two upright stacks of six, pins facing east, then the
# retire stage and the output registers before the east pins. The retire logic also fills the
# channel between the stacks.
set east_logic [expr {max(4.0, [dict get $unit_area east] / ($core_height * $fill) - $rf_room)}]
set inner_x [expr {$core_x1 - $east_logic - $rf_room - $rf_width}]
set outer_x [expr {$inner_x - $rf_room - $rf_width}]
set stack_y [expr {$core_y0 + ($core_height - 6 * $rf_height - 5 * $stack_gap) / 2}]
foreach name $attribute_macros index [lsearch -all $attribute_macros *] {
    set x [expr {$index < 6 ? $outer_x : $inner_x}]
    set y [expr {$stack_y + ($index % 6) * ($rf_height + $stack_gap)}]
    put_macro $name $x $y MY
}

# Middle: the vertex input, vertex units and vertex write along the north edge, and under them a
# band per lane with its three cull-record macros at the west end, pins facing the assembler
# across the queue column. A band too low for three macros holds them in two columns.
set middle_x0 [expr {$queue_x + $ram_width}]
set middle_x1 [expr {$outer_x - $rf_room}]
set north [expr {[dict get $unit_area vertex] / (($middle_x1 - $middle_x0) * $fill)}]
set north_y [expr {$core_y1 - $north}]
set cull_x [expr {$middle_x0 + $rf_room}]
set band [expr {($north_y - $core_y0) / max($lanes, 1)}]
set per_column [expr {min(3, int(($band + $stack_gap) / ($rf_height + $stack_gap)))}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names [lrange $cull_macros [expr {3 * $lane}] [expr {3 * $lane + 2}]]
    set bottom [expr {$core_y0 + $lane * $band + ($band - $per_column * $rf_height - ($per_column - 1) * $stack_gap) / 2}]
    foreach name $names index {0 1 2} {
        set column [expr {$index / $per_column}]
        set x [expr {$cull_x + $column * ($rf_width + $rf_room)}]
        set y [expr {$bottom + ($index % $per_column) * ($rf_height + $stack_gap)}]
        put_macro $name $x $y R0
    }
}

# Cells that no register's cone reaches (port, macro and constant logic) join a unit that they
# drive or read. The test logic and the top's own registers sit with the first lane, by the
# south edge.
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $owner $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            foreach other [[$iterm getNet] getITerms] {
                set cell [$other getInst]
                if {[dict exists $owner $cell]} {
                    dict set owner $inst [dict get $owner $cell]
                    set changed 1
                    break
                }
            }
            if {[dict exists $owner $inst]} break
        }
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $owner $inst] && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        dict set owner $inst other
    }
}
set unit_cells [dict create]
dict for {inst unit} $owner {
    dict lappend unit_cells $unit [$inst getName]
}

# Keep-outs: no rows within a micron of a macro, and a soft blockage along each pin edge that
# global placement leaves to the hold buffers and repair cells that come later.
set halo 1.08
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set room [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $ram_room : $rf_room}]
    set room [expr {int($room * $dbu)}]
    set hold [expr {int($halo * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $hold}]
        set x1 [expr {[$box xMax] + $room}]
    } else {
        set x0 [expr {[$box xMin] - $room}]
        set x1 [expr {[$box xMin] - $hold}]
    }
    set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $keepout setSoft
}

# M7 bands for the top's global buses: in every period of tracks the last third is blocked,
# over the whole height of the block. Power straps use the open part.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [lindex [$m7_grid getGridPatternX 0] 0]
set m7_pitch [lindex [$m7_grid getGridPatternX 0] 2]
set blocked_tracks [expr {round($m7_band_tracks * $m7_blocked_share)}]
set open_tracks [expr {$m7_band_tracks - $blocked_tracks}]
set die_x1 [expr {round($die_width * $dbu)}]
set die_y1 [expr {round($die_height * $dbu)}]
for {set track $open_tracks} {$m7_origin + $track * $m7_pitch < $die_x1} {incr track $m7_band_tracks} {
    set x0 [expr {max(0, $m7_origin + $track * $m7_pitch - $m7_pitch / 2)}]
    set x1 [expr {min($die_x1, $m7_origin + ($track + $blocked_tracks) * $m7_pitch - $m7_pitch / 2)}]
    odb::dbObstruction_create $block $m7 $x0 0 $x1 $die_y1
}

# Pins from the committed pin file, so that a new netlist leaves them where they are. Without
# the file the pin placer places them by edge: the triangle bus takes M4 and M6 on the east
# edge, the other horizontal edges M4 alone, north and south M5.
foreach {edge patterns} $pin_sides {
    set_io_pin_constraint -region $edge:* -pin_names [get_ports $patterns]
}
source flow/pins.tcl
set pin_file flow/$design/pins.txt
if {[file exists $pin_file]} {
    # place_pin rounds each side of a pin up to an even number of database units, so a pin with
    # an odd side (the 69 nm deep M6 pins of the triangle bus) goes straight into the database.
    set pins [read_pin_file $pin_file]
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins $port]} {
            error "$port is not in $pin_file: remove the file to place pins afresh"
        }
        lassign [dict get $pins $port] layer x0 y0 x1 y1
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        lassign $box left bottom right top
        if {($right - $left) % 2 || ($top - $bottom) % 2} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
        } else {
            place_pin -pin_name $port -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        }
        dict unset pins $port
    }
    if {[dict size $pins]} {
        error "$pin_file names ports that the netlist lacks: [dict keys $pins]"
    }
} else {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
    foreach bterm [$block getBTerms] {
        if {![string match tri_* [$bterm getName]]} {
            foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
        }
    }
    place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}

# Taps, each cell within 30 um of one along both wells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Scan flops in place of plain ones, so that placed timing includes them
if {[file exists flow/scan/swap.tcl]} {
    source flow/scan/swap.tcl
}
run_hook floorplan

# Each unit is fenced to its column or band for the first global placement, which the
# placement stage then releases, so that repair and the clock tree are free. The fences come
# after the scan swap, which makes its flops anew.
proc fence {name x0 y0 x1 y1 units} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach unit $units {
        if {![dict exists $::unit_cells $unit]} continue
        foreach cell [dict get $::unit_cells $unit] {
            $group addInst [$::block findInst $cell]
        }
    }
}
fence west $core_x0 $core_y0 $middle_x0 $core_y1 west
fence vertex $middle_x0 $north_y $middle_x1 $core_y1 vertex
fence east $middle_x1 $core_y0 $core_x1 $core_y1 east
for {set lane 0} {$lane < $lanes} {incr lane} {
    fence lane$lane $middle_x0 [expr {$core_y0 + $lane * $band}] $middle_x1 [expr {$core_y0 + ($lane + 1) * $band}] \
        [expr {$lane == 0 ? {lane0 other} : "lane$lane"}]
}

report_timing_summary floorplan
save_stage
