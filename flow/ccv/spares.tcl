# Spare-cell clusters for later metal-only fixes, sourced by the placement stage after the scan
# stitch and before repair and legal placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cluster contents: name, master, count. RVT, like the bulk of the logic and the hold buffers, so
# that a spare stands in for the cell it replaces and idles at the lowest leakage.
set spare_cells {
    flop       SDFHx1_ASAP7_75t_R   2
    nand2      NAND2x1_ASAP7_75t_R  2
    nor2       NOR2x1_ASAP7_75t_R   2
    inv        INVx1_ASAP7_75t_R    2
    aoi22      AOI22x1_ASAP7_75t_R  1
    oai22      OAI22x1_ASAP7_75t_R  1
    xor2       XOR2x1_ASAP7_75t_R   1
    buf_strong BUFx12f_ASAP7_75t_R  1
    buf_hold   BUFx2_ASAP7_75t_R    1
    clock_gate ICGx1_ASAP7_75t_R    1
    tie_high   TIEHIx1_ASAP7_75t_R  1
    tie_low    TIELOx1_ASAP7_75t_R  1
}

# Reach: every point of the rows within 20 um (Manhattan) of a spare of each type. The clusters
# are planned for 16 um on a diamond lattice, which leaves 4 um for the spread of a cluster and
# for legalization.
set reach 16.0
set lattice 16.0
set probe_step 2.5

# Standard-cell area: the rows, less the macros with their halos
set halo 1.08
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
# Free stretches of each row: the row, less the macros with their halos
set row_pitch 0.270
set row_base [um [[$block getCoreArea] yMin]]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [um [$box yMin]]
    set row_y1 [um [$box yMax]]
    set index [expr {int(floor(($row_y0 - $row_base) / $row_pitch + 0.5))}]
    set stretches [list [list [um [$box xMin]] [um [$box xMax]]]]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$my1 <= $row_y0 || $my0 >= $row_y1} continue
        set cut {}
        foreach stretch $stretches {
            lassign $stretch x0 x1
            if {$mx1 <= $x0 || $mx0 >= $x1} {
                lappend cut $stretch
                continue
            }
            if {$mx0 > $x0} {
                lappend cut [list $x0 $mx0]
            }
            if {$mx1 < $x1} {
                lappend cut [list $mx1 $x1]
            }
        }
        set stretches $cut
    }
    lappend free($index) {*}$stretches
}

proc row_of {y} {
    expr {int(floor(($y - $::row_base) / $::row_pitch))}
}

proc in_rows {x y} {
    set index [row_of $y]
    if {![info exists ::free($index)]} {
        return 0
    }
    foreach stretch $::free($index) {
        lassign $stretch x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return 1
        }
    }
    return 0
}

# A cluster takes about 8.6 um of row: three rows of 3 um where there is room, else six of 1.5 um,
# else a column of 1.35 um (the scan flop's width) for the narrow channels between macros
set shapes {{3 3.2} {6 1.7} {7 1.4}}

# The shape and centre of a cluster near a point, moved across to fit its rows, or nothing
proc cluster_fits {x y} {
    set centre_row [row_of $y]
    foreach shape $::shapes {
        lassign $shape rows width
        set first [expr {$centre_row - $rows / 2}]
        set low -Inf
        set high Inf
        set fits 1
        for {set index $first} {$index < $first + $rows} {incr index} {
            set found 0
            if {[info exists ::free($index)]} {
                foreach stretch $::free($index) {
                    lassign $stretch x0 x1
                    if {$x >= $x0 - $width && $x <= $x1 + $width} {
                        set low [expr {max($low, $x0)}]
                        set high [expr {min($high, $x1)}]
                        set found 1
                        break
                    }
                }
            }
            if {!$found} {
                set fits 0
                break
            }
        }
        if {$fits && $high - $low >= $width} {
            set fitted_x [expr {min(max($x, $low + $width / 2), $high - $width / 2)}]
            if {abs($fitted_x - $x) <= $width} {
                return [list $fitted_x $y $rows $width]
            }
        }
    }
    return {}
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Nearest place with room for a cluster, within a distance of a point, on a 0.5 um grid
proc nearest_fit {x y distance} {
    set best {}
    set best_distance Inf
    for {set dy -$distance} {$dy <= $distance} {set dy [expr {$dy + 0.5}]} {
        for {set dx -$distance} {$dx <= $distance} {set dx [expr {$dx + 0.5}]} {
            set step [expr {abs($dx) + abs($dy)}]
            if {$step > $distance || $step >= $best_distance} continue
            set place [cluster_fits [expr {$x + $dx}] [expr {$y + $dy}]]
            if {[llength $place]} {
                set best $place
                set best_distance $step
            }
        }
    }
    return $best
}

# Diamond lattice: rows of clusters every 15 um, 30 um apart, each row offset by half. A point
# without room moves up to 4 um.
set centres {}
set j 0
for {set y [expr {$core_y0 + $lattice / 2}]} {$y < $core_y1} {set y [expr {$y + $lattice}]} {
    set offset [expr {($j % 2) * $lattice}]
    for {set x [expr {$core_x0 + $lattice / 2 + $offset}]} {$x < $core_x1} {set x [expr {$x + 2 * $lattice}]} {
        set place [nearest_fit $x $y 4.0]
        if {[llength $place]} {
            lappend centres $place
        }
    }
    incr j
}
set lattice_clusters [llength $centres]

# Probe points of the rows on a 2.5 um grid from the corner of the core, which holds the points of
# a 5 um grid from the corner or from its middle, and reaches into the channels between macros
set probes {}
for {set y $core_y0} {$y <= $core_y1} {set y [expr {$y + $probe_step}]} {
    for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + $probe_step}]} {
        if {[in_rows $x $y]} {
            lappend probes [list $x $y]
        }
    }
}

