# Views for chip integration, written from a routed database into HANDOFF_DIR.
# HANDOFF_RUN names the run that made the database (R4, say) in the manifest,
# and HANDOFF_RELEASE the release that the views belong to.
# This file uses the paths of flow/flow.mk, flow/eco.mk and flow/grade900.mk,
# so it is read after them.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(ORFS_RESULTS)/6_final.odb
HANDOFF_RUN ?=
HANDOFF_RELEASE ?= 1.0
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DEF = $(basename $(HANDOFF_ODB)).def
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The project's constraints of each mode are constraints/bdm_MODE.sdc, or
# bdm_MODE_900.sdc for the 900 MHz grade.
HANDOFF_SDC_SUFFIX ?=
handoff_project_sdc = constraints/bdm_$(1)$(HANDOFF_SDC_SUFFIX).sdc
HANDOFF_PROJECT_SDCS = $(call handoff_project_sdc,func) $(call handoff_project_sdc,shift)

# An abstract that this one must equal, below the writer's stamp, for a grade
# that drops into the same die plan.
HANDOFF_REFERENCE_LEF ?=

# Modes and corners of the constraints and timing views. The functional views
# keep their first names, bdm_top_ss.lib and so on.
HANDOFF_CASES := func_ss func_tt func_ff shift_ss shift_ff
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_lib_name = bdm_top_$(patsubst func_%,%,$(1)).lib
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Read-back of the SDC against the project's constraints, in ps. Each port
# delay is written to 0.001 ps.
HANDOFF_SDC_TOLERANCE := 0.01
# Views against flat timing, in ps: tables, and least periods (see
# flow/check_view_timing.tcl).
HANDOFF_VIEW_TOLERANCE := 1.0
HANDOFF_PERIOD_TOLERANCE := 20
HANDOFF_PROBES := chan_data[0]:dsp_clk lc_valid:dsp_clk scan_in[0]:dsp_clk scan_out[0]:dsp_clk \
                  ring_in_frame:ring_clk ring_out_frame:ring_clk

HANDOFF_LAYOUT_VIEWS = $(HANDOFF_DIR)/bdm_top.lef $(HANDOFF_DIR)/bdm_top.v $(HANDOFF_DIR)/bdm_top.spef
HANDOFF_SDCS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/bdm_$(case).sdc)
HANDOFF_TIMING_VIEWS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(call handoff_lib_name,$(case)))
HANDOFF_CHECKS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/readback_$(case).log) \
                 $(foreach case,$(HANDOFF_FLAT_CASES),$(HANDOFF_WORK)/view_timing_$(case).log $(HANDOFF_WORK)/view_ports_$(case).log) \
                 $(HANDOFF_WORK)/check.log \
                 $(if $(HANDOFF_REFERENCE_LEF),$(HANDOFF_WORK)/abstract.log) \
                 $(if $(HANDOFF_SWITCHING_CHECK),$(HANDOFF_WORK)/switching_delay.txt)
HANDOFF_FILES = bdm_top.gds bdm_top.lef bdm_top.v bdm_top.spef $(notdir $(HANDOFF_TIMING_VIEWS)) \
                $(notdir $(HANDOFF_SDCS)) wifi_pin_order.csv
HANDOFF_SOURCES = flow/handoff.mk flow/write_views.tcl $(LAYOUT_VIEW_SETTINGS) flow/write_timing_view.tcl flow/handoff_sdc.tcl flow/check_handoff_sdc.tcl \
                  flow/check_view_timing.tcl flow/check_view_ports.tcl flow/check_views.tcl flow/liberty_arcs.tcl \
                  $(HANDOFF_PROJECT_SDCS) flow/wifi_pin_order.csv $(if $(HANDOFF_REFERENCE_LEF),flow/check_abstract.tcl)

# One corner's cell libraries, LVT first for its time unit, then the SRAMs.
HANDOFF_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                      SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
handoff_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,$(HANDOFF_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group)))) \
               $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
HANDOFF_LEFS = TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               CELL_LEFS="$(foreach vt,L SL R,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef $(HANDOFF_PLATFORM)/lef/fakeram7_128x64.lef"

