# Hillock-CCV functional mode
set mode func
set clk_period 709
source [file join [file dirname [info script]] ccv_common.sdc]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# The TAP's SCAN instruction is not selected in functional operation.
hold_register_output u_tap.test_mode 0

# Memory BIST is idle in functional operation.
hold_register_output u_mbist.bist_active 0

source [file join [file dirname [info script]] ccv_ports.sdc]
