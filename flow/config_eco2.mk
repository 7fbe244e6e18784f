# Release 1.3 at 850 MHz: release 1.1's settings with the 900 MHz grade's grid
# and clock tree buffers, in release 1.1's outline.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export PDN_TCL = $(FLOW_DIR)/pdn_900.tcl

# CLOCK TREE
# BUFx16f beside BUFx12f and BUFx8, as in the grade. On a trial layout of ECO
# 1's function, release 1.1's list built nine levels (1,102 buffers, 958 at
# the leaves, against eight, 968 and 820 in release 1.1) and put the mean
# dsp_clk port-register insertion 13.0 ps after release 1.1's at SS; this
# list built eight levels and 10.0 ps.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30 -apply_ndr half -repair_clock_nets

# LOOP MARGIN
# The repair after the tree reads the constraints through flow/loop_margin.tcl,
# which adds 30 ps of setup uncertainty at the loop registers.
export BDM_FUNC_SDC = $(SDC_FILE)
export BDM_SDC = $(FLOW_DIR)/loop_margin.tcl