# $(1) log, $(2) line that ends a passing check
handoff_verdict = status=$$?; grep -E '^(PASS|FAIL|apart|compared) |^[a-z][a-z -]*: |^(figure|read-back) | view \(|CHECK (PASSED|FAILED)' $(1).new; \
                  grep -q '^$(2)' $(1).new && [ $$status -eq 0 ] && mv $(1).new $(1)
handoff_comma := ,

# RELEASES
# make handoff writes release 1.1's views from the ECO database and the 900 MHz
# grade's (release 1.2.2) from the routed database of the grade's timing ECO,
# each with its own constraints. handoff-views writes one set, from the
# variables above. The grade's abstract is held to release 1.1's, so it waits
# for that abstract. The grade's set is also timed with the router's
# multi-input switching delay (make handoff-switching-delay), whose worst
# slacks may not be negative. Release 1.2's set, from the grade's database
# before the ECO (HANDOFF_900_ODB=$(G900_RESULTS)/6_final.odb and
# HANDOFF_900_RELEASE=1.2), fails that check at -6.00 ps, and is written as
# before with HANDOFF_900_SWITCHING_CHECK empty.
HANDOFF_900_DIR ?= $(BUILD)/handoff-900
HANDOFF_900_ODB ?= $(G900_ECO_RESULTS)/6_final.odb
HANDOFF_900_RUN ?=
HANDOFF_900_RELEASE ?= 1.2.2
HANDOFF_900_VIEW_WRITER ?= router
HANDOFF_900_SWITCHING_CHECK ?= 1
HANDOFF_900 = HANDOFF_DIR=$(HANDOFF_900_DIR) HANDOFF_ODB=$(HANDOFF_900_ODB) HANDOFF_RUN='$(HANDOFF_900_RUN)' \
              HANDOFF_RELEASE=$(HANDOFF_900_RELEASE) HANDOFF_SDC_SUFFIX=_900 HANDOFF_REFERENCE_LEF=$(HANDOFF_DIR)/bdm_top.lef \
              HANDOFF_VIEW_WRITER=$(HANDOFF_900_VIEW_WRITER) HANDOFF_SWITCHING_CHECK=$(HANDOFF_900_SWITCHING_CHECK)

# Release 1.3 is laid out once, closed at the grade's clock: build/handoff-1.3
# holds the views at 850 MHz from that database, and build/handoff-1.3-900 the
# grade's from the same database after its timing ECO. Both abstracts are held
# to release 1.1's, and both sets are timed with the router's multi-input
# switching delay.
HANDOFF_13_DIR ?= $(BUILD)/handoff-1.3
HANDOFF_13_900_DIR ?= $(BUILD)/handoff-1.3-900
HANDOFF_13_ODB ?= $(E2G_RESULTS)/6_final.odb
HANDOFF_13_900_ODB ?= $(E2G_ECO_RESULTS)/6_final.odb
HANDOFF_13_RUN ?=
HANDOFF_13_900_RUN ?=
HANDOFF_13_COMMON = HANDOFF_RELEASE=1.3 HANDOFF_REFERENCE_LEF=$(HANDOFF_DIR)/bdm_top.lef \
                    HANDOFF_VIEW_WRITER=router HANDOFF_SWITCHING_CHECK=1

# Release 1.4 is laid out once in the same way (layout E3G1): build/handoff-1.4
# holds the views at 850 MHz from that database, and build/handoff-1.4-900 the
# grade's from the same database after its timing ECO.
HANDOFF_14_DIR ?= $(BUILD)/handoff-1.4
HANDOFF_14_900_DIR ?= $(BUILD)/handoff-1.4-900
HANDOFF_14_ODB ?= $(E3G_RESULTS)/6_final.odb
HANDOFF_14_900_ODB ?= $(E3G_ECO_RESULTS)/6_final.odb
HANDOFF_14_RUN ?=
HANDOFF_14_900_RUN ?=
HANDOFF_14_COMMON = HANDOFF_RELEASE=1.4 HANDOFF_REFERENCE_LEF=$(HANDOFF_DIR)/bdm_top.lef \
                    HANDOFF_VIEW_WRITER=router HANDOFF_SWITCHING_CHECK=1

