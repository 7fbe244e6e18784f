# Flow targets: synth, floorplan, place, cts, route, gds. Each stage runs again
# only when the content of its inputs or its settings has changed.

FLOW_BUILD := $(BUILD)/flow
NUM_LANES ?= 2
DESIGN_TOP := bdm_top

# RTL_DIR may name an export of a committed RTL tree (git archive), so that a
# run repeats while the working tree changes.
RTL_DIR ?= rtl
RTL_SOURCES = $(RTL_DIR)/bdm_pkg.sv $(sort $(filter-out $(RTL_DIR)/bdm_pkg.sv,$(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/lane/*.sv)))
NETLIST := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v

# A grade may give its own constraints, settings, grid and outline.
FUNC_SDC ?= constraints/bdm_func.sdc
FLOW_CONFIG ?= flow/config.mk
PDN_SCRIPT ?= flow/pdn.tcl
DERIVED_OUTLINE := $(FLOW_BUILD)/outline.mk
OUTLINE ?= $(DERIVED_OUTLINE)
STAMPS := $(FLOW_BUILD)/stamps
FLOORPLAN_HOOKS = flow/common.tcl flow/post_floorplan.tcl flow/scan_replace.tcl flow/check_sdc.tcl flow/pins.tcl flow/macros.tcl flow/check_macros.tcl flow/regions.tcl $(PDN_SCRIPT) flow/check_supply.tcl
PLACE_HOOKS = flow/common.tcl flow/scan_stitch.tcl flow/pre_detail_place.tcl flow/post_place.tcl flow/check_supply.tcl flow/check_endpoints.tcl flow/report_paths.tcl
CTS_HOOKS ?= flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl
GROUTE_HOOKS ?= flow/pre_global_route.tcl

ORFS_RESULTS = $(abspath $(FLOW_BUILD)/orfs)/results/asap7/bdm/base
ORFS_REPORTS = $(abspath $(FLOW_BUILD)/orfs)/reports/asap7/bdm/base
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*
# The flow's own make must run its steps in order, also under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
       OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) \
       SYNTH_NETLIST=$(abspath $(NETLIST)) OUTLINE_FILE=$(abspath $(OUTLINE)) \
       DONT_USE_CELLS='$(ORFS_DONT_USE)'

.PHONY: synth floorplan place cts groute route gds floorplan-check wifi-pin-order layout-images route-image stage-report floorplan-check-final early equiv flow-ci FORCE

# A stamp holds the sums of a stage's inputs and its settings. It is rewritten
# only when they change, so make reruns a stage only on a change of content.
# $(1) stamp, $(2) input files, $(3) settings
define content_stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# SYNTHESIS
$(eval $(call content_stamp,synth,$(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT),NUM_LANES=$(NUM_LANES)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT))))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(dir $@)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_PARAMS="NUM_LANES=$(NUM_LANES)" SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(FLOW_BUILD)/synth/reports \
	$(SYNTH_RUN) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }

synth: $(NETLIST)

# OUTLINE
# Derived from the synthesized area unless a grade gives its outline.
ifeq ($(OUTLINE),$(DERIVED_OUTLINE))
$(eval $(call content_stamp,outline,$(NETLIST) flow/outline.tcl,))

$(OUTLINE): $(STAMPS)/outline
	NETLIST=$(NETLIST) DESIGN_NAME=$(DESIGN_TOP) OUTLINE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(LAYOUT_RUN) flow/outline.tcl > $(FLOW_BUILD)/outline.log 2>&1 || { tail -20 $(FLOW_BUILD)/outline.log; exit 1; }
	@tail -1 $@
endif

# FLOORPLAN
$(eval $(call content_stamp,floorplan,$(NETLIST) $(OUTLINE) $(FUNC_SDC) $(FLOW_CONFIG) $(FLOORPLAN_HOOKS),$(ORFS_DONT_USE)))

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# PLACEMENT
$(eval $(call content_stamp,place,$(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) $(PLACE_HOOKS),))

$(ORFS_RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place
	@mkdir -p $(FLOW_BUILD)/place
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$(FLOW_BUILD)/place/$(DESIGN_TOP).def \
	$(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_BUILD)/place/write_def.log 2>&1
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb NETLIST_FILE=$(FLOW_BUILD)/place/$(DESIGN_TOP).v \
	EQUIV_NETLIST_FILE=$(FLOW_BUILD)/place/$(DESIGN_TOP)_noscan.v \
	$(LAYOUT_RUN) flow/write_netlist.tcl > $(FLOW_BUILD)/place/write_netlist.log 2>&1
	cp $(ORFS_REPORTS)/3_place_paths.rpt $(FLOW_BUILD)/place/

place: $(ORFS_RESULTS)/3_place.odb

# CLOCK TREE, ROUTING, GDS
$(eval $(call content_stamp,cts,$(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc $(FLOW_CONFIG) $(CTS_HOOKS) $(FUNC_SDC),))

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

cts: $(ORFS_RESULTS)/4_cts.odb

# Global routing alone, to judge congestion and timing before detailed routing.
$(eval $(call content_stamp,groute,$(ORFS_RESULTS)/4_cts.odb $(FLOW_CONFIG) $(GROUTE_HOOKS),))

$(ORFS_RESULTS)/5_1_grt.odb: $(STAMPS)/groute
	$(ORFS) do-5_1_grt

groute: $(ORFS_RESULTS)/5_1_grt.odb

# Detailed routing and filler cells start from the saved global routes.
$(eval $(call content_stamp,route,$(ORFS_RESULTS)/5_1_grt.odb $(FLOW_CONFIG),))

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ORFS_RESULTS)/5_route.odb

$(eval $(call content_stamp,gds,$(ORFS_RESULTS)/5_route.odb $(FLOW_CONFIG) flow/pre_final_report.tcl,))

$(ORFS_RESULTS)/6_final.gds: $(STAMPS)/gds
	$(ORFS) do-finish do-gds
	@mkdir -p $(FLOW_BUILD)/final
	ODB_FILE=$(ORFS_RESULTS)/6_final.odb DEF_FILE=$(FLOW_BUILD)/final/$(DESIGN_TOP).def \
	$(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_BUILD)/final/write_def.log 2>&1
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/final/$(DESIGN_TOP).gds

gds: $(ORFS_RESULTS)/6_final.gds

# EQUIVALENCE
# The placed netlist, scan held off, against the RTL it was made from.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

equiv: $(ORFS_RESULTS)/3_place.odb
	EQUIV_DIR=$(FLOW_BUILD)/equiv EQUIV_NETLIST=$(FLOW_BUILD)/place/$(DESIGN_TOP)_noscan.v \
	EQUIV_TOP=$(DESIGN_TOP) EQUIV_PARAMS="NUM_LANES=$(NUM_LANES)" EQUIV_SOURCES="$(RTL_SOURCES)" \
	EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_HINTS=$(FLOW_BUILD)/synth/reports/stages \
	$(EQUIV_RUN)

# LAYOUT PICTURES
layout-images: $(ORFS_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_BUILD)/images
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/place/$(DESIGN_TOP).def RESOLUTION=0.25 \
	PLACEMENT_IMAGE=$(abspath $(FLOW_BUILD)/images/place.png) CONGESTION_IMAGE=$(abspath $(FLOW_BUILD)/images/rudy.png) \
	openroad -no_splash -exit flow/layout_image.tcl > $(FLOW_BUILD)/images/image.log 2>&1 \
	|| { tail -5 $(FLOW_BUILD)/images/image.log; exit 1; }
	convert $(FLOW_BUILD)/images/place.png -resize 560x -colors 16 $(FLOW_BUILD)/images/place_small.png

route-image: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(FLOW_BUILD)/images
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/final/$(DESIGN_TOP).def RESOLUTION=0.25 \
	ROUTE_IMAGE=$(abspath $(FLOW_BUILD)/images/route.png) \
	openroad -no_splash -exit flow/route_image.tcl > $(FLOW_BUILD)/images/route_image.log 2>&1 \
	|| { tail -5 $(FLOW_BUILD)/images/route_image.log; exit 1; }
	convert $(FLOW_BUILD)/images/route.png -resize 560x -colors 32 $(FLOW_BUILD)/images/route_small.png

# CONTINUOUS INTEGRATION
# Synthesis, floorplan and placement through detailed placement. The hooks stop
# the flow on an illegal macro, an unconnected supply, a constraint that
# matches nothing or an unconstrained endpoint.
flow-ci: $(ORFS_RESULTS)/3_place.odb
	@grep -h -E '^(wns|tns) ' $(FLOW_BUILD)/place/3_place_paths.rpt

# CHECKS OF THE PLACED LAYOUT
floorplan-check: $(ORFS_RESULTS)/3_place.odb
	DEF=$(FLOW_BUILD)/place/$(DESIGN_TOP).def ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/place/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(FLOW_BUILD)/place/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(FLOW_BUILD)/place/floorplan_check.log && [ $$status -eq 0 ]

# The same check on the routed layout, whose chains were ordered again after
# the clock tree.
floorplan-check-final: $(ORFS_RESULTS)/6_final.gds
	DEF=$(FLOW_BUILD)/final/$(DESIGN_TOP).def ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/final/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(FLOW_BUILD)/final/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(FLOW_BUILD)/final/floorplan_check.log && [ $$status -eq 0 ]

# The pin order for chip integration is regenerated from the placed layout
# whenever the outline or the pins move, and committed.
wifi-pin-order: $(ORFS_RESULTS)/3_place.odb
	DEF=$(FLOW_BUILD)/place/$(DESIGN_TOP).def ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit flow/wifi_pin_order.tcl > $(FLOW_BUILD)/place/wifi_pin_order.log 2>&1 \
	|| { tail -5 $(FLOW_BUILD)/place/wifi_pin_order.log; exit 1; }

# Six timing sessions (two modes at three corners), each on one core.
EARLY_JOBS ?= 6

EARLY_CONFIG ?= signoff/bdm.toml
EARLY_OUT ?= $(BUILD)/signoff/early

early: $(ORFS_RESULTS)/3_place.odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_BUILD)/place/$(DESIGN_TOP).def -j $(EARLY_JOBS) --out $(EARLY_OUT)

# FIGURES OF A SAVED STAGE
# make stage-report STAGE=5_1_grt writes $(FLOW_BUILD)/reports/5_1_grt.txt
STAGE ?= 5_1_grt
stage-report:
	@mkdir -p $(FLOW_BUILD)/reports
	$(ORFS) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) RUN_LOG_NAME_STEM=stage_$(STAGE) \
	STAGE=$(STAGE) STAGE_REPORT=$(abspath $(FLOW_BUILD)/reports/$(STAGE).txt) > /dev/null
	@cat $(FLOW_BUILD)/reports/$(STAGE).txt
