# Synthesis of the ccv level with gatesyn, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools.mk exports.

set platform $env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $env(SYNTH_OUT)
set reports $env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports

set_thread_count $env(SYNTH_THREADS)

# Slow corner, three flavours. RVT comes first, so that it sets the units. SLVT is taken where
# speed pays, within the specification's share.
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}

# Macros last
foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_liberty $libs/$macro.lib
}

# Wire estimate from the layout's own layers and cell sizes
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram_256x128.lef

# Cells kept out of the netlist. DFFHQx4 and DFFLQx4 have no scan twin, the scan flops and
# clock gates come later or by instance, and the smallest drives are barred for routability.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Registers stay as written, holding their own value, so that the layout's scan swap and the
# equivalence checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources, with the top's parameters (such as LANES=1) if make names any
set options {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend options -parameter $assignment
}

# Modules named in SYNTH_KEEP stay whole with the ports of the text, so that the equivalence
# proof can take each alone and box it in the top. Empty gives the flat netlist.
if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place $env(SYNTH_KEEP)
}
read_rtl -top $env(SYNTH_TOP) {*}$options {*}$env(SYNTH_FILES)

set_reset_inputs {rst_n jtag_trst_n}
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The RTL's own clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Both ties of every revision bit stay, with their nets, so that the version is captured from the
# tie's net and not from a constant.
set_dont_touch [get_cells -hierarchical {*u_revision*u_high *u_revision*u_low}]
set_dont_touch [get_nets -hierarchical {*u_revision*high *u_revision*low}]

set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]
synthesize {*}$env(SYNTH_OPTIONS)

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cell_usage.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $out

# Cell counts: all cells, logic without buffers, inverters and ties, and the share of each flavour
set counts [dict create cells 0 logic 0 buffers 0 registers 0 macros 0 clock_gates 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    switch -glob -- $master {
        *_SL { dict incr counts SLVT }
        *_L { dict incr counts LVT }
        *_R { dict incr counts RVT }
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match TIE* $master]} {
        dict incr counts buffers
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr counts registers
    } else {
        dict incr counts logic
    }
}
set report [open $reports/synth_cells.txt w]
dict for {name value} $counts {
    puts $report [format "%-12s %8d" $name $value]
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
puts $report [format "%-12s %8d" logic_cells [expr {$standard - [dict get $counts buffers]}]]
puts $report [format "%-12s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]
puts $report [format "%-12s %8.1f um2" area $area]
close $report
