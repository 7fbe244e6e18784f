include = "signoff/bdm.limits.toml"
design = "build/eco1/design.json"
patience = 3

# The ECO layout: release 1.0's routed database with the new soft-value
# saturation, proved against the synthesized patched copy.
[files]
synth = "build/eco1/synth/bdm_top.v"
def = "build/eco1/final/bdm_top.def"
gds = "build/eco1/final/bdm_top.gds"

[frozen]
start = "build/flow/final/bdm_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the release 1.0 layout: new gates go into free sites, and no start cell, pin or clock buffer moves"

# ECO TARGETS
# Three gates for each of the six soft values, joined to the value's eight
# register inputs and to three new nets (doc/eco_soft_range.rst).
[[goal]]
figure = "cells_added"
min = 18
max = 18

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 66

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
to = ["u_dsp_reset.sync_meta"]
modes = ["func"]
reason = "the demodulator reset port into its two-flop synchronizer; assertion and release are both synchronized"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_meta"]
modes = ["func"]
reason = "the ring reset port into its two-flop synchronizer; assertion and release are both synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.g_ctx[*].phase_reg", "u_cfg_ring.stopped_dsp", "u_cfg_ring.drops_request", "u_cfg_ring.drops_ack"]
reason = "context enables into dsp_clk, stopped bits back to the ring, and the toggles of the drop-count handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.drops_hold"]
to = ["u_cfg_ring.drops_snapshot"]
reason = "the drop counts are held on dsp_clk and taken by the ring only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.g_ctx[*].field_reg", "u_cfg_ring.coef_reg"]
reason = "context fields and coefficients change only while the contexts that read them are stopped, and the lanes use them only under the synchronized enables"

# POWER
# The chip's bumps are not known here. The drop is judged at an assumed array of
# 12 bumps a rail, 60.48 um apart east to west and 50 um north to south, each
# feeding its M9 strap at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 30.816, 19.0], ["M9", 30.816, 25.0], ["M9", 30.816, 31.0], ["M9", 30.816, 69.0], ["M9", 30.816, 75.0], ["M9", 30.816, 81.0], ["M9", 30.816, 119.0], ["M9", 30.816, 125.0], ["M9", 30.816, 131.0],
  ["M9", 91.296, 19.0], ["M9", 91.296, 25.0], ["M9", 91.296, 31.0], ["M9", 91.296, 69.0], ["M9", 91.296, 75.0], ["M9", 91.296, 81.0], ["M9", 91.296, 119.0], ["M9", 91.296, 125.0], ["M9", 91.296, 131.0],
  ["M9", 151.776, 19.0], ["M9", 151.776, 25.0], ["M9", 151.776, 31.0], ["M9", 151.776, 69.0], ["M9", 151.776, 75.0], ["M9", 151.776, 81.0], ["M9", 151.776, 119.0], ["M9", 151.776, 125.0], ["M9", 151.776, 131.0],
  ["M9", 212.256, 19.0], ["M9", 212.256, 25.0], ["M9", 212.256, 31.0], ["M9", 212.256, 69.0], ["M9", 212.256, 75.0], ["M9", 212.256, 81.0], ["M9", 212.256, 119.0], ["M9", 212.256, 125.0], ["M9", 212.256, 131.0],
]
sources.VSS = [
  ["M9", 47.776, 19.0], ["M9", 47.776, 25.0], ["M9", 47.776, 31.0], ["M9", 47.776, 69.0], ["M9", 47.776, 75.0], ["M9", 47.776, 81.0], ["M9", 47.776, 119.0], ["M9", 47.776, 125.0], ["M9", 47.776, 131.0],
  ["M9", 108.256, 19.0], ["M9", 108.256, 25.0], ["M9", 108.256, 31.0], ["M9", 108.256, 69.0], ["M9", 108.256, 75.0], ["M9", 108.256, 81.0], ["M9", 108.256, 119.0], ["M9", 108.256, 125.0], ["M9", 108.256, 131.0],
  ["M9", 168.736, 19.0], ["M9", 168.736, 25.0], ["M9", 168.736, 31.0], ["M9", 168.736, 69.0], ["M9", 168.736, 75.0], ["M9", 168.736, 81.0], ["M9", 168.736, 119.0], ["M9", 168.736, 125.0], ["M9", 168.736, 131.0],
  ["M9", 229.216, 19.0], ["M9", 229.216, 25.0], ["M9", 229.216, 31.0], ["M9", 229.216, 69.0], ["M9", 229.216, 75.0], ["M9", 229.216, 81.0], ["M9", 229.216, 119.0], ["M9", 229.216, 125.0], ["M9", 229.216, 131.0],
]