# Release 1.5 is the grade's timing ECO of layout E4G1 (E4G1-V) at both clocks:
# without its 24 SLVT swaps the router's timer with the switching delay reads
# E4G1 below zero at 850 MHz too. build/handoff-1.5 holds the views at 850 MHz
# and build/handoff-1.5-900 those at 900 MHz, both from that database.
HANDOFF_15_DIR ?= $(BUILD)/handoff-1.5
HANDOFF_15_900_DIR ?= $(BUILD)/handoff-1.5-900
HANDOFF_15_ODB ?= $(E4G_ECO_RESULTS)/6_final.odb
HANDOFF_15_900_ODB ?= $(E4G_ECO_RESULTS)/6_final.odb
HANDOFF_15_RUN ?=
HANDOFF_15_900_RUN ?=
HANDOFF_15_COMMON = HANDOFF_RELEASE=1.5 HANDOFF_REFERENCE_LEF=$(HANDOFF_DIR)/bdm_top.lef \
                    HANDOFF_VIEW_WRITER=router HANDOFF_SWITCHING_CHECK=1

# Release 1.6 is laid out in the same way (layout E5G1) and, like release 1.5,
# serves both clocks from the grade's timing ECO of that layout.
HANDOFF_16_DIR ?= $(BUILD)/handoff-1.6
HANDOFF_16_900_DIR ?= $(BUILD)/handoff-1.6-900
HANDOFF_16_ODB ?= $(E5G_ECO_RESULTS)/6_final.odb
HANDOFF_16_900_ODB ?= $(E5G_ECO_RESULTS)/6_final.odb
HANDOFF_16_RUN ?=
HANDOFF_16_900_RUN ?=
HANDOFF_16_COMMON = HANDOFF_RELEASE=1.6 HANDOFF_REFERENCE_LEF=$(HANDOFF_DIR)/bdm_top.lef \
                    HANDOFF_VIEW_WRITER=router HANDOFF_SWITCHING_CHECK=1

.PHONY: handoff handoff-views handoff-900 handoff-1.3 handoff-1.4 handoff-1.5 handoff-1.6

handoff: handoff-views handoff-900 handoff-1.6

handoff-1.6: $(HANDOFF_DIR)/bdm_top.lef
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_16_DIR) HANDOFF_ODB=$(HANDOFF_16_ODB) \
	  HANDOFF_RUN='$(HANDOFF_16_RUN)' $(HANDOFF_16_COMMON)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_16_900_DIR) HANDOFF_ODB=$(HANDOFF_16_900_ODB) \
	  HANDOFF_RUN='$(HANDOFF_16_900_RUN)' HANDOFF_SDC_SUFFIX=_900 $(HANDOFF_16_COMMON)

handoff-1.5: $(HANDOFF_DIR)/bdm_top.lef
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_15_DIR) HANDOFF_ODB=$(HANDOFF_15_ODB) \
	  HANDOFF_RUN='$(HANDOFF_15_RUN)' $(HANDOFF_15_COMMON)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_15_900_DIR) HANDOFF_ODB=$(HANDOFF_15_900_ODB) \
	  HANDOFF_RUN='$(HANDOFF_15_900_RUN)' HANDOFF_SDC_SUFFIX=_900 $(HANDOFF_15_COMMON)

handoff-1.4: $(HANDOFF_DIR)/bdm_top.lef
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_14_DIR) HANDOFF_ODB=$(HANDOFF_14_ODB) \
	  HANDOFF_RUN='$(HANDOFF_14_RUN)' $(HANDOFF_14_COMMON)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_14_900_DIR) HANDOFF_ODB=$(HANDOFF_14_900_ODB) \
	  HANDOFF_RUN='$(HANDOFF_14_900_RUN)' HANDOFF_SDC_SUFFIX=_900 $(HANDOFF_14_COMMON)

