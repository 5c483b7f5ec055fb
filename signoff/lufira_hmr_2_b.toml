# Lufira-HMR sign-off, stepping B at 0.962 ns (release 2.3)

# The locked limits serve unchanged. Their core_clk period is the longest allowed, so the
# stepping's own 0.962 ns entry below tightens it, and the port budgets are shares of the period.
include = ["signoff/lufira_hmr_2.limits.toml", "signoff/lufira_hmr.allow.toml"]

# The design is release 2.1's RTL and bench with release 2.3's patches, as copies that make
# writes with their design file. A run of the patched bench on the unmended RTL names
# another design file here.
design = "$design_file"

[vars]
design_file = "build/patched/design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/eco/round2/6_final.def"
gds = "build/eco/round2/6_final.gds"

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

# Stepping B is a timing ECO in rounds on stepping A's routed final database, which may only
# size, change the Vt of and buffer logic. M8 and M9 and the vias onto them carry nothing
# but the power grid, so they must be unchanged to the last shape.
[frozen]
start = "build/final/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "stepping B is a timing ECO on stepping A's routed final database, spares included, whose RTL, floorplan, macros, pins, power grid, outline and flops are frozen"

# stepping period
[[goal]]
figure = "period_ns"
max = 0.962

# cells resized, changed in Vt, added, moved or removed by stepping B's rounds, against
# stepping A's own cells
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 5.0
