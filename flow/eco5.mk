# ECO 5: the fourth lane repair (release 1.6). A copy of the tree gets the
# patches of ECO 1 to ECO 4 and eco5/, its stimulus and unit vectors are
# generated again from its own model, and the copy is laid out afresh in
# release 1.1's outline. Like releases 1.3 to 1.5, release 1.6 is one layout
# (make e5g-<target>), closed at the 900 MHz grade's clock and signed off at
# 850 MHz and at 900 MHz.
ECO5_BUILD := $(BUILD)/eco5
ECO5_SRC := $(ECO5_BUILD)/src
ECO5_PATCHES ?= $(sort $(wildcard eco5/*.patch))
ECO5_COPY := $(ECO5_BUILD)/src.done
ECO5_DESIGN := $(ECO5_BUILD)/design.json
ECO5_G900_DESIGN := $(ECO5_BUILD)/design_900.json
ECO5_FUNCTION_JOBS ?= 4

.PHONY: eco5-src eco5-design eco5-function eco5-bench eco5-unit eco5-model-check eco5-fourstate eco5-lane-timing

# PATCHED COPY
# Made in a folder of its own and moved into place, so that a failed patch
# never leaves a half-patched copy.
$(eval $(call content_stamp,eco5_src,$(ECO_TREE_FILES) $(wildcard models/*.v) $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES),$(ECO5_PATCHES)))

$(ECO5_COPY): $(STAMPS)/eco5_src
	@mkdir -p $(ECO5_BUILD)
	@work=$$(mktemp -d $(ECO5_BUILD)/src.XXXXXX) && \
	cp -r $(ECO2_TREE) $$work/ && \
	find $$work -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES); do \
	  echo "apply $$patch"; patch -d $$work -p1 --no-backup-if-mismatch -s < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	if [ -n "$$(find $$work -name '*.rej' -o -name '*.orig')" ]; then echo "a patch left rejects in $$work"; exit 1; fi && \
	{ python3 $$work/tests/cases/bench/gen_bench.py --out $$work/tests/cases/bench && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/front vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/back vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/seq vectors; } > $(ECO5_BUILD)/generate.log 2>&1 || \
	  { tail -20 $(ECO5_BUILD)/generate.log; rm -rf $$work; exit 1; } && \
	rm -rf $(ECO5_SRC) && mv $$work $(ECO5_SRC)
	@touch $@

eco5-src: $(ECO5_COPY)

# DESIGN DESCRIPTIONS
# One for each clock, both naming the flow settings that built the one layout.
$(ECO5_DESIGN): $(ECO5_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO5_SRC) --out $@ --flow-config flow/config_900_eco5.mk

$(ECO5_G900_DESIGN): $(ECO5_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO5_SRC) --out $@ --dsp-period-ns 1.111 \
	  --flow-sdc constraints/bdm_func_900.sdc --flow-config flow/config_900_eco5.mk

eco5-design: $(ECO5_DESIGN) $(ECO5_G900_DESIGN)

# FUNCTION CHECKS OF THE COPY
# eco5-bench is the short set for landing; eco5-function adds coverage and
# mutants. The model check runs the timing sweep in full.
eco5-bench: $(ECO5_DESIGN)
	signoff run signoff/bdm_eco5.toml --only lock,design,bench -j $(ECO5_FUNCTION_JOBS) --out $(BUILD)/signoff/eco5-bench

eco5-function: $(ECO5_DESIGN)
	signoff run signoff/bdm_eco5.toml --only $(FUNCTION_CHECKS) -j $(ECO5_FUNCTION_JOBS) --out $(BUILD)/signoff/eco5-function

eco5-unit: $(ECO5_COPY)
	@failed=""; for folder in $(UNIT_FOLDERS); do \
	  echo "== unit tests of the copy: $$folder"; $(MAKE) --no-print-directory -C $(ECO5_SRC)/tests/unit/$$folder || failed="$$failed $$folder"; \
	done; \
	for test in $(UNIT_SHARED); do \
	  echo "== unit tests of the copy: shared $$test"; (cd $(ECO5_SRC) && bash tests/unit/shared/run.sh $$test) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi

ECO5_MODEL_JOBS ?= 6

eco5-model-check: $(ECO5_COPY)
	python3 $(ECO5_SRC)/tests/model/check_model.py --seeds 2 --jobs $(ECO5_MODEL_JOBS)

eco5-lane-timing: $(ECO5_COPY)
	$(MAKE) --no-print-directory -C $(ECO5_SRC)/tests/unit/lane timing

eco5-fourstate: $(ECO5_COPY)
	$(MAKE) --no-print-directory fourstate FOURSTATE_ROOT=$(ECO5_SRC) FOURSTATE_DIR=$(ECO5_BUILD)/fourstate

# RELEASE 1.6 LAYOUT
# Release 1.5's settings, closed at 1.111 ns with the grade's settings and
# the loop margin, in release 1.1's outline, synthesis at high effort and
# timing repaired once on global routes, and judged at both clocks. The
# clock gates are LVT before the tree is built (flow/config_900_eco5.mk).
E5G_BUILD := $(BUILD)/e5g
E5G_SETTINGS := FLOW_BUILD=$(E5G_BUILD) RTL_DIR=$(ECO5_SRC)/rtl \
                FUNC_SDC=constraints/bdm_func_900.sdc FLOW_CONFIG=flow/config_900_eco5.mk SYNTH_EFFORT=high \
                OUTLINE=flow/outline_900.mk PDN_SCRIPT=flow/pdn_900.tcl \
                CTS_HOOKS="flow/pre_cts.tcl flow/pre_cts_gates.tcl flow/post_cts_root.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/loop_margin.tcl" \
                GROUTE_HOOKS="flow/pre_global_route.tcl flow/repair_global_route.tcl $(LAYOUT_REPAIR_SETTINGS)" \
                REPAIR_SETTINGS=$(abspath $(LAYOUT_REPAIR_SETTINGS)) \
                EARLY_CONFIG=signoff/bdm_900_eco5.toml EARLY_OUT=$(BUILD)/signoff/e5g-early
E5G_RESULTS = $(abspath $(E5G_BUILD)/orfs)/results/asap7/bdm/base
E5G_DEF := $(E5G_BUILD)/final/$(DESIGN_TOP).def
E5G_NETLIST := $(E5G_BUILD)/synth/$(DESIGN_TOP).v
E5G_HOLD = $(if $(E5G_HOLD_PLACED),-o $(E5G_RESULTS)/3_place.odb)

e5g-%: $(ECO5_G900_DESIGN)
	$(MAKE) --no-print-directory $(E5G_SETTINGS) $(E5G_HOLD) $*

# TIMING ECO OF THE 900 MHZ SET
# The router's timer, with the multi-input switching delay counted and scan_en
# held at 0, reads the grade's paths slower than sign-off's. The grade's Vt
# swap (flow/eco_grade_vt.tcl) runs on E5G1's routed database, and the result
# is judged at 900 MHz under signoff/bdm_900_eco5.toml. No cell moves and no
# wire changes.
E5G_ECO := e5g_eco1
E5G_ECO_BUILD := $(BUILD)/e5g-eco1
E5G_ECO_RESULTS = $(abspath $(E5G_BUILD)/orfs)/results/asap7/bdm/$(E5G_ECO)
E5G_ECO_REPORTS = $(abspath $(E5G_BUILD)/orfs)/reports/asap7/bdm/$(E5G_ECO)
E5G_ECO_LOGS = $(abspath $(E5G_BUILD)/orfs)/logs/asap7/bdm/$(E5G_ECO)
E5G_ECO_DEF := $(E5G_ECO_BUILD)/final/$(DESIGN_TOP).def
E5G_ECO_GDS := $(E5G_ECO_BUILD)/final/$(DESIGN_TOP).gds
E5G_ECO_SETUP_MARGIN := 10
E5G_ECO_HOLD_MARGIN := 10

.PHONY: e5g-eco e5g-eco-floorplan-check e5g-eco-target-check e5g-eco-scan-sim e5g-eco-ir-bumps e5g-eco-drop-check

e5g-eco: $(ECO5_G900_DESIGN)
	$(MAKE) --no-print-directory $(E5G_SETTINGS) release-16-eco

ifeq ($(FLOW_BUILD),$(E5G_BUILD))
$(eval $(call content_stamp,e5g_eco,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(FLOW_CONFIG) \
  flow/eco_grade_vt.tcl $(LAYOUT_TIMER_SETTINGS),$(E5G_ECO_SETUP_MARGIN) $(E5G_ECO_HOLD_MARGIN)))

$(E5G_ECO_RESULTS)/5_route.odb: $(STAMPS)/e5g_eco
	rm -rf $(E5G_ECO_RESULTS) $(E5G_ECO_REPORTS) $(E5G_ECO_LOGS)
	@mkdir -p $(E5G_ECO_RESULTS) $(E5G_ECO_REPORTS) $(E5G_ECO_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(E5G_ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(E5G_ECO_RESULTS)/eco_start.sdc
	$(ORFS) FLOW_VARIANT=$(E5G_ECO) run RUN_SCRIPT=$(abspath flow/eco_grade_vt.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_REPORT=$(abspath $(E5G_ECO_BUILD)/final/eco_report.txt) TIMER_SETTINGS=$(abspath $(LAYOUT_TIMER_SETTINGS)) \
	  ECO_SETUP_MARGIN=$(E5G_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(E5G_ECO_HOLD_MARGIN) \
	  > $(E5G_ECO_BUILD)/final/eco.log 2>&1 || { tail -30 $(E5G_ECO_BUILD)/final/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(E5G_ECO_RESULTS)/5_route.sdc
	rm $(E5G_ECO_RESULTS)/eco_start.odb

$(E5G_ECO_RESULTS)/6_final.gds: $(E5G_ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(E5G_ECO) do-finish do-gds > $(E5G_ECO_BUILD)/final/finish.log 2>&1 \
	  || { tail -30 $(E5G_ECO_BUILD)/final/finish.log; exit 1; }
	ODB_FILE=$(E5G_ECO_RESULTS)/6_final.odb DEF_FILE=$(E5G_ECO_DEF) \
	$(LAYOUT_RUN) flow/write_def.tcl > $(E5G_ECO_BUILD)/final/write_def.log 2>&1
	cp $(E5G_ECO_RESULTS)/6_final.gds $(E5G_ECO_GDS)

.PHONY: release-16-eco
release-16-eco: $(E5G_ECO_RESULTS)/6_final.gds
endif

# Own checks of the ECO layout. The target check's netlist stays E5G1's
# synthesis, which the swaps do not change.
e5g-eco-floorplan-check: e5g-eco
	DEF=$(E5G_ECO_DEF) ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(E5G_ECO_BUILD)/final/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(E5G_ECO_BUILD)/final/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(E5G_ECO_BUILD)/final/floorplan_check.log && [ $$status -eq 0 ]

e5g-eco-target-check: e5g-eco
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E5G_ECO_BUILD)/targets TARGET_DEF=$(E5G_ECO_DEF) \
	  TARGET_NETLIST=$(E5G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e5g-eco-scan-sim: e5g-eco
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E5G_ECO_RESULTS)/6_final.v

e5g-eco-ir-bumps: e5g-eco
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E5G_ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_900_eco5.toml \
	  IR_BUMPS_NAME=bdm_900_eco5_bumps IR_BUMPS_DIR=$(E5G_ECO_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e5g-eco-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E5G_ECO_DEF) \
	  assumed=$(BUILD)/signoff/bdm_900_eco5/report.json

# OWN CHECKS AT BOTH CLOCKS
# Targets at each clock, with the mean port-register insertion held within
# 10 ps of release 1.1's, the scan shift through every chain, the four-state
# run of the copy, and the drop at the assumed and shifted bumps no higher
# than release 1.1's.
.PHONY: e5-target-check e5-ir-bumps e5-drop-check e5g-target-check e5g-scan-sim

e5-target-check: e5g-eco
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E5G_ECO_BUILD)/targets_850 TARGET_DEF=$(E5G_ECO_DEF) \
	  TARGET_NETLIST=$(E5G_NETLIST) TARGET_SDC=constraints/bdm_func.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e5-ir-bumps: e5g-eco
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E5G_ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_eco5.toml \
	  IR_BUMPS_NAME=bdm_eco5_bumps IR_BUMPS_DIR=$(E5G_ECO_BUILD)/ir-bumps_850 IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e5-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E5G_ECO_DEF) \
	  assumed=$(BUILD)/signoff/bdm_eco5/report.json

e5g-target-check: e5g-gds
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E5G_BUILD)/targets TARGET_DEF=$(E5G_DEF) \
	  TARGET_NETLIST=$(E5G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e5g-scan-sim: e5g-gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E5G_RESULTS)/6_final.v

# WHOLE SIGN-OFF
# The layout from its synthesis to GDS (and the grade's timing ECO on it), then
# the whole sign-off run at each clock with the drop at the shifted bumps
# beside it and the own checks.
# Release 1.1's DEF is rebuilt first, since the layout is held to its
# abstract.
E5_OWN_CHECKS := e5g-eco-floorplan-check e5-target-check e5g-eco-scan-sim eco5-fourstate e5-drop-check
E5G_ECO_OWN_CHECKS := e5g-eco-floorplan-check e5g-eco-target-check e5g-eco-scan-sim eco5-fourstate e5g-eco-drop-check

.PHONY: signoff-1.6 signoff-1.6-900

signoff-1.6: release-1.0-layout
	$(MAKE) --no-print-directory eco e5g-gds eco5-design e5g-eco
	$(call whole_signoff,signoff/bdm_eco5.toml,bdm_eco5,$(E5_OWN_CHECKS),e5-ir-bumps)

signoff-1.6-900: release-1.0-layout
	$(MAKE) --no-print-directory eco e5g-gds eco5-design e5g-eco
	$(call whole_signoff,signoff/bdm_900_eco5.toml,bdm_900_eco5,$(E5G_ECO_OWN_CHECKS),e5g-eco-ir-bumps)
