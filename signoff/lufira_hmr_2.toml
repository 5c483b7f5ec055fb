# Lufira-HMR sign-off, stepping A at 1.000 ns (release 2.3)

include = ["signoff/lufira_hmr_2.limits.toml", "signoff/lufira_hmr.allow.toml"]

# The design is release 2.1's RTL and bench with release 2.3's patches, as copies that make
# writes with their design file. A run of the patched bench on the unmended RTL names
# another design file here.
design = "$design_file"

[vars]
design_file = "build/patched/design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/final/6_final.def"
gds = "build/final/6_final.gds"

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

# The workload runs at the bench's own period of 1.000 ns, which is stepping A's.
[power]
workload = "test=workload"
