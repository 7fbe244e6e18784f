# Release 1.6: release 1.5's settings, with the clock tree built for the
# chip's balance at the port registers (release 1.1's arrival within 10 ps).
include $(dir $(lastword $(MAKEFILE_LIST)))config_900_eco4.mk

# CLOCK TREE
# The gated branches are the deepest of the tree, so the clock gates are
# made LVT before it is built (pre_cts_gates.tcl). The leaf slew is pinned:
# left to the builder, its aim moved from 33.1 to 37.5 ps between two
# netlists of this function, and the port registers with it from +5 to
# +39 ps over release 1.1's at SS. At 30 ps the tree lands about 8 ps early
# at SS, and one BUFx6f between the port and the root (post_cts_root.tcl)
# delays every sink alike by about 13 ps at SS and 8 ps at FF.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts_gates.tcl
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30 -apply_ndr half -repair_clock_nets -max_slew 30
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_root.tcl
export BDM_ROOT_DELAY_CELL = BUFx6f_ASAP7_75t_L
