include = "signoff/bdm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/bdm_top.v"
def = "build/flow/final/bdm_top.def"
gds = "build/flow/final/bdm_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
