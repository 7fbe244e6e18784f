# The 900 MHz grade: the settings of release 1.1's flow with the grade's own
# constraints and grid.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/bdm_func_900.sdc
export PDN_TCL = $(FLOW_DIR)/pdn_900.tcl

# CLOCK TREE
# Release 1.1's tree, with sink clusters at most 30 um across. Left free, the
# grade's placement gave wider leaf clusters, 778 leaves against 820, a ninth
# level and port-register clocks 17 ps later at SS than release 1.1's, which
# the chip's tree is balanced to.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30 -apply_ndr half -repair_clock_nets -sink_clustering_max_diameter 30
