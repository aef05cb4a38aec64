# One hand-off SDC read with the hand-off netlist and the slow corner's Liberty, in a fresh session
set libraries $::env(CHECK_PLATFORM)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(CHECK_MACROS) {
    read_liberty $libraries/$macro.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# The sign-off helper is out of reach: a hand-off SDC must not source any file.
rename source {}
proc source {args} {
    error "source of $args"
}

puts "reading [file tail $::env(CHECK_SDC)]"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "Error: $message"
    exit 1
}
puts "sdc read: [llength [all_clocks]] clocks"
