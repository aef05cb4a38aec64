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
