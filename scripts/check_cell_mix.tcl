# Holds a ccv database to the cell-mix targets of the specification: SLVT cells under 28% of the
# standard cells, and hold buffers under 7% of the cell area. Run in the router from the project
# root with CHECK_DB naming the .odb. Hold buffers are the cells that hold repair names hold*,
# those that the release 1.1 ECO stage adds for hold (eco1_hold*), and the spare hold-sized
# buffers (spare_*_buf_hold) that a metal fix has put to use, whose output then has a net.
# Prints one line a target and exits 1 if either is missed.

set slvt_limit 28.0
set hold_limit 7.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "check_cell_mix: CHECK_DB names no file"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps and fill are no cells of the design's logic and count in neither share.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_count 0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set spare_used [expr {[string match spare_*_buf_hold [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"}]
    if {$spare_used} {
        incr spare_count
    }
    if {[string match hold* [$inst getName]] || [string match eco1_hold* [$inst getName]] || $spare_used} {
        incr hold_count
        set hold_area [expr {$hold_area + $size}]
    }
}
if {$cells == 0} {
    puts "check_cell_mix: no standard cells in $::env(CHECK_DB)"
    exit 1
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
set failures 0
foreach {name share limit text} [list \
    slvt_share $slvt_share $slvt_limit "$slvt of $cells cells are SLVT" \
    hold_buffer_share $hold_share $hold_limit [format "%d hold buffers (%d spares in use), %.1f of %.1f um2" $hold_count $spare_count $hold_area $area]] {
    set ok [expr {$share < $limit}]
    puts [format "%-18s %s  %.2f%% (under %.0f%%): %s" $name [expr {$ok ? "pass" : "FAIL"}] $share $limit $text]
    if {!$ok} {
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
