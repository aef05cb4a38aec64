# Hillock-CCV scan shift mode, with clk at 250 MHz
set mode shift
set clk_period 4000
source [file join [file dirname [info script]] ccv_common.sdc]

# The TAP holds the SCAN instruction for the whole test, so test mode is 1 while the chains
# shift. scan_en stays free to time both the shift and the clock gates' test enables.
hold_register_output u_tap.test_mode 1

source [file join [file dirname [info script]] ccv_ports.sdc]
