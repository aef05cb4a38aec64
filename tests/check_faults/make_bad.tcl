# Writes one bad copy of a ccv database for one of the project's own layout checks, which that
# check must fail on. Run in the router from the project root with FAULT_KIND (floorplan, cell_mix,
# clock, chains or spare_chain), FAULT_IN (the database to copy) and FAULT_OUT (the file to write).
#   floorplan  placed database: the first east-column attribute macro turned to R0, so that its
#              pins face away from its unit, the second moved 1 nm north, off the M4 tracks,
#              every eighth standard cell removed, the M7 blockages taken out and the cmd_config
#              pin moved ten M4 tracks north along the west edge, off the pin file
#   cell_mix   final database: every RVT and LVT cell but the spares and the dont_touch cells
#              swapped to its SLVT twin, 4,000 BUFx12f cells named as hold buffers added,
#              unplaced, and the outputs of two spare hold-sized buffers given a net
#   clock      final database: one cmd-port register clocked straight from the clk port, ahead
#              of the tree
#   chains     placed database, written as DEF: the same register moved to the die's north-east
#              corner, so that its stitches run far over 30 um
#   spare_chain  placed database, written as DEF: the first spare flop stitched into the chain
#              just ahead of that register
#   routed     final database: a signal net given a wire on M8, above the signal layers, for the
#              floorplan check's layer item on a routed database such as an ECO's

foreach name {FAULT_KIND FAULT_IN FAULT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "make_bad: $name is not set"
        exit 1
    }
}
set kind $::env(FAULT_KIND)
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "make_bad: no instance $name"
        exit 1
    }
    return $inst
}

set register {u_cmd_in.out_config$_DFFE_PP_}

switch -- $kind {
    floorplan {
        # Macros are FIRM: free them for the edit and fix them again
        set turned [instance {g_corner[0].g_word[0].u_attr.u_macro}]
        $turned setPlacementStatus PLACED
        $turned setOrient R0
        $turned setPlacementStatus FIRM
        set moved [instance {g_corner[0].g_word[1].u_attr.u_macro}]
        lassign [$moved getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation $x [expr {$y + 1}]
        $moved setPlacementStatus FIRM
        # Every eighth standard cell removed, so that the starting utilization falls, and the
        # M7 blockages taken out. The spares and the dont_touch cells stay, since the database
        # refuses to remove them.
        set removed 0
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
            if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
            if {[incr count] % 8 == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        set m7 [[ord::get_db_tech] findLayer M7]
        set cleared 0
        foreach obstruction [$block getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $m7} {
                odb::dbObstruction_destroy $obstruction
                incr cleared
            }
        }
        # cmd_config ten M4 tracks north, on a new pin of the same size
        set port [$block findBTerm cmd_config]
        set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set layer [$shape getTechLayer]
        set pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
        set box [list [$shape xMin] [expr {[$shape yMin] + 10 * $pitch}] [$shape xMax] [expr {[$shape yMax] + 10 * $pitch}]]
        foreach bpin [$port getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $port]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
        puts "make_bad: [$turned getName] turned to R0, [$moved getName] moved 1 nm north,\
            $removed standard cells removed, $cleared M7 blockages taken out, [$port getName] moved\
            [expr {10 * $pitch}] nm north"
        write_db $::env(FAULT_OUT)
    }
    cell_mix {
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
            if {[regsub {_(R|L)$} $name _SL twin]} {
                set master [$db findMaster $twin]
                if {$master ne "NULL" && [$inst swapMaster $master]} {
                    incr swapped
                }
            }
        }
        set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
        if {$buffer eq "NULL"} {
            puts "make_bad: no BUFx12f_ASAP7_75t_R"
            exit 1
        }
        for {set i 0} {$i < 4000} {incr i} {
            odb::dbInst_create $block $buffer hold_fault_$i
        }
        # Two spare hold-sized buffers put to use, each driving a net of its own
        set used 0
        foreach inst [$block getInsts] {
            if {$used < 2 && [string match spare_*_buf_hold [$inst getName]]} {
                $inst setDoNotTouch 0
                [$inst findITerm Y] connect [odb::dbNet_create $block fault_spare_hold_$used]
                incr used
            }
        }
        puts "make_bad: $swapped cells swapped to SLVT, 4000 hold buffers added, $used spare buffers used"
        write_db $::env(FAULT_OUT)
    }
    clock {
        set inst [instance $register]
        set pin [$inst findITerm CLK]
        set root [[$block findBTerm clk] getNet]
        $pin disconnect
        $pin connect $root
        puts "make_bad: [$inst getName] clocked from [$root getName]"
        write_db $::env(FAULT_OUT)
    }
    chains {
        set inst [instance $register]
        set die [$block getDieArea]
        $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
        puts "make_bad: [$inst getName] moved to the north-east corner"
        write_def $::env(FAULT_OUT)
    }
    spare_chain {
        set inst [instance $register]
        set spare ""
        foreach candidate [$block getInsts] {
            if {[string match spare_* [$candidate getName]] && [string match SDF* [[$candidate getMaster] getName]]} {
                set spare $candidate
                break
            }
        }
        if {$spare eq ""} {
            puts "make_bad: no spare flop"
            exit 1
        }
        set scan_in [[$inst findITerm SI] getNet]
        set stitch [odb::dbNet_create $block fault_spare_stitch]
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $stitch
        foreach pin {SI QN} {
            set net [[$spare findITerm $pin] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        [$spare findITerm SI] disconnect
        [$spare findITerm SI] connect $scan_in
        [$spare findITerm QN] connect $stitch
        puts "make_bad: [$spare getName] stitched in ahead of [$inst getName]"
        write_def $::env(FAULT_OUT)
    }
    routed {
        set net [odb::dbNet_create $block bad_wire_on_m8]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [[$db getTech] findLayer M8] ROUTED
        $encoder addPoint 20000 40000
        $encoder addPoint 60000 40000
        $encoder end
        write_db $::env(FAULT_OUT)
    }
    default {
        puts "make_bad: unknown FAULT_KIND $kind"
        exit 1
    }
}
