# Units are ps and fF.

# CLOCKS
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# TEST MODE
# This mode times the shift itself, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The functional ports keep their functional budgets, so that shift-mode
# timing leaves no endpoint unconstrained.
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set ring_outside [at_mean_arrival ring_clk]

# Channelizer, west edge
set_input_delay {*}$dsp_outside -max 530 [get_ports {chan_valid* chan_data* chan_tag*}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {chan_valid* chan_data* chan_tag*}]
set_output_delay {*}$dsp_outside -max 530 [get_ports chan_ready*]
set_output_delay {*}$dsp_outside -min 0 [get_ports chan_ready*]

# Link controller, east edge
set_input_delay {*}$dsp_outside -max 470 [get_ports lc_ready]
set_input_delay {*}$dsp_outside -min 0 [get_ports lc_ready]
set_output_delay {*}$dsp_outside -max 470 [get_ports {lc_valid lc_tag* lc_bits* lc_count* lc_soft* lc_status*}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {lc_valid lc_tag* lc_bits* lc_count* lc_soft* lc_status*}]

# Wi-Fi bus, in on the south edge and out on the north edge
set_input_delay {*}$dsp_outside -max 640 [get_ports wifi_in_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports wifi_in_*]
set_output_delay {*}$dsp_outside -max 590 [get_ports wifi_out_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports wifi_out_*]

# Configuration ring, east edge
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan access, east edge. Chains 0 to 23 shift on dsp_clk and chains 24 and
# 25 on ring_clk.
set dsp_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$dsp_outside -max 4000 $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_in
set_output_delay {*}$dsp_outside -max 4000 $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[24] scan_in[25]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[24] scan_in[25]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[24] scan_out[25]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[24] scan_out[25]}]

# RESETS
# The reset ports are asynchronous and land only in the two-flop reset
# synchronizers. Each wire is bounded to one period of its domain clock.
set_max_delay -ignore_clock_latency -from [get_ports dsp_rst_n] 10000
# No hold check, because the synchronizer takes the change at either edge.
set_false_path -hold -from [get_ports dsp_rst_n]
# Bounded to one ring_clk period, as above.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
# No hold check, as above.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# dsp_clk and ring_clk are asynchronous. Every crossing lands in a two-flop
# synchronizer or is qualified by one (static context fields, the status
# holding register), so only the skew between its bits matters: the wires are
# bounded to one functional dsp_clk period, as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk] 1176
# No hold check across asynchronous clocks, since no edge relation exists.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
# The stopped bits and status handshake back to the ring, bounded as above.
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ring_clk] 1176
# No hold check across asynchronous clocks, as above.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ring_clk]

# PATH GROUPS
# The Viterbi add-compare-select recurrence is held to its own slack margin.
group_path -name acs -to [get_pins -hierarchical *path_metric*/D]
# The NCO phase update is held to the same margin.
group_path -name nco -to [get_pins -hierarchical *nco_phase*/D]
