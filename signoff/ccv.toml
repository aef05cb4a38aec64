include = "signoff/ccv.limits.toml"
design = "design.json"
patience = 6    # the per-port timing audit of the routed design takes up to two hours a mode at SS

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
# 161.892 x 205.740 um outline (flow/ccv/pdn.tcl writes pdn/reports/power_sources.toml)
[power]
mode = "func"
sources.VDD = [["M9", 29.383, 21.013], ["M9", 29.383, 23.299], ["M9", 29.383, 25.584], ["M9", 29.383, 27.870], ["M9", 29.383, 30.156], ["M9", 29.383, 32.441], ["M9", 29.383, 34.727], ["M9", 35.633, 21.013], ["M9", 35.633, 23.299], ["M9", 35.633, 25.584], ["M9", 35.633, 27.870], ["M9", 35.633, 30.156], ["M9", 35.633, 32.441], ["M9", 35.633, 34.727], ["M9", 29.383, 121.013], ["M9", 29.383, 123.299], ["M9", 29.383, 125.584], ["M9", 29.383, 127.870], ["M9", 29.383, 130.156], ["M9", 29.383, 132.441], ["M9", 29.383, 134.727], ["M9", 35.633, 121.013], ["M9", 35.633, 123.299], ["M9", 35.633, 125.584], ["M9", 35.633, 127.870], ["M9", 35.633, 130.156], ["M9", 35.633, 132.441], ["M9", 35.633, 134.727], ["M9", 79.383, 71.013], ["M9", 79.383, 73.299], ["M9", 79.383, 75.584], ["M9", 79.383, 77.870], ["M9", 79.383, 80.156], ["M9", 79.383, 82.441], ["M9", 79.383, 84.727], ["M9", 85.633, 71.013], ["M9", 85.633, 73.299], ["M9", 85.633, 75.584], ["M9", 85.633, 77.870], ["M9", 85.633, 80.156], ["M9", 85.633, 82.441], ["M9", 85.633, 84.727], ["M9", 79.383, 171.013], ["M9", 79.383, 173.299], ["M9", 79.383, 175.584], ["M9", 79.383, 177.870], ["M9", 79.383, 180.156], ["M9", 79.383, 182.441], ["M9", 79.383, 184.727], ["M9", 85.633, 171.013], ["M9", 85.633, 173.299], ["M9", 85.633, 175.584], ["M9", 85.633, 177.870], ["M9", 85.633, 180.156], ["M9", 85.633, 182.441], ["M9", 85.633, 184.727], ["M9", 129.383, 21.013], ["M9", 129.383, 23.299], ["M9", 129.383, 25.584], ["M9", 129.383, 27.870], ["M9", 129.383, 30.156], ["M9", 129.383, 32.441], ["M9", 129.383, 34.727], ["M9", 135.633, 21.013], ["M9", 135.633, 23.299], ["M9", 135.633, 25.584], ["M9", 135.633, 27.870], ["M9", 135.633, 30.156], ["M9", 135.633, 32.441], ["M9", 135.633, 34.727], ["M9", 129.383, 121.013], ["M9", 129.383, 123.299], ["M9", 129.383, 125.584], ["M9", 129.383, 127.870], ["M9", 129.383, 130.156], ["M9", 129.383, 132.441], ["M9", 129.383, 134.727], ["M9", 135.633, 121.013], ["M9", 135.633, 123.299], ["M9", 135.633, 125.584], ["M9", 135.633, 127.870], ["M9", 135.633, 130.156], ["M9", 135.633, 132.441], ["M9", 135.633, 134.727]]
sources.VSS = [["M9", 26.258, 71.013], ["M9", 26.258, 73.299], ["M9", 26.258, 75.584], ["M9", 26.258, 77.870], ["M9", 26.258, 80.156], ["M9", 26.258, 82.441], ["M9", 26.258, 84.727], ["M9", 32.508, 71.013], ["M9", 32.508, 73.299], ["M9", 32.508, 75.584], ["M9", 32.508, 77.870], ["M9", 32.508, 80.156], ["M9", 32.508, 82.441], ["M9", 32.508, 84.727], ["M9", 26.258, 171.013], ["M9", 26.258, 173.299], ["M9", 26.258, 175.584], ["M9", 26.258, 177.870], ["M9", 26.258, 180.156], ["M9", 26.258, 182.441], ["M9", 26.258, 184.727], ["M9", 32.508, 171.013], ["M9", 32.508, 173.299], ["M9", 32.508, 175.584], ["M9", 32.508, 177.870], ["M9", 32.508, 180.156], ["M9", 32.508, 182.441], ["M9", 32.508, 184.727], ["M9", 76.258, 21.013], ["M9", 76.258, 23.299], ["M9", 76.258, 25.584], ["M9", 76.258, 27.870], ["M9", 76.258, 30.156], ["M9", 76.258, 32.441], ["M9", 76.258, 34.727], ["M9", 82.508, 21.013], ["M9", 82.508, 23.299], ["M9", 82.508, 25.584], ["M9", 82.508, 27.870], ["M9", 82.508, 30.156], ["M9", 82.508, 32.441], ["M9", 82.508, 34.727], ["M9", 76.258, 121.013], ["M9", 76.258, 123.299], ["M9", 76.258, 125.584], ["M9", 76.258, 127.870], ["M9", 76.258, 130.156], ["M9", 76.258, 132.441], ["M9", 76.258, 134.727], ["M9", 82.508, 121.013], ["M9", 82.508, 123.299], ["M9", 82.508, 125.584], ["M9", 82.508, 127.870], ["M9", 82.508, 130.156], ["M9", 82.508, 132.441], ["M9", 82.508, 134.727], ["M9", 126.258, 71.013], ["M9", 126.258, 73.299], ["M9", 126.258, 75.584], ["M9", 126.258, 77.870], ["M9", 126.258, 80.156], ["M9", 126.258, 82.441], ["M9", 126.258, 84.727], ["M9", 132.508, 71.013], ["M9", 132.508, 73.299], ["M9", 132.508, 75.584], ["M9", 132.508, 77.870], ["M9", 132.508, 80.156], ["M9", 132.508, 82.441], ["M9", 132.508, 84.727], ["M9", 126.258, 171.013], ["M9", 126.258, 173.299], ["M9", 126.258, 175.584], ["M9", 126.258, 177.870], ["M9", 126.258, 180.156], ["M9", 126.258, 182.441], ["M9", 126.258, 184.727], ["M9", 132.508, 171.013], ["M9", 132.508, 173.299], ["M9", 132.508, 175.584], ["M9", 132.508, 177.870], ["M9", 132.508, 180.156], ["M9", 132.508, 182.441], ["M9", 132.508, 184.727]]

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
reason = "set by the BIST controller no later than done rises and held until done falls, and loaded into tck once, at the first tck edge at which the synchronized done is high, two tck edges after they settled; a core reset that clears them with done is never loaded"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous on the TAP's own registers only; it is released with jtag_tms high, so the next value of every TAP register is its reset value, except the done synchronizer and the BIST status registers, which only feed a capture"

# Review rules R15 to R20, each taken out of a copy of the RTL (tests/review_faults): the bench run
# that covers the rule must fail there
[[fault]]
name = "R17_anchor_merge"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy anchor_merge"
fails = "bench:run/test=review_cases"

[[fault]]
name = "R17_anchor_previous"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy anchor_previous"
fails = "bench:run/test=review_cases"

[[fault]]
name = "R18_anchor_split"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy anchor_split"
fails = "bench:run/test=review_cases"

[[fault]]
name = "R20_bist_open"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy bist_open"
fails = "bench:run/test=tap_bist"

[[fault]]
name = "R19_near_far_clip"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy near_far_clip"
fails = "bench:run/test=special_values"

[[fault]]
name = "R16_previous_allocation"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy previous_allocation"
fails = "bench:run/test=review_cases"

[[fault]]
name = "R20_viewport_open"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy viewport_open"
fails = "bench:run/test=configs,power_up,verilator+rand+reset+2,verilator+seed+5"

[[fault]]
name = "R15_window_on_previous"
build = "python3 tests/review_faults/make_faults.py --plant-in-this-copy window_on_previous"
fails = "bench:run/test=review_cases"
