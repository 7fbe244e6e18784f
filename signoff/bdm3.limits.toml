kind = "block"
kit = "asap7"
cells = 306000                 # three lanes: twice the estimate of 153,000 synthesized cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.1
fakeram7_128x64 = 0.5

# CLOCKS
[[timing.clock]]
name = "dsp_clk"                # 850 MHz, as release 1.1
modes = ["func"]
period_ns = 1.176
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
# A rectangle at 1.6 to 1, long side east to west. Its size follows from 54%
# utilization of the three-lane synthesis and joins these limits once fixed.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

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
