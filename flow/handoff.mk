# Views for chip integration, written from a routed database into HANDOFF_DIR.
# HANDOFF_RUN names the run that made the database (R4, say) in the manifest.
# This file uses the paths of flow/flow.mk, so it is read after it.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(ORFS_RESULTS)/6_final.odb
HANDOFF_RUN ?=
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS := ss tt ff

HANDOFF_LAYOUT_VIEWS = $(HANDOFF_DIR)/bdm_top.lef $(HANDOFF_DIR)/bdm_top.v $(HANDOFF_DIR)/bdm_top.spef
HANDOFF_TIMING_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bdm_top_$(corner).lib)
HANDOFF_VIEWS_SDC = $(HANDOFF_WORK)/bdm_func_views.sdc
HANDOFF_FILES = bdm_top.gds bdm_top.lef bdm_top.v bdm_top.spef $(notdir $(HANDOFF_TIMING_VIEWS)) \
                bdm_func.sdc bdm_shift.sdc wifi_pin_order.csv
HANDOFF_SOURCES = flow/handoff.mk flow/write_views.tcl flow/check_views.tcl \
                  constraints/bdm_func.sdc constraints/bdm_shift.sdc flow/wifi_pin_order.csv

# One corner's cell libraries, LVT first for its time unit, then the SRAMs.
HANDOFF_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                      SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
handoff_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,$(HANDOFF_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group)))) \
               $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST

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

# TIMING VIEWS
# The model writer counts the ports' driving cell into every arc, the clock
# port's too, which made a top read hold about 25 ps better than flat timing.
# The views are therefore written from a copy of the constraints without it,
# and the top gives the ports its own drivers.
$(HANDOFF_VIEWS_SDC): constraints/bdm_func.sdc
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@ || { rm -f $@; exit 1; }

# One session a corner, one after another. With several corners loaded, the
# fast view took the slow clock-to-output, which hides hold misses at the top.
$(HANDOFF_DIR)/bdm_top_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/bdm_top.spef $(HANDOFF_VIEWS_SDC) flow/write_views.tcl
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,$(call handoff_upper,$*))" \
	SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef SDC_FILE=$(HANDOFF_VIEWS_SDC) \
	LIBRARY_NAME=bdm_top_$* LIBERTY_FILE=$@ \
	$(LAYOUT_RUN) flow/write_views.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	|| { rm -f $@; tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/bdm_top_tt.lib: | $(HANDOFF_DIR)/bdm_top_ss.lib
$(HANDOFF_DIR)/bdm_top_ff.lib: | $(HANDOFF_DIR)/bdm_top_tt.lib

# CONSTRAINTS AND PIN ORDER
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wifi_pin_order.csv: flow/wifi_pin_order.csv
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# CHECKS
# Each view is read back by the open tools and held to the routed layout's
# DEF, the pin order file and the order of the corners.
$(HANDOFF_WORK)/check.log: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/check_views.tcl
	TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(foreach vt,L SL R,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef $(HANDOFF_PLATFORM)/lef/fakeram7_128x64.lef" \
	LIB_FILES="$(call handoff_libs,SS)" DEF_FILE=$(basename $(HANDOFF_ODB)).def \
	NETLIST_FILE=$(HANDOFF_DIR)/bdm_top.v SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef LEF_FILE=$(HANDOFF_DIR)/bdm_top.lef \
	ORDER_FILE=$(HANDOFF_DIR)/wifi_pin_order.csv \
	CORNERS="$(call handoff_upper,$(HANDOFF_CORNERS))" LIBERTY_FILES="$(HANDOFF_TIMING_VIEWS)" \
	openroad -no_splash -threads $(TOOL_THREADS) -exit flow/check_views.tcl > $@.new 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |^(netlist|parasitics|abstract|routed layout|pin order):| view \(|VIEWS CHECK' $@.new; \
	grep -q '^VIEWS CHECK PASSED' $@.new && [ $$status -eq 0 ] && mv $@.new $@

# MANIFEST
# $(1) file, $(2) what it was made from
handoff_entry = printf '%s  %11s  %-18s  %s\n' $$(sha256sum $(HANDOFF_DIR)/$(1) | cut -c1-64) $$(stat -c %s $(HANDOFF_DIR)/$(1)) $(1) '$(2)'

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_WORK)/check.log
	@{ echo "Gnatcatcher-BDM hand-off views, written by make handoff (flow/handoff.mk) on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "commit    $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain -- $(HANDOFF_SOURCES))" || echo ' with uncommitted changes to the hand-off sources')"; \
	  echo "run       $(or $(HANDOFF_RUN),not named)"; \
	  echo "database  $(HANDOFF_ODB)"; \
	  echo "          sha256 $$(sha256sum $(HANDOFF_ODB) | cut -c1-64)"; \
	  echo "checks    passed (work/check.log)"; \
	  echo; \
	  printf '%-64s  %11s  %-18s  %s\n' sha256 bytes file 'made from'; \
	  $(call handoff_entry,bdm_top.gds,GDS of the flow beside the database); \
	  $(call handoff_entry,bdm_top.lef,abstract of the database); \
	  $(call handoff_entry,bdm_top.v,netlist of the database with scan and without taps or fill); \
	  $(call handoff_entry,bdm_top.spef,extraction of the database for every corner); \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,bdm_top_$(corner).lib,timing model at $(call handoff_upper,$(corner)) from bdm_func.sdc without set_driving_cell);) \
	  $(call handoff_entry,bdm_func.sdc,constraints/bdm_func.sdc); \
	  $(call handoff_entry,bdm_shift.sdc,constraints/bdm_shift.sdc); \
	  $(call handoff_entry,wifi_pin_order.csv,flow/wifi_pin_order.csv); \
	} > $@.new && mv $@.new $@
	@cat $@
