include = "signoff/bdm3.limits.toml"
design = "build/bdm3/design.json"
patience = 4

# The three-lane derivative, laid out from the three-lane copy's own
# synthesis in its own die plan.
[files]
synth = "build/bdm3/synth/bdm_top.v"
def = "build/bdm3/final/bdm_top.def"
gds = "build/bdm3/final/bdm_top.gds"

# OUTLINE
# Fixed by the outline step from the derivative's first synthesis (22,412 um2
# of cells and 4,575 um2 of macros at 54%), and never grown.
[[goal]]
figure = "die_width_um"
min = 290.304
max = 290.304

[[goal]]
figure = "die_height_um"
min = 181.440
max = 181.440

[[goal]]
figure = "die_area_um2"
max = 52672.8

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdm3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdm3_shift.sdc"]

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
# The derivative's die plan has no bump map, so the drop is judged at an
# assumed array with release 1.1's pitch, 60.48 um east to west and 50 um
# north to south, with a column of each rail near the west core edge, where
# the six replay SRAMs stand. Its four rows are centred on the die. Each bump
# feeds its M9 strap at three points 6 um apart: 20 bumps a rail.
[power]
# The workload run ends with idle channels, which measure the lane rate. The
# activity for power comes from the traffic before them.
to_ns = "traffic_end_ns"
sources.VDD = [
  ["M9", 10.656, 9.72], ["M9", 10.656, 15.72], ["M9", 10.656, 21.72], ["M9", 10.656, 59.72], ["M9", 10.656, 65.72], ["M9", 10.656, 71.72], ["M9", 10.656, 109.72], ["M9", 10.656, 115.72], ["M9", 10.656, 121.72], ["M9", 10.656, 159.72], ["M9", 10.656, 165.72], ["M9", 10.656, 171.72],
  ["M9", 71.136, 9.72], ["M9", 71.136, 15.72], ["M9", 71.136, 21.72], ["M9", 71.136, 59.72], ["M9", 71.136, 65.72], ["M9", 71.136, 71.72], ["M9", 71.136, 109.72], ["M9", 71.136, 115.72], ["M9", 71.136, 121.72], ["M9", 71.136, 159.72], ["M9", 71.136, 165.72], ["M9", 71.136, 171.72],
  ["M9", 131.616, 9.72], ["M9", 131.616, 15.72], ["M9", 131.616, 21.72], ["M9", 131.616, 59.72], ["M9", 131.616, 65.72], ["M9", 131.616, 71.72], ["M9", 131.616, 109.72], ["M9", 131.616, 115.72], ["M9", 131.616, 121.72], ["M9", 131.616, 159.72], ["M9", 131.616, 165.72], ["M9", 131.616, 171.72],
  ["M9", 192.096, 9.72], ["M9", 192.096, 15.72], ["M9", 192.096, 21.72], ["M9", 192.096, 59.72], ["M9", 192.096, 65.72], ["M9", 192.096, 71.72], ["M9", 192.096, 109.72], ["M9", 192.096, 115.72], ["M9", 192.096, 121.72], ["M9", 192.096, 159.72], ["M9", 192.096, 165.72], ["M9", 192.096, 171.72],
  ["M9", 252.576, 9.72], ["M9", 252.576, 15.72], ["M9", 252.576, 21.72], ["M9", 252.576, 59.72], ["M9", 252.576, 65.72], ["M9", 252.576, 71.72], ["M9", 252.576, 109.72], ["M9", 252.576, 115.72], ["M9", 252.576, 121.72], ["M9", 252.576, 159.72], ["M9", 252.576, 165.72], ["M9", 252.576, 171.72],
]
sources.VSS = [
  ["M9", 27.616, 9.72], ["M9", 27.616, 15.72], ["M9", 27.616, 21.72], ["M9", 27.616, 59.72], ["M9", 27.616, 65.72], ["M9", 27.616, 71.72], ["M9", 27.616, 109.72], ["M9", 27.616, 115.72], ["M9", 27.616, 121.72], ["M9", 27.616, 159.72], ["M9", 27.616, 165.72], ["M9", 27.616, 171.72],
  ["M9", 88.096, 9.72], ["M9", 88.096, 15.72], ["M9", 88.096, 21.72], ["M9", 88.096, 59.72], ["M9", 88.096, 65.72], ["M9", 88.096, 71.72], ["M9", 88.096, 109.72], ["M9", 88.096, 115.72], ["M9", 88.096, 121.72], ["M9", 88.096, 159.72], ["M9", 88.096, 165.72], ["M9", 88.096, 171.72],
  ["M9", 148.576, 9.72], ["M9", 148.576, 15.72], ["M9", 148.576, 21.72], ["M9", 148.576, 59.72], ["M9", 148.576, 65.72], ["M9", 148.576, 71.72], ["M9", 148.576, 109.72], ["M9", 148.576, 115.72], ["M9", 148.576, 121.72], ["M9", 148.576, 159.72], ["M9", 148.576, 165.72], ["M9", 148.576, 171.72],
  ["M9", 209.056, 9.72], ["M9", 209.056, 15.72], ["M9", 209.056, 21.72], ["M9", 209.056, 59.72], ["M9", 209.056, 65.72], ["M9", 209.056, 71.72], ["M9", 209.056, 109.72], ["M9", 209.056, 115.72], ["M9", 209.056, 121.72], ["M9", 209.056, 159.72], ["M9", 209.056, 165.72], ["M9", 209.056, 171.72],
  ["M9", 269.536, 9.72], ["M9", 269.536, 15.72], ["M9", 269.536, 21.72], ["M9", 269.536, 59.72], ["M9", 269.536, 65.72], ["M9", 269.536, 71.72], ["M9", 269.536, 109.72], ["M9", 269.536, 115.72], ["M9", 269.536, 121.72], ["M9", 269.536, 159.72], ["M9", 269.536, 165.72], ["M9", 269.536, 171.72],
]
