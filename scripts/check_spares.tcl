# Spare cells of a ccv database against the placement's cluster plan (CHECK_DB, CHECK_PLAN)

set reach_limit_um 20.0
set probe_pitch_um 5.0
set macro_halo_um 1.08

# Members of a cluster and their cells; the flavour of a cell is free
set members {
    flop_0     SDFHx1_ASAP7_75t
    flop_1     SDFHx1_ASAP7_75t
    nand2_0    NAND2x1_ASAP7_75t
    nand2_1    NAND2x1_ASAP7_75t
    nor2_0     NOR2x1_ASAP7_75t
    nor2_1     NOR2x1_ASAP7_75t
    inv_0      INVx1_ASAP7_75t
    inv_1      INVx1_ASAP7_75t
    aoi22      AOI22x1_ASAP7_75t
    oai22      OAI22x1_ASAP7_75t
    xor2       XOR2x1_ASAP7_75t
    buf_strong BUFx12f_ASAP7_75t
    buf_hold   BUFx2_ASAP7_75t
    clock_gate ICGx1_ASAP7_75t
    tie_high   TIEHIx1_ASAP7_75t
    tie_low    TIELOx1_ASAP7_75t
}

set failures 0
proc verdict {name ok text} {
    puts [format "%-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

# At most three examples of a fault list, and how many more
proc examples {items} {
    set text [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} {
        append text " and [expr {[llength $items] - 3}] more"
    }
    return $text
}

foreach name {CHECK_DB CHECK_PLAN} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_spares: $name names no file"
        exit 1
    }
}

# Plan: one line a cluster, name and centre in um
set plan [dict create]
set file [open $::env(CHECK_PLAN)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {![regexp {^\s*(c\d\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> cluster x y]} {
        puts "check_spares: cannot read line $number of $::env(CHECK_PLAN): $line"
        exit 1
    }
    dict set plan $cluster [list $x $y]
}
close $file
if {![dict size $plan]} {
    puts "check_spares: the plan $::env(CHECK_PLAN) lists no cluster"
    exit 1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares by cluster and member
set found [dict create]
set strangers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(c\d\d+)_(.+)$} $name -> cluster member] || ![dict exists $members $member]} {
        lappend strangers $name
        continue
    }
    dict set found $cluster $member $inst
}

# Clusters: every cluster of the plan with all its members, placed and of the right cell
set faults {}
set cells 0
dict for {cluster centre} $plan {
    if {![dict exists $found $cluster]} {
        lappend faults "$cluster missing"
        continue
    }
    dict for {member cell} $members {
        if {![dict exists $found $cluster $member]} {
            lappend faults "$cluster lacks $member"
            continue
        }
        set inst [dict get $found $cluster $member]
        set master [[$inst getMaster] getName]
        if {[regsub {_(R|L|SL)$} $master {}] ne $cell} {
            lappend faults "spare_${cluster}_$member is $master"
        } elseif {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend faults "spare_${cluster}_$member unplaced"
        } else {
            incr cells
        }
    }
}
foreach cluster [dict keys $found] {
    if {![dict exists $plan $cluster]} {
        lappend faults "$cluster not in the plan"
    }
}
foreach name $strangers {
    lappend faults "$name is no cluster member"
}
set expected [expr {[dict size $plan] * [dict size $members]}]
verdict clusters [expr {![llength $faults]}] \
    "$cells of $expected cells in [dict size $plan] clusters of the plan[expr {[llength $faults] ? ": [examples $faults]" : ""}]"

# Drivers of a net: output pins and input ports
proc drivers {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] in {OUTPUT INOUT}} {
            lappend found [$pin getInst]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {INPUT INOUT}} {
            lappend found $port
        }
    }
    return $found
}

proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set sources [drivers $net]
    if {[llength $sources] != 1 || [catch {[lindex $sources 0] getMaster} master]} {
        return 0
    }
    return [string match TIE* [$master getName]]
}

