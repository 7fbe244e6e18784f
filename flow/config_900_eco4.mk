# Release 1.5: release 1.4's settings, with timing repaired once, on global
# routes, where hold repair may use the platform's delay cells.
include $(dir $(lastword $(MAKEFILE_LIST)))config_900_eco2.mk

# CLOCK TREE
# No repair behind the tree. On placement wires that repair upsized 8,207
# cells and added 1,680 hold buffers in release 1.4's layout, and global
# routing still began at +2.5 ps of setup slack with 83 hold misses.
export BDM_CTS_REPAIR = 0

# GLOBAL ROUTE
# Hold repair keeps 20 ps of setup slack. Unbounded, its delay cells took the
# worst setup slack from +14.6 to +5.6 ps. At 10 ps it put three delay cells
# (181 ps) behind the Wi-Fi stage's load-enable mux, which detailed routing
# then left at +0.3 ps; at 20 ps the routed layout ends at +11.6 ps with the
# same area.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/repair_global_route.tcl
export HOLD_REPAIR_SETUP_MARGIN = 20
