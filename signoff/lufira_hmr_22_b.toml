# Lufira-HMR sign-off, stepping B at 0.962 ns (release 2.2)

# The locked limits serve unchanged. Their core_clk period is the longest allowed, so the
# stepping's own 0.962 ns entry below tightens it, and the port budgets are shares of the period.
include = ["signoff/lufira_hmr_2.limits.toml", "signoff/lufira_hmr.allow.toml"]

# The patched RTL, model and bench are copies that make writes, with their design file
design = "build/release22/design.json"

[files]
synth = "build/release22/build/flow/1_synth.v"
def = "build/release22/eco-B/6_final.def"
gds = "build/release22/eco-B/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lufira_hmr_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lufira_hmr_shift.sdc"]

# functional clock of the stepping
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.962
uncertainty_ns = [0.010, 0.030]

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

# The workload runs at the stepping's 0.962 ns, in place of the bench's own period of 1.000 ns.
[power]
workload = "test=workload +period_ns=0.962"

# Release 2.2 reconnects spare cells and reroutes the changed nets on M2 to M7 of stepping B's last timing ECO round,
# so every cell, fill included, stays where it was, and M8 and M9 with the vias onto them
# carry the power grid unchanged to the last shape.
[frozen]
start = "build/eco/round2/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.2 is a metal-only ECO on stepping B's last timing ECO round of release 2.1: spare cells are reconnected and the changed nets rerouted on M2 to M7, while every cell and fill cell, the ports, pins, outline, clock tree and power grid of release 2.1 are frozen"

# stepping period
[[goal]]
figure = "period_ns"
max = 0.962
