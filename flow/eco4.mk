# ECO 4: the third lane repair (release 1.5). A copy of the tree gets the
# patches of ECO 1, ECO 2, ECO 3 and eco4/, its stimulus and unit vectors are
# generated again from its own model, and the copy is laid out afresh in
# release 1.1's outline. Like releases 1.3 and 1.4, release 1.5 is one layout
# (make e4g-<target>), closed at the 900 MHz grade's clock and signed off at
# 850 MHz and at 900 MHz.
ECO4_BUILD := $(BUILD)/eco4
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_PATCHES ?= $(sort $(wildcard eco4/*.patch))
ECO4_COPY := $(ECO4_BUILD)/src.done
ECO4_DESIGN := $(ECO4_BUILD)/design.json
ECO4_G900_DESIGN := $(ECO4_BUILD)/design_900.json
ECO4_FUNCTION_JOBS ?= 4

.PHONY: eco4-src eco4-design eco4-function eco4-bench eco4-unit eco4-model-check eco4-fourstate eco4-lane-timing

# PATCHED COPY
# Made in a folder of its own and moved into place, so that a failed patch
# never leaves a half-patched copy.
$(eval $(call content_stamp,eco4_src,$(ECO_TREE_FILES) $(wildcard models/*.v) $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES),$(ECO4_PATCHES)))

$(ECO4_COPY): $(STAMPS)/eco4_src
	@mkdir -p $(ECO4_BUILD)
	@work=$$(mktemp -d $(ECO4_BUILD)/src.XXXXXX) && \
	cp -r $(ECO2_TREE) $$work/ && \
	find $$work -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES); do \
	  echo "apply $$patch"; patch -d $$work -p1 --no-backup-if-mismatch -s < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	if [ -n "$$(find $$work -name '*.rej' -o -name '*.orig')" ]; then echo "a patch left rejects in $$work"; exit 1; fi && \
	{ python3 $$work/tests/cases/bench/gen_bench.py --out $$work/tests/cases/bench && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/front vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/back vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/seq vectors; } > $(ECO4_BUILD)/generate.log 2>&1 || \
	  { tail -20 $(ECO4_BUILD)/generate.log; rm -rf $$work; exit 1; } && \
	rm -rf $(ECO4_SRC) && mv $$work $(ECO4_SRC)
	@touch $@

eco4-src: $(ECO4_COPY)

# DESIGN DESCRIPTIONS
# One for each clock, both naming the flow settings that built the one layout.
$(ECO4_DESIGN): $(ECO4_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO4_SRC) --out $@ --flow-config flow/config_900_eco4.mk

$(ECO4_G900_DESIGN): $(ECO4_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO4_SRC) --out $@ --dsp-period-ns 1.111 \
	  --flow-sdc constraints/bdm_func_900.sdc --flow-config flow/config_900_eco4.mk

eco4-design: $(ECO4_DESIGN) $(ECO4_G900_DESIGN)

# FUNCTION CHECKS OF THE COPY
# eco4-bench is the short set for landing; eco4-function adds coverage and
# mutants. The model check runs the timing sweep in full.
eco4-bench: $(ECO4_DESIGN)
	signoff run signoff/bdm_eco4.toml --only lock,design,bench -j $(ECO4_FUNCTION_JOBS) --out $(BUILD)/signoff/eco4-bench

eco4-function: $(ECO4_DESIGN)
	signoff run signoff/bdm_eco4.toml --only $(FUNCTION_CHECKS) -j $(ECO4_FUNCTION_JOBS) --out $(BUILD)/signoff/eco4-function

eco4-unit: $(ECO4_COPY)
	@failed=""; for folder in $(UNIT_FOLDERS); do \
	  echo "== unit tests of the copy: $$folder"; $(MAKE) --no-print-directory -C $(ECO4_SRC)/tests/unit/$$folder || failed="$$failed $$folder"; \
	done; \
	for test in $(UNIT_SHARED); do \
	  echo "== unit tests of the copy: shared $$test"; (cd $(ECO4_SRC) && bash tests/unit/shared/run.sh $$test) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi

ECO4_MODEL_JOBS ?= 6

eco4-model-check: $(ECO4_COPY)
	python3 $(ECO4_SRC)/tests/model/check_model.py --seeds 2 --jobs $(ECO4_MODEL_JOBS)

eco4-lane-timing: $(ECO4_COPY)
	$(MAKE) --no-print-directory -C $(ECO4_SRC)/tests/unit/lane timing

eco4-fourstate: $(ECO4_COPY)
	$(MAKE) --no-print-directory fourstate FOURSTATE_ROOT=$(ECO4_SRC) FOURSTATE_DIR=$(ECO4_BUILD)/fourstate

# RELEASE 1.5 LAYOUT
# Release 1.4's settings: closed at 1.111 ns with the grade's settings and the
# loop margin, in release 1.1's outline, and judged at both clocks. Two
# changes keep the routed layout within the floorplan check's 64%: synthesis
# at high effort, and timing repaired once, on global routes
# (flow/config_900_eco4.mk).
E4G_BUILD := $(BUILD)/e4g
E4G_SETTINGS := FLOW_BUILD=$(E4G_BUILD) RTL_DIR=$(ECO4_SRC)/rtl \
                FUNC_SDC=constraints/bdm_func_900.sdc FLOW_CONFIG=flow/config_900_eco4.mk SYNTH_EFFORT=high \
                OUTLINE=flow/outline_900.mk PDN_SCRIPT=flow/pdn_900.tcl \
                CTS_HOOKS="flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/loop_margin.tcl" \
                GROUTE_HOOKS="flow/pre_global_route.tcl flow/repair_global_route.tcl $(LAYOUT_REPAIR_SETTINGS)" \
                REPAIR_SETTINGS=$(abspath $(LAYOUT_REPAIR_SETTINGS)) \
                EARLY_CONFIG=signoff/bdm_900_eco4.toml EARLY_OUT=$(BUILD)/signoff/e4g-early
E4G_RESULTS = $(abspath $(E4G_BUILD)/orfs)/results/asap7/bdm/base
E4G_DEF := $(E4G_BUILD)/final/$(DESIGN_TOP).def
E4G_NETLIST := $(E4G_BUILD)/synth/$(DESIGN_TOP).v
E4G_HOLD = $(if $(E4G_HOLD_PLACED),-o $(E4G_RESULTS)/3_place.odb)

e4g-%: $(ECO4_G900_DESIGN)
	$(MAKE) --no-print-directory $(E4G_SETTINGS) $(E4G_HOLD) $*

# TIMING ECO OF THE 900 MHZ SET
# The router's timer, with the multi-input switching delay counted and scan_en
# held at 0, reads the grade's paths slower than sign-off's. The grade's Vt
# swap (flow/eco_grade_vt.tcl) runs on E4G1's routed database, and the result
# is judged at 900 MHz under signoff/bdm_900_eco4.toml. No cell moves and no
# wire changes.
E4G_ECO := e4g_eco1
E4G_ECO_BUILD := $(BUILD)/e4g-eco1
E4G_ECO_RESULTS = $(abspath $(E4G_BUILD)/orfs)/results/asap7/bdm/$(E4G_ECO)
E4G_ECO_REPORTS = $(abspath $(E4G_BUILD)/orfs)/reports/asap7/bdm/$(E4G_ECO)
E4G_ECO_LOGS = $(abspath $(E4G_BUILD)/orfs)/logs/asap7/bdm/$(E4G_ECO)
E4G_ECO_DEF := $(E4G_ECO_BUILD)/final/$(DESIGN_TOP).def
E4G_ECO_GDS := $(E4G_ECO_BUILD)/final/$(DESIGN_TOP).gds
E4G_ECO_SETUP_MARGIN := 10
E4G_ECO_HOLD_MARGIN := 10

.PHONY: e4g-eco e4g-eco-floorplan-check e4g-eco-target-check e4g-eco-scan-sim e4g-eco-ir-bumps e4g-eco-drop-check

e4g-eco: $(ECO4_G900_DESIGN)
	$(MAKE) --no-print-directory $(E4G_SETTINGS) release-15-eco

ifeq ($(FLOW_BUILD),$(E4G_BUILD))
$(eval $(call content_stamp,e4g_eco,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(FLOW_CONFIG) \
  flow/eco_grade_vt.tcl $(LAYOUT_TIMER_SETTINGS),$(E4G_ECO_SETUP_MARGIN) $(E4G_ECO_HOLD_MARGIN)))

$(E4G_ECO_RESULTS)/5_route.odb: $(STAMPS)/e4g_eco
	rm -rf $(E4G_ECO_RESULTS) $(E4G_ECO_REPORTS) $(E4G_ECO_LOGS)
	@mkdir -p $(E4G_ECO_RESULTS) $(E4G_ECO_REPORTS) $(E4G_ECO_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(E4G_ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(E4G_ECO_RESULTS)/eco_start.sdc
	$(ORFS) FLOW_VARIANT=$(E4G_ECO) run RUN_SCRIPT=$(abspath flow/eco_grade_vt.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_REPORT=$(abspath $(E4G_ECO_BUILD)/final/eco_report.txt) TIMER_SETTINGS=$(abspath $(LAYOUT_TIMER_SETTINGS)) \
	  ECO_SETUP_MARGIN=$(E4G_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(E4G_ECO_HOLD_MARGIN) \
	  > $(E4G_ECO_BUILD)/final/eco.log 2>&1 || { tail -30 $(E4G_ECO_BUILD)/final/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(E4G_ECO_RESULTS)/5_route.sdc
	rm $(E4G_ECO_RESULTS)/eco_start.odb

$(E4G_ECO_RESULTS)/6_final.gds: $(E4G_ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(E4G_ECO) do-finish do-gds > $(E4G_ECO_BUILD)/final/finish.log 2>&1 \
	  || { tail -30 $(E4G_ECO_BUILD)/final/finish.log; exit 1; }
	ODB_FILE=$(E4G_ECO_RESULTS)/6_final.odb DEF_FILE=$(E4G_ECO_DEF) \
	$(LAYOUT_RUN) flow/write_def.tcl > $(E4G_ECO_BUILD)/final/write_def.log 2>&1
	cp $(E4G_ECO_RESULTS)/6_final.gds $(E4G_ECO_GDS)

.PHONY: release-15-eco
release-15-eco: $(E4G_ECO_RESULTS)/6_final.gds
endif

# Own checks of the ECO layout. The target check's netlist stays E4G1's
# synthesis, which the swaps do not change.
e4g-eco-floorplan-check: e4g-eco
	DEF=$(E4G_ECO_DEF) ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(E4G_ECO_BUILD)/final/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(E4G_ECO_BUILD)/final/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(E4G_ECO_BUILD)/final/floorplan_check.log && [ $$status -eq 0 ]

e4g-eco-target-check: e4g-eco
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E4G_ECO_BUILD)/targets TARGET_DEF=$(E4G_ECO_DEF) \
	  TARGET_NETLIST=$(E4G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e4g-eco-scan-sim: e4g-eco
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E4G_ECO_RESULTS)/6_final.v

e4g-eco-ir-bumps: e4g-eco
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E4G_ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_900_eco4.toml \
	  IR_BUMPS_NAME=bdm_900_eco4_bumps IR_BUMPS_DIR=$(E4G_ECO_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e4g-eco-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E4G_ECO_DEF) \
	  assumed=$(BUILD)/signoff/bdm_900_eco4/report.json

# OWN CHECKS AT BOTH CLOCKS
# Targets at each clock, with the mean port-register insertion held within
# 10 ps of release 1.1's, the scan shift through every chain, the four-state
# run of the copy, and the drop at the assumed and shifted bumps no higher
# than release 1.1's.
.PHONY: e4-target-check e4-ir-bumps e4-drop-check e4g-target-check e4g-scan-sim

e4-target-check: e4g-eco
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E4G_ECO_BUILD)/targets_850 TARGET_DEF=$(E4G_ECO_DEF) \
	  TARGET_NETLIST=$(E4G_NETLIST) TARGET_SDC=constraints/bdm_func.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e4-ir-bumps: e4g-eco
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E4G_ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_eco4.toml \
	  IR_BUMPS_NAME=bdm_eco4_bumps IR_BUMPS_DIR=$(E4G_ECO_BUILD)/ir-bumps_850 IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e4-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E4G_ECO_DEF) \
	  assumed=$(BUILD)/signoff/bdm_eco4/report.json

e4g-target-check: e4g-gds
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E4G_BUILD)/targets TARGET_DEF=$(E4G_DEF) \
	  TARGET_NETLIST=$(E4G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e4g-scan-sim: e4g-gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E4G_RESULTS)/6_final.v

# WHOLE SIGN-OFF
# The layout from its synthesis to GDS (and the grade's timing ECO on it), then
# the whole sign-off run at each clock with the drop at the shifted bumps
# beside it and the own checks.
# Release 1.1's DEF is rebuilt first, since the layout is held to its
# abstract.
E4_OWN_CHECKS := e4g-eco-floorplan-check e4-target-check e4g-eco-scan-sim eco4-fourstate e4-drop-check
E4G_ECO_OWN_CHECKS := e4g-eco-floorplan-check e4g-eco-target-check e4g-eco-scan-sim eco4-fourstate e4g-eco-drop-check

.PHONY: signoff-1.5 signoff-1.5-900

signoff-1.5: release-1.0-layout
	$(MAKE) --no-print-directory eco e4g-gds eco4-design e4g-eco
	$(call whole_signoff,signoff/bdm_eco4.toml,bdm_eco4,$(E4_OWN_CHECKS),e4-ir-bumps)

signoff-1.5-900: release-1.0-layout
	$(MAKE) --no-print-directory eco e4g-gds eco4-design e4g-eco
	$(call whole_signoff,signoff/bdm_900_eco4.toml,bdm_900_eco4,$(E4G_ECO_OWN_CHECKS),e4g-eco-ir-bumps)
