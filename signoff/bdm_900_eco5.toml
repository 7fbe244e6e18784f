include = "signoff/bdm_900.limits.toml"
design = "build/eco5/design_900.json"
patience = 3

# Release 1.6 as the 900 MHz grade: the fourth lane repair (ECO 5) laid out
# afresh at 1.111 ns in release 1.1's outline (layout E5G1). The grade's
# timing ECO runs on it as on earlier layouts, and swaps no cell, because the
# router's timer with the multi-input switching delay reads E5G1 at +19.91 ps.
# signoff/bdm_eco5.toml judges the same database at 850 MHz.
[files]
synth = "build/e5g/synth/bdm_top.v"
def = "build/e5g-eco1/final/bdm_top.def"
gds = "build/e5g-eco1/final/bdm_top.gds"

# DROP-IN ABSTRACT
# The timing ECO swapped no cell, so the database is E5G1 as routed, and it is
# held to release 1.1's abstract as at 850 MHz (signoff/bdm_eco5.toml).
[frozen]
start = "build/eco1/final/bdm_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of release 1.1's block that drops into the same die plan, so its abstract must not change"

# CLOCK BALANCE
# The chip's tree is balanced to release 1.1's mean dsp_clk arrival at the
# port registers (259.6 ps at SS and 156.8 ps at FF), so the grade keeps it
# within 10 ps.
[[goal]]
figure = "clock_arrival_dsp_clk_func_SS_ns"
min = 0.2496
max = 0.2696

[[goal]]
figure = "clock_arrival_dsp_clk_func_FF_ns"
min = 0.1468
max = 0.1668

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdm_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdm_shift_900.sdc"]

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
# The workload run ends with idle channels, which measure the lane rate. The
# activity for power comes from the traffic before them.
to_ns = "traffic_end_ns"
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