# A cluster in more than three rows spreads further, and legal placement moves its cells along
# the channel, so its reach is planned 3.5 um shorter
proc covers {centre points reach} {
    lassign $centre cx cy rows
    if {$rows ne "" && $rows > 3} {
        set reach [expr {$reach - 3.5}]
    }
    set count 0
    foreach point $points {
        lassign $point px py
        if {abs($px - $cx) + abs($py - $cy) <= $reach} {
            incr count
        }
    }
    return $count
}

proc uncovered {probes centres reach} {
    set open {}
    foreach probe $probes {
        set covered 0
        foreach centre $centres {
            if {[covers $centre [list $probe] $reach]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend open $probe
        }
    }
    return $open
}

# Extra clusters where the lattice leaves rows uncovered, mostly beside the macro stacks and along
# the edges. Each goes where it covers the most of what is left, within reach of the first point
# still uncovered.
set open [uncovered $probes $centres $reach]
while {[llength $open]} {
    lassign [lindex $open 0] px py
    set best {}
    set best_count 0
    for {set dy -$reach} {$dy <= $reach} {set dy [expr {$dy + 1.0}]} {
        for {set dx -$reach} {$dx <= $reach} {set dx [expr {$dx + 0.5}]} {
            if {abs($dx) + abs($dy) > $reach} continue
            set place [cluster_fits [expr {$px + $dx}] [expr {$py + $dy}]]
            if {![llength $place]} continue
            set count [covers $place $open $reach]
            if {$count > $best_count} {
                set best $place
                set best_count $count
            }
        }
    }
    if {![llength $best]} {
        error "spares: no room for a cluster within $reach um of $px $py um"
    }
    lappend centres $best
    set open [uncovered $probes $centres $reach]
}

# Cells of each cluster in the rows of its shape around its centre, inputs on the cluster's low
# tie and outputs open; legal placement then finds their sites nearby
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set spare_dir $stage_dir/spares
file mkdir $spare_dir
set plan [open $spare_dir/plan.txt w]
set cluster_index 0
foreach centre $centres {
    lassign $centre cx cy rows width
    set cluster [format "c%02d" $cluster_index]
    puts $plan [format "%s %.3f %.3f" $cluster $cx $cy]
    set members {}
    foreach {kind master_name count} $spare_cells {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$count > 1 ? "spare_${cluster}_${kind}_$k" : "spare_${cluster}_$kind"}]
            lappend members [odb::dbInst_create $block $master $name]
        }
    }

    set row_width [expr {round($width * $dbu)}]
    set base_y [expr {round($row_base * $dbu) + ([row_of $cy] - $rows / 2) * $row_height}]
    set start_x [expr {(round($cx * $dbu) - $row_width / 2) / $site * $site}]
    set x $start_x
    set line 0
    foreach inst $members {
        if {$x > $start_x && $x - $start_x + [[$inst getMaster] getWidth] > $row_width} {
            incr line
            set x $start_x
        }
        if {$line >= $rows} {
            error "spares: cluster $cluster needs more than $rows rows of $width um"
        }
        $inst setLocation $x [expr {$base_y + $line * $row_height}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }

    set low [odb::dbNet_create $block spare_${cluster}_low]
    foreach inst $members {
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$inst findITerm [$mterm getName]]
            if {[$mterm getIoType] eq "INPUT"} {
                $pin connect $low
            } elseif {[string match TIELO* [$master getName]]} {
                $pin connect $low
            }
        }
    }
    incr cluster_index
}
close $plan
set spare_count [llength [spare_cells_now]]
set summary [open $spare_dir/count.txt w]
puts $summary "$cluster_index $spare_count"
close $summary
keep_fixed_cells
puts [format "spares: %d clusters (%d on the lattice, %d beside macros and edges), %d cells" \
    $cluster_index $lattice_clusters [expr {$cluster_index - $lattice_clusters}] $spare_count]
