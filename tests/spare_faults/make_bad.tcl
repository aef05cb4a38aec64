# One bad copy of a ccv database with spares, for the spare check to fail on (FAULT_KIND, FAULT_IN,
# FAULT_PLAN, FAULT_OUT; the far fault also writes FAULT_OUT_PLAN, and FAULT_OUT_NETLIST names an
# optional netlist of the copy)

foreach name {FAULT_KIND FAULT_IN FAULT_PLAN FAULT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "make_bad: $name is not set"
        exit 1
    }
}
set kind $::env(FAULT_KIND)
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The layout keeps spare gates, ties and tie nets dont_touch, which stops every edit below
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "make_bad: no instance $name"
        exit 1
    }
    return $inst
}

proc remove_cluster {cluster} {
    set removed 0
    foreach inst [$::block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    set net [$::block findNet spare_${cluster}_low]
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    return $removed
}

# Plan lines in order
set plan {}
set file [open $::env(FAULT_PLAN)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(c\d+)\s+(\S+)\s+(\S+)} $line -> cluster x y]} {
        lappend plan [list $cluster $x $y $line]
    }
}
close $file
if {[llength $plan] < 3} {
    puts "make_bad: fewer than three clusters in $::env(FAULT_PLAN)"
    exit 1
}
set first [lindex $plan 0 0]

# A functional register and its clock and scan nets
set register [instance {u_cmd_in.out_config$_DFFE_PP_}]

switch -- $kind {
    cluster {
        set gone [lindex $plan 1 0]
        set short [lindex $plan 2 0]
        set removed [remove_cluster $gone]
        odb::dbInst_destroy [instance spare_${short}_xor2]
        puts "make_bad: cluster $gone removed ($removed cells), spare_${short}_xor2 removed"
    }
    untied {
        set pin [[instance spare_${first}_nand2_0] findITerm A]
        $pin disconnect
        puts "make_bad: spare_${first}_nand2_0/A left open"
    }
    output {
        # The register's data input taken over by a spare inverter, as a metal fix would
        set pin [$register findITerm D]
        set net [odb::dbNet_create $block fault_output]
        $pin disconnect
        $pin connect $net
        [[instance spare_${first}_inv_0] findITerm Y] connect $net
        puts "make_bad: spare_${first}_inv_0/Y drives [$register getName]/D"
    }
    clock {
        set net [[$register findITerm CLK] getNet]
        set pin [[instance spare_${first}_flop_0] findITerm CLK]
        $pin disconnect
        $pin connect $net
        puts "make_bad: spare_${first}_flop_0/CLK on [$net getName]"
    }
    chain {
        # The spare flop stitched in just ahead of the register
        set spare [instance spare_${first}_flop_1]
        set scan_in [[$register findITerm SI] getNet]
        set stitch [odb::dbNet_create $block fault_stitch]
        [$register findITerm SI] disconnect
        [$register findITerm SI] connect $stitch
        [$spare findITerm SI] disconnect
        [$spare findITerm SI] connect $scan_in
        [$spare findITerm QN] connect $stitch
        puts "make_bad: spare_${first}_flop_1 stitched from [$scan_in getName] into [$register getName]"
    }
    far {
        # The cluster farthest from its nearest neighbour in the plan leaves the design and the
        # plan alike, so that the hole is judged by reach alone
        if {![info exists ::env(FAULT_OUT_PLAN)]} {
            puts "make_bad: FAULT_OUT_PLAN is not set"
            exit 1
        }
        set nearest ""
        set best 0.0
        foreach entry $plan {
            lassign $entry cluster x y
            set gap Inf
            foreach other $plan {
                lassign $other name x1 y1
                if {$name ne $cluster} {
                    set gap [expr {min($gap, abs($x1 - $x) + abs($y1 - $y))}]
                }
            }
            if {$gap > $best} {
                set best $gap
                set nearest $cluster
            }
        }
        set removed [remove_cluster $nearest]
        set file [open $::env(FAULT_OUT_PLAN) w]
        foreach entry $plan {
            if {[lindex $entry 0] ne $nearest} {
                puts $file [lindex $entry 3]
            }
        }
        close $file
        puts "make_bad: cluster $nearest removed ($removed cells) and left out of the plan, $best um from the next"
    }
    default {
        puts "make_bad: unknown FAULT_KIND $kind"
        exit 1
    }
}
write_db $::env(FAULT_OUT)
if {[info exists ::env(FAULT_OUT_NETLIST)]} {
    write_verilog $::env(FAULT_OUT_NETLIST)
}
