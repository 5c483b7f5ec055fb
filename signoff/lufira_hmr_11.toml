# Lufira-HMR sign-off, release 1.1 stepping A at 1.000 ns

# Release 1.1's stepping A is laid out from the new RTL on release 1.0's floorplan, with spare
# cells added. Its RTL and bench are the patched copies that make writes under
# build/release-1.1.
include = ["signoff/lufira_hmr.limits.toml", "signoff/lufira_hmr.allow.toml"]
design = "eco/design.json"

[files]
synth = "build/release-1.1/flow/1_synth.v"
def = "build/release-1.1/final/6_final.def"
gds = "build/release-1.1/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lufira_hmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lufira_hmr_shift.sdc"]

# kit macros, simulated with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# the kit's register-file model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan chains are stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed-D scan flops are swapped in and stitched after the floorplan"

[power]
workload = "test=workload"

# Release 1.0's outline, pins and power grid are kept. M8 and M9 and the vias onto them carry
# nothing but the power grid, so they must be unchanged to the last shape.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.1 keeps release 1.0's outline, macros, pins and power grid, so that the chip's floorplan and the neighbours' pin order stand"
