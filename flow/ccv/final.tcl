# Final database of the ccv level: fill, supply connections, DEF and netlist
source flow/lib.tcl
source flow/backend.tcl

open_corners $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Every row is filled, in each flavour's implant, since the kit's deck checks the wells and implants
# across the gaps. Plain fillers only: decap cells added after routing can come too close to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
write_def $stage_dir/$design.def

# Netlist of the logic, without the cells that have only supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage_dir/$design.v
