include = "signoff/ccv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ccv/synth/ccv.v"
def = "build/ccv/final/ccv.def"
gds = "build/ccv/final/ccv.gds"

# modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/ccv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccv_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ccv_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ccv_bist.sdc"]

# macros with our own behavioural models on the kit's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Bump feed points on M9 for the drop, as the power-grid stage reports them for the
# 161.460 x 205.200 um outline (flow/ccv/pdn.tcl writes pdn/reports/power_sources.toml)
[power]
mode = "func"
sources.VDD = [["M9", 28.730, 20.743], ["M9", 28.730, 23.029], ["M9", 28.730, 25.314], ["M9", 28.730, 27.600], ["M9", 28.730, 29.886], ["M9", 28.730, 32.171], ["M9", 28.730, 34.457], ["M9", 28.730, 120.743], ["M9", 28.730, 123.029], ["M9", 28.730, 125.314], ["M9", 28.730, 127.600], ["M9", 28.730, 129.886], ["M9", 28.730, 132.171], ["M9", 28.730, 134.457], ["M9", 78.730, 70.743], ["M9", 78.730, 73.029], ["M9", 78.730, 75.314], ["M9", 78.730, 77.600], ["M9", 78.730, 79.886], ["M9", 78.730, 82.171], ["M9", 78.730, 84.457], ["M9", 78.730, 170.743], ["M9", 78.730, 173.029], ["M9", 78.730, 175.314], ["M9", 78.730, 177.600], ["M9", 78.730, 179.886], ["M9", 78.730, 182.171], ["M9", 78.730, 184.457], ["M9", 128.730, 20.743], ["M9", 128.730, 23.029], ["M9", 128.730, 25.314], ["M9", 128.730, 27.600], ["M9", 128.730, 29.886], ["M9", 128.730, 32.171], ["M9", 128.730, 34.457], ["M9", 128.730, 120.743], ["M9", 128.730, 123.029], ["M9", 128.730, 125.314], ["M9", 128.730, 127.600], ["M9", 128.730, 129.886], ["M9", 128.730, 132.171], ["M9", 128.730, 134.457]]
sources.VSS = [["M9", 32.730, 70.743], ["M9", 32.730, 73.029], ["M9", 32.730, 75.314], ["M9", 32.730, 77.600], ["M9", 32.730, 79.886], ["M9", 32.730, 82.171], ["M9", 32.730, 84.457], ["M9", 32.730, 170.743], ["M9", 32.730, 173.029], ["M9", 32.730, 175.314], ["M9", 32.730, 177.600], ["M9", 32.730, 179.886], ["M9", 32.730, 182.171], ["M9", 32.730, 184.457], ["M9", 82.730, 20.743], ["M9", 82.730, 23.029], ["M9", 82.730, 25.314], ["M9", 82.730, 27.600], ["M9", 82.730, 29.886], ["M9", 82.730, 32.171], ["M9", 82.730, 34.457], ["M9", 82.730, 120.743], ["M9", 82.730, 123.029], ["M9", 82.730, 125.314], ["M9", 82.730, 127.600], ["M9", 82.730, 129.886], ["M9", 82.730, 132.171], ["M9", 82.730, 134.457], ["M9", 132.730, 70.743], ["M9", 132.730, 73.029], ["M9", 132.730, 75.314], ["M9", 132.730, 77.600], ["M9", 132.730, 79.886], ["M9", 132.730, 82.171], ["M9", 132.730, 84.457], ["M9", 132.730, 170.743], ["M9", 132.730, 173.029], ["M9", 132.730, 175.314], ["M9", 132.730, 177.600], ["M9", 132.730, 179.886], ["M9", 132.730, 182.171], ["M9", 132.730, 184.457]]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the core reset is taken from the pin through the reset select, so that the tester controls it; rst_n is held static while clk runs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin reaches only its two-flop synchronizer outside test mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_mbist.bist_done"]
reason = "BIST request into clk and BIST done into tck, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_pass", "u_mbist.bist_fail_macro"]
to = ["u_tap.status_pass", "u_tap.status_macro"]
reason = "held by the BIST controller once done rises, and captured into tck only while the synchronized done is high"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous on the TAP's own registers only; it is released while jtag_tck is stopped"
