# Release 1.3 at 850 MHz: release 1.1's settings with the 900 MHz grade's grid
# and clock tree buffers, in release 1.1's outline.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export PDN_TCL = $(FLOW_DIR)/pdn_900.tcl

# CLOCK TREE
# BUFx24, BUFx16f, BUFx12f and BUFx8. Trial layouts of the repaired function
# built eight levels with each list. With the grade's list (no BUFx24) the
# upper levels' BUFx16f took 44 to 50 ps each under their own input load, and
# the mean dsp_clk port-register insertion came out 9.4 ps after release
# 1.1's at SS (10.3 ps at the chan_ registers); with BUFx24 allowed it was
# 7.8 ps (4.2 to 10.0 ps by interface). Release 1.1's list (BUFx12f and
# BUFx8) built nine levels on ECO 1's function and 13.0 ps.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30 -apply_ndr half -repair_clock_nets

# LOOP MARGIN
# The repair after the tree reads the constraints through flow/loop_margin.tcl,
# which adds 30 ps of setup uncertainty at the loop registers.
export BDM_FUNC_SDC = $(SDC_FILE)
export BDM_SDC = $(FLOW_DIR)/loop_margin.tcl
