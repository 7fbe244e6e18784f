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
