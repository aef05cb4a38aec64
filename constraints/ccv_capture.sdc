# Hillock-CCV at-speed capture mode
set mode capture
set clk_period 709
source [file join [file dirname [info script]] ccv_common.sdc]

# scan_en is low for the capture pulses.
set_case_analysis 0 [get_ports scan_en]

# The TAP holds the SCAN instruction for the whole test.
hold_register_output u_tap.test_mode 1

# Memory BIST is idle during scan test.
hold_register_output u_mbist.bist_active 0

source [file join [file dirname [info script]] ccv_ports.sdc]
