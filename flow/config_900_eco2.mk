# Release 1.3 as the 900 MHz grade: the grade's settings, with the loop margin
# for repair of the 850 MHz layout (flow/config_eco2.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))config_900.mk

export BDM_FUNC_SDC = $(SDC_FILE)
export BDM_SDC = $(FLOW_DIR)/loop_margin.tcl
