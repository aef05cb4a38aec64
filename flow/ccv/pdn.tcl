# Power grid of the ccv level: M1 and M2 rails, M5 to M7 straps, an M8 and M9 mesh under the bumps
source flow/lib.tcl

open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# The east column starts at the pin room of the outer attribute stack
set east_x $core_x1
foreach name [attribute_macros] {
    set east_x [expr {min($east_x, [um [[[$block findInst $name] getBBox] xMin]] - 4.0)}]
}

define_pdn_grid -name core -pins {M9}

# Rails
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_connect -layers {M1 M2}

# M5 straps, twice as dense over the east column, where the attribute macros draw 18 mW
set m5_pitch 5.4
set m5_west [expr {int(($east_x - $core_x0) / $m5_pitch)}]
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3 -number_of_straps $m5_west
set m5_east [expr {$core_x0 + 0.3 + $m5_west * $m5_pitch}]
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$m5_pitch / 2}] \
    -offset [expr {$m5_east - $core_x0}]
add_pdn_connect -layers {M2 M5}

# M6 straps
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -layers {M5 M6}

# M7 straps lie in the open tracks between the blocked bands, a pair at the start of every
# fourth band and of every band over the east column. The pair is centred on the open tracks.
# Offsets count to the centre of the first strap.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [um [lindex [$m7_grid getGridPatternX 0] 0]]
set m7_pitch [um [lindex [$m7_grid getGridPatternX 0] 2]]
set band [expr {$m7_band_tracks * $m7_pitch}]
set open [expr {($m7_band_tracks - round($m7_band_tracks * $m7_blocked_share)) * $m7_pitch}]
set m7_width 0.544
set m7_spacing 0.4
set pair_start [expr {$m7_origin - $m7_pitch / 2 + ($open - $m7_width - $m7_spacing) / 2}]
set first [expr {int(ceil(($core_x0 - $pair_start) / $band))}]
set m7_offset [expr {$pair_start + $first * $band - $core_x0}]
set m7_west [expr {int(($east_x - $core_x0 - $m7_offset) / (4 * $band)) + 1}]
add_pdn_stripe -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {4 * $band}] \
    -offset $m7_offset -number_of_straps $m7_west
add_pdn_stripe -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band \
    -offset [expr {$m7_offset + $m7_west * 4 * $band}]
add_pdn_connect -layers {M6 M7} -cut_pitch {0.34 0.08}

# M8 and M9 mesh. A pair of straps runs under every row and column of bumps, and more pairs
# between them at the same pitch.
set bump_pitch 50.0
set pad 16.0
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 2.0
set mesh_spacing 1.125
proc bump_centres {length} {
    set count [expr {int(($length - $::pad) / $::bump_pitch) + 1}]
    set first [expr {($length - ($count - 1) * $::bump_pitch) / 2}]
    lmap index [lsearch -all [lrepeat $count x] x] { expr {$first + $index * $::bump_pitch} }
}
set bump_x [bump_centres $die_width]
set bump_y [bump_centres $die_height]
proc mesh_offset {centre start} {
    set first [expr {$centre - ($::mesh_spacing + $::mesh_width) / 2}]
    set steps [expr {int(floor(($first - $start) / $::mesh_pitch))}]
    expr {$first - $steps * $::mesh_pitch - $start}
}
add_pdn_stripe -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [mesh_offset [lindex $bump_y 0] $core_y0] -starts_with POWER
add_pdn_stripe -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [mesh_offset [lindex $bump_x 0] $core_x0] -starts_with POWER
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 supply rails, 1.5 um apart, meet M5 straps at a pitch of 1.62 um. The core's
# 5.4 um pitch gave each rail of a register file only one or two cuts, and the macros' clock pins
# draw most of the block's current.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram_256x128} -halo {1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.69 -pitch 1.62 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bumps alternate VDD and VSS. Each bump feeds every M9 strap of its net that lies wholly under
# its pad, and the sources are points along those straps across the pad. The chip decides where
# the array lands on each copy, so the sources are also written with the array moved half a
# pitch in x, in y and in both, for the drop study. A moved array keeps the bumps whose pad
# still covers the core.
set core_y1 [um [$core yMax]]
proc bump_points {shift_x shift_y} {
    set points {VDD {} VSS {}}
    set columns [expr {[llength $::bump_x] + 1}]
    set rows [expr {[llength $::bump_y] + 1}]
    for {set column -1} {$column < $columns} {incr column} {
        for {set row -1} {$row < $rows} {incr row} {
            set x [expr {[lindex $::bump_x 0] + $column * $::bump_pitch + $shift_x}]
            set y [expr {[lindex $::bump_y 0] + $row * $::bump_pitch + $shift_y}]
            set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            set centre [expr {$net eq "VDD" ? $x - ($::mesh_spacing + $::mesh_width) / 2 : $x + ($::mesh_spacing + $::mesh_width) / 2}]
            foreach shift {-2 -1 0 1 2} {
                set strap [expr {$centre + $shift * $::mesh_pitch}]
                if {abs($strap - $x) + $::mesh_width / 2 > $::pad / 2} continue
                if {$strap - $::mesh_width / 2 < $::core_x0 || $strap + $::mesh_width / 2 > $::core_x1} continue
                foreach step {-3 -2 -1 0 1 2 3} {
                    set point [list $strap [expr {$y + $step * $::pad / 7}]]
                    if {[lindex $point 1] < $::core_y0 || [lindex $point 1] > $::core_y1} continue
                    dict lappend points $net $point
                }
            }
        }
    }
    return $points
}

proc write_sources {file points} {
    set sources [open $file w]
    puts $sources "# generated by flow/ccv/pdn.tcl: bump feed points on M9"
    puts $sources {[power]}
    dict for {net list} $points {
        set entries [lmap point $list { format {["M9", %.3f, %.3f]} {*}$point }]
        puts $sources "sources.$net = \[[join $entries {, }]\]"
    }
    close $sources
}

set points [bump_points 0 0]
set bumps [open $reports/bumps.txt w]
dict for {net list} $points {
    foreach point $list {
        puts $bumps [format "%s %.3f %.3f" $net {*}$point]
    }
}
close $bumps

# The same points as the sign-off configuration takes them, and the moved arrays
write_sources $reports/power_sources.toml $points
set half [expr {$bump_pitch / 2}]
foreach {name shift_x shift_y} [list x $half 0 y 0 $half xy $half $half] {
    write_sources $reports/power_sources_$name.toml [bump_points $shift_x $shift_y]
}

report_timing_summary pdn
save_stage