handoff-1.3: $(HANDOFF_DIR)/bdm_top.lef
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_13_DIR) HANDOFF_ODB=$(HANDOFF_13_ODB) \
	  HANDOFF_RUN='$(HANDOFF_13_RUN)' $(HANDOFF_13_COMMON)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_13_900_DIR) HANDOFF_ODB=$(HANDOFF_13_900_ODB) \
	  HANDOFF_RUN='$(HANDOFF_13_900_RUN)' HANDOFF_SDC_SUFFIX=_900 $(HANDOFF_13_COMMON)

handoff-views: $(HANDOFF_DIR)/MANIFEST

handoff-900: $(HANDOFF_DIR)/bdm_top.lef
	$(MAKE) --no-print-directory handoff-views $(HANDOFF_900)

# GDS
# The flow's own GDS of the same run, as sign-off reads it.
$(HANDOFF_DIR)/bdm_top.gds: $(HANDOFF_ODB)
	@mkdir -p $(HANDOFF_DIR)
	cp $(basename $(HANDOFF_ODB)).gds $@

# ABSTRACT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_ODB) flow/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES= RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	LEF_FILE=$(HANDOFF_DIR)/bdm_top.lef NETLIST_FILE=$(HANDOFF_DIR)/bdm_top.v SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	$(LAYOUT_RUN) flow/write_views.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	|| { rm -f $(HANDOFF_LAYOUT_VIEWS); tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

# CONSTRAINTS
# The project's SDC sources the sign-off command's helper, which measures the
# tree to place the port budgets. OpenROAD applies it to the routed layout at
# one corner, and the hand-off SDC takes the same budgets as plain numbers.
# The session also records every port's slack for the read-back.
$(HANDOFF_DIR)/bdm_%.sdc: $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_DIR)/bdm_top.spef $(HANDOFF_PROJECT_SDCS) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_LEFS) LIB_FILES="$(call handoff_libs,$(call handoff_upper,$(call handoff_corner,$*)))" \
	DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	PROJECT_SDC=$(call handoff_project_sdc,$(call handoff_mode,$*)) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_upper,$(call handoff_corner,$*)) \
	RUN="$(or $(HANDOFF_RUN),an unnamed run)" SLACK_FILE=$(HANDOFF_WORK)/project_$*.slacks HANDOFF_SDC=$@ \
	openroad -no_splash -threads $(TOOL_THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	|| { rm -f $@; grep -v STA-1212 $(HANDOFF_WORK)/sdc_$*.log | tail -20; exit 1; }
	@grep -E '^(reference|worst slack)' $(HANDOFF_WORK)/sdc_$*.log

# A fresh session reads the hand-off SDC, as a top would, and every port's
# setup and hold slack must equal the project's.
$(HANDOFF_WORK)/readback_%.log: $(HANDOFF_DIR)/bdm_%.sdc flow/check_handoff_sdc.tcl
	$(HANDOFF_LEFS) LIB_FILES="$(call handoff_libs,$(call handoff_upper,$(call handoff_corner,$*)))" \
	DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	MODE=$(call handoff_mode,$*) CORNER=$(call handoff_upper,$(call handoff_corner,$*)) \
	HANDOFF_SDC=$< SLACK_FILE=$(HANDOFF_WORK)/project_$*.slacks TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	openroad -no_splash -threads $(TOOL_THREADS) -exit flow/check_handoff_sdc.tcl > $@.new 2>&1; \
	$(call handoff_verdict,$@,READ-BACK CHECK PASSED)

# TIMING VIEWS
# The views carry neither the block's OCV derates nor its clock uncertainty,
# so that a top applies its own once, and no driving cell, which the model
# writer would count into every arc, the clock port's too. The SRAMs' 10% stays,
# because it stands for their typical-only model, which a top cannot reach.
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_DIR)/bdm_%.sdc
	grep -v -E '^\s*(set_driving_cell|set_clock_uncertainty)\s|^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$$' $< > $@

