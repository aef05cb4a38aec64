rtl/ccv_sync.sv
rtl/ccv_tap.sv
rtl/ccv_mbist_march.sv
rtl/ccv_mbist.sv
rtl/ccv_rf_64x64.sv
rtl/ccv_sram_256x128.sv
rtl/ccv_clock_gate.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/bist_fault/fakeregfile_64x64.sv
tests/bist_fault/fakeram_256x128.sv
tests/bist_fault/bist_fault_tb.sv
