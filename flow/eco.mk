# ECO 1: symmetric DPSK soft values. The frozen tree rebuilds the release 1.0
# layout unchanged; the ECO works on a patched copy of the sources and on that
# routed database.

ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_TREE := rtl model tb tests design.json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREE_FILES = $(shell find $(filter-out design.json,$(ECO_TREE)) -type f -not -name '*.pyc' | sort) design.json

.PHONY: eco-src eco-function eco-slicer-mutants

# PATCHED COPY
# Copied afresh and patched in order whenever a source or a patch changes.
$(eval $(call content_stamp,eco_src,$(ECO_TREE_FILES) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES)))

# The copy is made and patched in a folder of its own and then moved into
# place, so that a failed patch or a second make call never leaves a
# half-patched copy behind.
$(ECO_BUILD)/design.json: $(STAMPS)/eco_src
	@mkdir -p $(ECO_BUILD)
	@work=$$(mktemp -d $(ECO_BUILD)/src.XXXXXX) && \
	cp -r $(ECO_TREE) $$work/ && \
	find $$work -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; patch -d $$work -p1 --no-backup-if-mismatch -s < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	if [ -n "$$(find $$work -name '*.rej' -o -name '*.orig')" ]; then echo "a patch left rejects in $$work"; exit 1; fi && \
	rm -rf $(ECO_SRC) && mv $$work $(ECO_SRC)
	python3 scripts/eco_design.py --copy $(ECO_SRC) --out $@

eco-src: $(ECO_BUILD)/design.json

# Sign-off's function checks of the shipped function: the patched copy's
# design, bench, coverage and mutants, and the lock.
eco-function: $(ECO_BUILD)/design.json
	signoff run signoff/bdm_eco1.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/eco-function

# Mutant test of the new saturation, from the copy. Two unit tests run at once,
# with two threads each.
ECO_SLICER_JOBS ?= 2

eco-slicer-mutants: $(ECO_BUILD)/design.json
	python3 $(ECO_SRC)/tests/eco/slicer_mutants.py --jobs $(ECO_SLICER_JOBS) --work $(ECO_BUILD)/slicer_mutants

# SYNTHESIS OF THE PATCHED COPY
# The same script and settings as the frozen tree. Its netlist is what the
# equivalence check holds the ECO layout to.
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_RTL_SOURCES = $(ECO_SRC)/rtl/bdm_pkg.sv $(sort $(filter-out $(ECO_SRC)/rtl/bdm_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/lane/*.sv)))

# The stamp sums the copy's RTL once the copy is made, so a change of the
# model or bench patches alone does not synthesize again.
$(STAMPS)/eco_synth: $(ECO_BUILD)/design.json FORCE
	@mkdir -p $(STAMPS)
	@{ cd $(ECO_SRC) && sha256sum rtl/*.sv rtl/lane/*.sv; } > $@.new
	@{ sha256sum constraints/bdm_func.sdc $(SYNTH_SCRIPT); echo 'NUM_LANES=$(NUM_LANES)'; } >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco_synth: inputs changed"; fi

$(ECO_NETLIST): $(STAMPS)/eco_synth $(ECO_BUILD)/design.json
	@mkdir -p $(dir $@)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_PARAMS="NUM_LANES=$(NUM_LANES)" SYNTH_SOURCES="$(ECO_RTL_SOURCES)" \
	SYNTH_SDC=constraints/bdm_func.sdc SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_BUILD)/synth/reports \
	$(SYNTH_RUN) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# ECO STAGE
# Starts from release 1.0's routed database and writes the ECO's routed
# database as a flow variant of its own, whose fill, final report and GDS are
# the flow's own steps.
ECO_RESULTS = $(abspath $(FLOW_BUILD)/orfs)/results/asap7/bdm/$(ECO)
ECO_REPORTS = $(abspath $(FLOW_BUILD)/orfs)/reports/asap7/bdm/$(ECO)

$(eval $(call content_stamp,eco_layout,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc flow/config.mk flow/eco_soft_range.tcl,))

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco_layout
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(abspath $(FLOW_BUILD)/orfs)/logs/asap7/bdm/$(ECO)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ORFS) FLOW_VARIANT=$(ECO) run RUN_SCRIPT=$(abspath flow/eco_soft_range.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_REPORT=$(abspath $(ECO_BUILD)/final/eco_report.txt) > $(ECO_BUILD)/final/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/final/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	rm $(ECO_RESULTS)/eco_start.odb

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(ECO) do-finish do-gds > $(ECO_BUILD)/final/finish.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/final/finish.log; exit 1; }
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_BUILD)/final/$(DESIGN_TOP).def \
	$(LAYOUT_RUN) flow/write_def.tcl > $(ECO_BUILD)/final/write_def.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/$(DESIGN_TOP).gds

eco: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)

# The hand-off views of release 1.1 come from the ECO database.
HANDOFF_ODB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_RELEASE ?= 1.1

.PHONY: eco eco-synth

# OWN CHECKS OF THE ECO LAYOUT
# The same checks as for release 1.0, on the ECO's DEF and netlists and on the
# patched sources.
ECO_DEF := $(ECO_BUILD)/final/$(DESIGN_TOP).def

.PHONY: eco-floorplan-check eco-target-check eco-scan-sim eco-fourstate eco-ir-bumps

eco-floorplan-check: $(ECO_RESULTS)/6_final.gds
	DEF=$(ECO_DEF) ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(ECO_BUILD)/final/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(ECO_BUILD)/final/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(ECO_BUILD)/final/floorplan_check.log && [ $$status -eq 0 ]

eco-target-check: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(ECO_BUILD)/targets TARGET_DEF=$(ECO_DEF) TARGET_NETLIST=$(ECO_NETLIST)

eco-scan-sim: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v

eco-fourstate: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory fourstate FOURSTATE_ROOT=$(ECO_SRC) FOURSTATE_DIR=$(ECO_BUILD)/fourstate

eco-ir-bumps: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_eco1.toml \
	  IR_BUMPS_NAME=bdm_eco1_bumps IR_BUMPS_DIR=$(ECO_BUILD)/ir-bumps