# HANDOFF_VIEW_WRITER names the tool that writes the views, router or openroad.
# The router's sessions source LAYOUT_VIEW_SETTINGS, which leaves out the
# router's multi-input switching delay. Sign-off's timer has no such delay,
# and with it the grade's functional dsp_clk least period lay 22 to 27 ps above
# flat timing. OpenROAD's model writer writes no least period, no pulse width
# and no early clock-to-output arcs, so its views fail the flat check. openroad
# stays a choice for the grade (HANDOFF_900_VIEW_WRITER) to repeat that
# comparison.
HANDOFF_VIEW_WRITER ?= router
ifeq ($(filter router openroad,$(HANDOFF_VIEW_WRITER)),)
$(error HANDOFF_VIEW_WRITER must be router or openroad, not '$(HANDOFF_VIEW_WRITER)')
endif

# One session a corner, one after another. With several corners loaded, the
# fast view took the slow clock-to-output, which hides hold misses at the top.
# $(1) mode and corner (func_ss), $(2) the view written before it
define handoff_view_rule_router
$(HANDOFF_DIR)/$(call handoff_lib_name,$(1)): $(HANDOFF_ODB) $(HANDOFF_DIR)/bdm_top.spef flow/write_views.tcl \
    $(LAYOUT_VIEW_SETTINGS) $(HANDOFF_WORK)/views_$(1).sdc | $(2)
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,$(call handoff_upper,$(call handoff_corner,$(1))))" \
	SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef SDC_FILE=$(HANDOFF_WORK)/views_$(1).sdc VIEW_SETTINGS=$(LAYOUT_VIEW_SETTINGS) \
	LIBRARY_NAME=$(basename $(call handoff_lib_name,$(1))) LIBERTY_FILE=$$@ \
	$$(LAYOUT_RUN) flow/write_views.tcl > $(HANDOFF_WORK)/timing_$(1).log 2>&1 \
	|| { rm -f $$@; tail -20 $(HANDOFF_WORK)/timing_$(1).log; exit 1; }
endef

# The same view from the DEF of the database in OpenROAD, the timer of the
# flat check and of sign-off.
define handoff_view_rule_openroad
$(HANDOFF_DIR)/$(call handoff_lib_name,$(1)): $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_DIR)/bdm_top.spef flow/write_timing_view.tcl \
    $(HANDOFF_WORK)/views_$(1).sdc | $(2)
	$(HANDOFF_LEFS) LIB_FILES="$(call handoff_libs,$(call handoff_upper,$(call handoff_corner,$(1))))" \
	DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef SDC_FILE=$(HANDOFF_WORK)/views_$(1).sdc \
	LIBRARY_NAME=$(basename $(call handoff_lib_name,$(1))) LIBERTY_FILE=$$@ \
	openroad -no_splash -threads $(TOOL_THREADS) -exit flow/write_timing_view.tcl > $(HANDOFF_WORK)/timing_$(1).log 2>&1 \
	|| { rm -f $$@; grep -v STA-1212 $(HANDOFF_WORK)/timing_$(1).log | tail -20; exit 1; }
endef

handoff_view_rule = $(call handoff_view_rule_$(HANDOFF_VIEW_WRITER),$(1),$(2))
$(eval $(call handoff_view_rule,func_ss,))
$(eval $(call handoff_view_rule,func_tt,$(HANDOFF_DIR)/bdm_top_ss.lib))
$(eval $(call handoff_view_rule,func_ff,$(HANDOFF_DIR)/bdm_top_tt.lib))
$(eval $(call handoff_view_rule,shift_ss,$(HANDOFF_DIR)/bdm_top_ff.lib))
$(eval $(call handoff_view_rule,shift_ff,$(HANDOFF_DIR)/bdm_top_shift_ss.lib))

# Each view is held to flat timing of the netlist and SPEF under its own SDC,
# in OpenROAD. A view whose arcs counted the derates or the uncertainty in
# some places and not in others fails there.
HANDOFF_FLAT_CASES := $(HANDOFF_CASES)

