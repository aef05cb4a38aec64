# Hillock-CCV clocks and outside environment, shared by every mode (ps and fF)

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# JTAG test clock
create_clock -name tck -period 20000 [get_ports jtag_tck]

# Clock uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have only a typical Liberty view, so their own delays carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# Mode selects that come from registers are held on the register's output pin. The kit's
# flip-flops drive QN, so the pin takes the complement there.
proc hold_register_output {register value} {
    set cells [get_cells "$register\$*"]
    if {![llength $cells]} {
        error "no register $register for case analysis"
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
        set stored [expr {[string match */QN [get_full_name $pin]] ? 1 - $value : $value}]
        # Case analysis on a mode register, asked for by the calling mode file
        set_case_analysis $stored $pin
    }
}
