# The three-lane derivative: release 1.1's flow settings with the
# derivative's constraints, SRAM rows, grid and scan chains.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/bdm3_func.sdc
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/bdm3/macros.tcl
export PDN_TCL = $(FLOW_DIR)/bdm3/pdn.tcl

# SCAN
# 24 chains on dsp_clk of 1,287 or 1,288 flops, and two on ring_clk of 857
# or 858.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bdm3/scan_stitch.tcl
export POST_CTS_TCL = $(FLOW_DIR)/bdm3/post_cts.tcl
export SCAN_CHAINS_DSP = 24
export SCAN_CHAINS_RING = 2

# CLOCK TREE
# About 31,000 dsp_clk sinks, half as many again as release 1.1, so the
# trunk may also use BUFx16f, as in the 900 MHz grade.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30 -apply_ndr half -repair_clock_nets

# PLACEMENT
# At release 1.1's density of 0.62 the placer spread each lane's channel
# filter and discriminator over its whole band (the discriminator over 100 to
# 170 um east to west), and their adder cones missed the clock by 64 ps at
# placement. At 0.70 each unit keeps 10 to 20% closer and placement meets the
# clock, with the same global-route overflow.
export PLACE_DENSITY = 0.70