# Every view is a prerequisite, the shift views too. With only the functional
# ones, make -j started a shift check before its view was written.
$(HANDOFF_WORK)/view_timing_%.log: $(HANDOFF_WORK)/views_%.sdc $(HANDOFF_TIMING_VIEWS) $(HANDOFF_DIR)/bdm_top.v \
                                   flow/check_view_timing.tcl flow/liberty_arcs.tcl
	$(HANDOFF_LEFS) LIB_FILES="$(call handoff_libs,$(call handoff_upper,$(call handoff_corner,$*)))" \
	NETLIST_FILE=$(HANDOFF_DIR)/bdm_top.v SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	VIEWS_SDC=$< LIBERTY_FILE=$(HANDOFF_DIR)/$(call handoff_lib_name,$*) \
	PROBES="$(HANDOFF_PROBES)" TOLERANCE=$(HANDOFF_VIEW_TOLERANCE) PERIOD_TOLERANCE=$(HANDOFF_PERIOD_TOLERANCE) \
	openroad -no_splash -threads $(TOOL_THREADS) -exit flow/check_view_timing.tcl > $@.new 2>&1; \
	$(call handoff_verdict,$@,VIEW TIMING CHECK PASSED)

# Beside it, every port's setup, hold and clock to output of both data edges
# at the first entry of its tables, all ports at once. The reset ports are
# left out, because their bound ignores the clock latency that the view's
# setup arc counts.
$(HANDOFF_WORK)/view_ports_%.log: $(HANDOFF_WORK)/views_%.sdc $(HANDOFF_TIMING_VIEWS) $(HANDOFF_DIR)/bdm_top.v \
                                  flow/check_view_ports.tcl flow/liberty_arcs.tcl
	$(HANDOFF_LEFS) LIB_FILES="$(call handoff_libs,$(call handoff_upper,$(call handoff_corner,$*)))" \
	NETLIST_FILE=$(HANDOFF_DIR)/bdm_top.v SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	VIEWS_SDC=$< LIBERTY_FILE=$(HANDOFF_DIR)/$(call handoff_lib_name,$*) TOLERANCE=$(HANDOFF_VIEW_TOLERANCE) \
	openroad -no_splash -threads $(TOOL_THREADS) -exit flow/check_view_ports.tcl > $@.new 2>&1; \
	$(call handoff_verdict,$@,VIEW PORTS CHECK PASSED)

# PIN ORDER
$(HANDOFF_DIR)/wifi_pin_order.csv: flow/wifi_pin_order.csv
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# CHECKS
# Each view is read back by the open tools and held to the routed layout's
# DEF, the pin order file and the order of the corners.
$(HANDOFF_WORK)/check.log: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/check_views.tcl flow/liberty_arcs.tcl
	$(HANDOFF_LEFS) LIB_FILES="$(call handoff_libs,SS)" DEF_FILE=$(HANDOFF_DEF) \
	NETLIST_FILE=$(HANDOFF_DIR)/bdm_top.v SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef LEF_FILE=$(HANDOFF_DIR)/bdm_top.lef \
	ORDER_FILE=$(HANDOFF_DIR)/wifi_pin_order.csv SDC_FILES="$(HANDOFF_SDCS)" \
	TOLERANCE=$(HANDOFF_VIEW_TOLERANCE) PERIOD_TOLERANCE=$(HANDOFF_PERIOD_TOLERANCE) \
	VIEWS="$(foreach case,$(HANDOFF_CASES),$(call handoff_mode,$(case)) $(call handoff_upper,$(call handoff_corner,$(case))) $(HANDOFF_DIR)/$(call handoff_lib_name,$(case)))" \
	openroad -no_splash -threads $(TOOL_THREADS) -exit flow/check_views.tcl > $@.new 2>&1; \
	$(call handoff_verdict,$@,VIEWS CHECK PASSED)

# The grade must drop into release 1.1's place in the die plan, so its
# abstract must equal release 1.1's line for line. Only the writer's stamp
# above the first statement is left out.
$(HANDOFF_WORK)/abstract.log: $(HANDOFF_DIR)/bdm_top.lef $(HANDOFF_REFERENCE_LEF) flow/check_abstract.tcl
	REFERENCE_LEF=$(HANDOFF_REFERENCE_LEF) LEF_FILE=$< tclsh flow/check_abstract.tcl > $@.new 2>&1; \
	$(call handoff_verdict,$@,ABSTRACT CHECK PASSED)

