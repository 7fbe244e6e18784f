export PLATFORM = asap7
export DESIGN_NAME = bdm_top
export DESIGN_NICKNAME = bdm

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SYNTHESIS RESULT
# Synthesis runs ahead of the flow, which starts from its netlist.
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/bdm_func.sdc
export BDM_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# FLOORPLAN
# DIE_AREA and CORE_AREA come from the outline step (54% of cells and macros).
include $(OUTLINE_FILE)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS_DSP = 16

# CLOCK TREE
# One tree for each clock from its east-edge pin. The SRAM clock pins are sinks
# of the register tree, each behind a leaf buffer of its own, so an SRAM is
# clocked with the registers that drive and capture it. LVT buffers, as for the
# flops: BUFx24 at the root, BUFx12f for the trunk and BUFx8 at the leaves.
# The skew bound of 30 ps keeps the port budgets, which count from the mean
# arrival, and the hold repair small. The upper half of the levels gets double
# spacing, and clock wires stay on M4 and above.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 30 -apply_ndr half -repair_clock_nets

# Hold is repaired at both corners with 6 ps to spare, because flat timing at
# the chip level reads hold inside a block a few ps worse.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
