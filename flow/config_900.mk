# The 900 MHz grade: the settings of release 1.1's flow with the grade's own
# constraints and grid.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/bdm_func_900.sdc
export PDN_TCL = $(FLOW_DIR)/pdn_900.tcl

# CLOCK TREE
# Release 1.1's tree, with BUFx16f beside BUFx12f and BUFx8. The tree builder
# took 7 to 10 levels on the grade's placements with BUFx12f at most, and each
# level moved the port-register clocks by about 15 ps against release 1.1's,
# to which the chip's tree is balanced. The stronger buffer gave 7 or 8 levels
# and release 1.1's latency within about 5 ps on both placements tried.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30 -apply_ndr half -repair_clock_nets