# Pins of a spare other than its own pin on a net: each as instance/pin, or the port's name
proc others {net self} {
    set found {}
    foreach pin [$net getITerms] {
        if {$pin ne $self} {
            lappend found "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
    }
    foreach port [$net getBTerms] {
        lappend found [$port getName]
    }
    return $found
}

# Inputs and outputs. The flops' clock, scan input and output belong to the flop item below.
set untied {}
set inputs 0
set connected {}
set outputs 0
dict for {cluster by_member} $found {
    dict for {member inst} $by_member {
        set flop [string match flop_* $member]
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} continue
            set port [[$pin getMTerm] getName]
            set net [$pin getNet]
            if {$flop && $port in {CLK SI QN}} continue
            if {[$pin getIoType] eq "INPUT"} {
                incr inputs
                if {![tied $net]} {
                    lappend untied "[$inst getName]/$port"
                }
                continue
            }
            incr outputs
            if {$net eq "NULL"} continue
            set loads [others $net $pin]
            if {$member eq "tie_low"} {
                # The cluster's own tie net reaches only the inputs of its cluster
                set loads [lsearch -all -inline -not -glob $loads spare_${cluster}_*]
            }
            if {[llength $loads]} {
                lappend connected "[$inst getName]/$port to [lindex $loads 0]"
            }
        }
    }
}
verdict tied-inputs [expr {$inputs > 0 && ![llength $untied]}] \
    "[expr {$inputs - [llength $untied]}] of $inputs spare inputs driven by a tie cell[expr {[llength $untied] ? ", not [examples $untied]" : ""}]"
verdict open-outputs [expr {$outputs > 0 && ![llength $connected]}] \
    "[expr {$outputs - [llength $connected]}] of $outputs spare outputs open[expr {[llength $connected] ? ", not [examples $connected]" : ""}]"

# Flops: clocked from their own cluster's tie net, scan input tied and output open
set flops 0
set clocked {}
set chained {}
dict for {cluster by_member} $found {
    foreach member {flop_0 flop_1} {
        if {![dict exists $by_member $member]} continue
        set inst [dict get $by_member $member]
        incr flops
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [$clock getName] ne "spare_${cluster}_low"} {
            lappend clocked "[$inst getName] on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}]"
        }
        if {![tied [[$inst findITerm SI] getNet]]} {
            lappend chained "[$inst getName]/SI"
        }
        set pin [$inst findITerm QN]
        if {[$pin getNet] ne "NULL" && [llength [others [$pin getNet] $pin]]} {
            lappend chained "[$inst getName]/QN"
        }
    }
}
set faults [concat $clocked $chained]
verdict spare-flops [expr {$flops > 0 && ![llength $faults]}] \
    "$flops spare flops, [llength $clocked] on a clock net, [llength $chained] scan pins in a chain[expr {[llength $faults] ? ": [examples $faults]" : ""}]"

# Reach: probe points on a grid over the rows, outside the macros and their halos
set pitch [expr {round($probe_pitch_um * $dbu)}]
set halo [expr {round($macro_halo_um * $dbu)}]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
set points {}
foreach band [lsort -integer -index 0 [dict keys $row_spans]] {
    lassign $band low high
    set first [expr {[$core yMin] + $pitch * int(ceil(double($low - [$core yMin]) / $pitch))}]
    for {set y $first} {$y < $high} {incr y $pitch} {
        foreach span [dict get $row_spans $band] {
            lassign $span left right
            set x [expr {[$core xMin] + $pitch * int(ceil(double($left - [$core xMin]) / $pitch))}]
            for {} {$x <= $right} {incr x $pitch} {
                set free 1
                foreach area $keep_outs {
                    lassign $area x0 y0 x1 y1
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
        }
    }
}

# Ties are judged like the other kinds, since a fix may need a constant
set kinds {flop nand2 nor2 inv aoi22 oai22 xor2 buf_strong buf_hold clock_gate tie_high tie_low}
foreach kind $kinds {
    set centres {}
    dict for {cluster by_member} $found {
        dict for {member inst} $by_member {
            if {[regsub {_\d$} $member {}] ne $kind || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$inst getBBox]
            lappend centres [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
                [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
        }
    }
    set worst 0.0
    set where ""
    set far 0
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $reach_limit_um} {
            incr far
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where [format "(%.1f, %.1f)" $x $y]
        }
    }
    verdict reach-$kind [expr {[llength $points] > 0 && [llength $centres] > 0 && !$far}] \
        [format "%d cells, worst %.1f um at %s, %d of %d points beyond %.0f um" \
        [llength $centres] $worst $where $far [llength $points] $reach_limit_um]
}

puts [format "check_spares: %s, %d clusters, %d cells, %d points" [expr {$failures ? "FAIL ($failures)" : "PASS"}] \
    [dict size $found] [tcl::mathop::+ 0 {*}[lmap cluster [dict keys $found] {dict size [dict get $found $cluster]}]] \
    [llength $points]]
exit [expr {$failures ? 1 : 0}]
