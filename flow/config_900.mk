# The 900 MHz grade: the settings of release 1.1's flow with the grade's own
# constraints and grid.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/bdm_func_900.sdc
export PDN_TCL = $(FLOW_DIR)/pdn_900.tcl
