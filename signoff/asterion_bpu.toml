include = "signoff/asterion_bpu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/asterion_bpu.v"
def = "build/flow/results/asap7/asterion_bpu/base/6_final.def"
gds = "build/flow/results/asap7/asterion_bpu/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL holds the scan ports with the outputs low"
