kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.1
fakeram7_128x64 = 0.5

# CLOCKS
[[timing.clock]]
name = "dsp_clk"                # 900 MHz grade
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "chan_*"                # channelizer, west edge
modes = ["func", "shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "lc_*"                  # link controller, east edge
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wifi_in_*"             # Wi-Fi bus from the front end, south edge
modes = ["func", "shift"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wifi_out_*"            # Wi-Fi bus to the baseband, north edge
modes = ["func", "shift"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_in_*"             # register ring, east edge
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"                # scan access, east edge
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"                # scan access in functional mode, held like the link controller
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"                     # clocks and resets
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# OUTLINE
# The 850 MHz outline, 238.464 x 149.040 um, kept so that the grade drops into the same die plan.
[[goal]]
figure = "die_area_um2"
max = 35540.7

[[goal]]
figure = "die_width_um"
min = 238.460
max = 238.468

[[goal]]
figure = "die_height_um"
min = 149.036
max = 149.044

# THROUGHPUT
[[goal]]
figure = "bench_lane_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_rate_switch_cycles"
max = 1900

[[goal]]
figure = "bench_max_dual_switch_cycles"
max = 4037
