# Hillock-CCV memory BIST mode
set mode bist
set clk_period 709
source [file join [file dirname [info script]] ccv_common.sdc]

# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# BIST is started from the TAP's BIST instruction, so the SCAN instruction is not selected.
hold_register_output u_tap.test_mode 0

# The BIST controller owns every macro port while it runs.
hold_register_output u_mbist.bist_active 1

source [file join [file dirname [info script]] ccv_ports.sdc]