# MANIFEST
# $(1) file, $(2) what it was made from
handoff_entry = printf '%s  %11s  %-22s  %s\n' $$(sha256sum $(HANDOFF_DIR)/$(1) | cut -c1-64) $$(stat -c %s $(HANDOFF_DIR)/$(1)) $(1) '$(2)'

# A database replaced by a newer run while the views were written would leave
# views of two layouts. The manifest is then refused, and every view older
# than the database's files is removed, so that the next call writes it again.
# The GDS is not a prerequisite of its copy, because that would bring in the
# flow's own rules for it.
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_CHECKS)
	@stale=0; for file in $(filter-out wifi_pin_order.csv,$(HANDOFF_FILES)); do \
	  for database in $(HANDOFF_ODB) $(HANDOFF_DEF) $(basename $(HANDOFF_ODB)).gds; do \
	    if [ $$database -nt $(HANDOFF_DIR)/$$file ]; then echo "$$database is newer than $$file, which is removed"; \
	      rm -f $(HANDOFF_DIR)/$$file; stale=1; break; fi; \
	  done; \
	done; \
	if [ $$stale -eq 1 ]; then echo "the database changed while the views were written, make handoff again"; exit 1; fi
	@{ echo "Gnatcatcher-BDM hand-off views, written by make handoff (flow/handoff.mk) on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "commit    $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain -- $(HANDOFF_SOURCES))" || echo ' with uncommitted changes to the hand-off sources')"; \
	  echo "release   $(HANDOFF_RELEASE)"; \
	  echo "run       $(or $(HANDOFF_RUN),not named)"; \
	  echo "database  $(HANDOFF_ODB)"; \
	  echo "          sha256 $$(sha256sum $(HANDOFF_ODB) | cut -c1-64)"; \
	  echo "timing    views written by $(if $(filter openroad,$(HANDOFF_VIEW_WRITER)),OpenROAD from the DEF,the router from the database with $(LAYOUT_VIEW_SETTINGS))"; \
	  echo "checks    passed (work/check.log, work/readback_*.log, work/view_timing_*.log, work/view_ports_*.log$(if $(HANDOFF_REFERENCE_LEF),$(handoff_comma) work/abstract.log)$(if $(HANDOFF_SWITCHING_CHECK),$(handoff_comma) work/switching_delay.txt))"; \
	  $(if $(HANDOFF_REFERENCE_LEF),echo "abstract  equal to $(HANDOFF_REFERENCE_LEF) below the writer's stamp"; \
	  echo "          sha256 $$(sha256sum $(HANDOFF_REFERENCE_LEF) | cut -c1-64)";) \
	  echo; \
	  printf '%-64s  %11s  %-22s  %s\n' sha256 bytes file 'made from'; \
	  $(call handoff_entry,bdm_top.gds,GDS of the flow beside the database); \
	  $(call handoff_entry,bdm_top.lef,abstract of the database); \
	  $(call handoff_entry,bdm_top.v,netlist of the database with scan and without taps or fill); \
	  $(call handoff_entry,bdm_top.spef,extraction of the database for every corner); \
	  $(foreach case,$(HANDOFF_CASES),$(call handoff_entry,$(call handoff_lib_name,$(case)),timing model of $(call handoff_mode,$(case)) mode at $(call handoff_upper,$(call handoff_corner,$(case))) from bdm_$(case).sdc without driving cell or OCV derates or uncertainty);) \
	  $(foreach case,$(HANDOFF_CASES),$(call handoff_entry,bdm_$(case).sdc,$(call handoff_project_sdc,$(call handoff_mode,$(case))) with the budgets as delays at $(call handoff_upper,$(call handoff_corner,$(case))));) \
	  $(call handoff_entry,wifi_pin_order.csv,flow/wifi_pin_order.csv); \
	} > $@.new && mv $@.new $@
	@cat $@
