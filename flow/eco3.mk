# ECO 3: the second lane repair (release 1.4). A copy of the tree gets the
# patches of ECO 1, ECO 2 and eco3/, its stimulus and unit vectors are
# generated again from its own model, and the copy is laid out afresh in
# release 1.1's outline. Like release 1.3, release 1.4 is one layout (make
# e3g-<target>), closed at the 900 MHz grade's clock and signed off at 850 MHz
# and at 900 MHz.
ECO3_BUILD := $(BUILD)/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES ?= $(sort $(wildcard eco3/*.patch))
ECO3_COPY := $(ECO3_BUILD)/src.done
ECO3_DESIGN := $(ECO3_BUILD)/design.json
ECO3_G900_DESIGN := $(ECO3_BUILD)/design_900.json
ECO3_FUNCTION_JOBS ?= 4

.PHONY: eco3-src eco3-design eco3-function eco3-bench eco3-unit eco3-model-check eco3-fourstate eco3-lane-timing

# PATCHED COPY
# Made in a folder of its own and moved into place, so that a failed patch
# never leaves a half-patched copy.
$(eval $(call content_stamp,eco3_src,$(ECO_TREE_FILES) $(wildcard models/*.v) $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES),$(ECO3_PATCHES)))

$(ECO3_COPY): $(STAMPS)/eco3_src
	@mkdir -p $(ECO3_BUILD)
	@work=$$(mktemp -d $(ECO3_BUILD)/src.XXXXXX) && \
	cp -r $(ECO2_TREE) $$work/ && \
	find $$work -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	  echo "apply $$patch"; patch -d $$work -p1 --no-backup-if-mismatch -s < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	if [ -n "$$(find $$work -name '*.rej' -o -name '*.orig')" ]; then echo "a patch left rejects in $$work"; exit 1; fi && \
	{ python3 $$work/tests/cases/bench/gen_bench.py --out $$work/tests/cases/bench && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/front vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/back vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/seq vectors; } > $(ECO3_BUILD)/generate.log 2>&1 || \
	  { tail -20 $(ECO3_BUILD)/generate.log; rm -rf $$work; exit 1; } && \
	rm -rf $(ECO3_SRC) && mv $$work $(ECO3_SRC)
	@touch $@

eco3-src: $(ECO3_COPY)

# DESIGN DESCRIPTIONS
# One for each clock, both naming the flow settings that built the one layout.
$(ECO3_DESIGN): $(ECO3_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO3_SRC) --out $@ --flow-config flow/config_900_eco2.mk

$(ECO3_G900_DESIGN): $(ECO3_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO3_SRC) --out $@ --dsp-period-ns 1.111 \
	  --flow-sdc constraints/bdm_func_900.sdc --flow-config flow/config_900_eco2.mk

eco3-design: $(ECO3_DESIGN) $(ECO3_G900_DESIGN)

# FUNCTION CHECKS OF THE COPY
# eco3-bench is the short set for landing; eco3-function adds coverage and
# mutants. The model check runs the timing sweep in full.
eco3-bench: $(ECO3_DESIGN)
	signoff run signoff/bdm_eco3.toml --only lock,design,bench -j $(ECO3_FUNCTION_JOBS) --out $(BUILD)/signoff/eco3-bench

eco3-function: $(ECO3_DESIGN)
	signoff run signoff/bdm_eco3.toml --only $(FUNCTION_CHECKS) -j $(ECO3_FUNCTION_JOBS) --out $(BUILD)/signoff/eco3-function

eco3-unit: $(ECO3_COPY)
	@failed=""; for folder in $(UNIT_FOLDERS); do \
	  echo "== unit tests of the copy: $$folder"; $(MAKE) --no-print-directory -C $(ECO3_SRC)/tests/unit/$$folder || failed="$$failed $$folder"; \
	done; \
	for test in $(UNIT_SHARED); do \
	  echo "== unit tests of the copy: shared $$test"; (cd $(ECO3_SRC) && bash tests/unit/shared/run.sh $$test) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi

ECO3_MODEL_JOBS ?= 4

eco3-model-check: $(ECO3_COPY)
	python3 $(ECO3_SRC)/tests/model/check_model.py --seeds 2 --jobs $(ECO3_MODEL_JOBS)

eco3-lane-timing: $(ECO3_COPY)
	$(MAKE) --no-print-directory -C $(ECO3_SRC)/tests/unit/lane timing

eco3-fourstate: $(ECO3_COPY)
	$(MAKE) --no-print-directory fourstate FOURSTATE_ROOT=$(ECO3_SRC) FOURSTATE_DIR=$(ECO3_BUILD)/fourstate

# RELEASE 1.4 LAYOUT
# Release 1.3's settings: closed at 1.111 ns with the grade's settings and the
# loop margin, in release 1.1's outline, and judged at both clocks.
E3G_BUILD := $(BUILD)/e3g
E3G_SETTINGS := FLOW_BUILD=$(E3G_BUILD) RTL_DIR=$(ECO3_SRC)/rtl \
                FUNC_SDC=constraints/bdm_func_900.sdc FLOW_CONFIG=flow/config_900_eco2.mk \
                OUTLINE=flow/outline_900.mk PDN_SCRIPT=flow/pdn_900.tcl \
                CTS_HOOKS="flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/loop_margin.tcl" \
                EARLY_CONFIG=signoff/bdm_900_eco3.toml EARLY_OUT=$(BUILD)/signoff/e3g-early
E3G_RESULTS = $(abspath $(E3G_BUILD)/orfs)/results/asap7/bdm/base
E3G_DEF := $(E3G_BUILD)/final/$(DESIGN_TOP).def
E3G_NETLIST := $(E3G_BUILD)/synth/$(DESIGN_TOP).v
E3G_HOLD = $(if $(E3G_HOLD_PLACED),-o $(E3G_RESULTS)/3_place.odb)

e3g-%: $(ECO3_G900_DESIGN)
	$(MAKE) --no-print-directory $(E3G_SETTINGS) $(E3G_HOLD) $*

# TIMING ECO OF THE 900 MHZ SET
# The router's timer, with the multi-input switching delay counted and scan_en
# held at 0, reads the grade's paths slower than sign-off's. The grade's Vt
# swap (flow/eco_grade_vt.tcl) runs on E3G1's routed database, and the result
# is judged at 900 MHz under signoff/bdm_900_eco3.toml. No cell moves and no
# wire changes.
E3G_ECO := e3g_eco1
E3G_ECO_BUILD := $(BUILD)/e3g-eco1
E3G_ECO_RESULTS = $(abspath $(E3G_BUILD)/orfs)/results/asap7/bdm/$(E3G_ECO)
E3G_ECO_REPORTS = $(abspath $(E3G_BUILD)/orfs)/reports/asap7/bdm/$(E3G_ECO)
E3G_ECO_LOGS = $(abspath $(E3G_BUILD)/orfs)/logs/asap7/bdm/$(E3G_ECO)
E3G_ECO_DEF := $(E3G_ECO_BUILD)/final/$(DESIGN_TOP).def
E3G_ECO_GDS := $(E3G_ECO_BUILD)/final/$(DESIGN_TOP).gds
E3G_ECO_SETUP_MARGIN := 10
E3G_ECO_HOLD_MARGIN := 10

.PHONY: e3g-eco e3g-eco-floorplan-check e3g-eco-target-check e3g-eco-scan-sim e3g-eco-ir-bumps e3g-eco-drop-check

e3g-eco: $(ECO3_G900_DESIGN)
	$(MAKE) --no-print-directory $(E3G_SETTINGS) release-14-eco

ifeq ($(FLOW_BUILD),$(E3G_BUILD))
$(eval $(call content_stamp,e3g_eco,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(FLOW_CONFIG) \
  flow/eco_grade_vt.tcl $(LAYOUT_TIMER_SETTINGS),$(E3G_ECO_SETUP_MARGIN) $(E3G_ECO_HOLD_MARGIN)))

$(E3G_ECO_RESULTS)/5_route.odb: $(STAMPS)/e3g_eco
	rm -rf $(E3G_ECO_RESULTS) $(E3G_ECO_REPORTS) $(E3G_ECO_LOGS)
	@mkdir -p $(E3G_ECO_RESULTS) $(E3G_ECO_REPORTS) $(E3G_ECO_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(E3G_ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(E3G_ECO_RESULTS)/eco_start.sdc
	$(ORFS) FLOW_VARIANT=$(E3G_ECO) run RUN_SCRIPT=$(abspath flow/eco_grade_vt.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_REPORT=$(abspath $(E3G_ECO_BUILD)/final/eco_report.txt) TIMER_SETTINGS=$(abspath $(LAYOUT_TIMER_SETTINGS)) \
	  ECO_SETUP_MARGIN=$(E3G_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(E3G_ECO_HOLD_MARGIN) \
	  > $(E3G_ECO_BUILD)/final/eco.log 2>&1 || { tail -30 $(E3G_ECO_BUILD)/final/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(E3G_ECO_RESULTS)/5_route.sdc
	rm $(E3G_ECO_RESULTS)/eco_start.odb

$(E3G_ECO_RESULTS)/6_final.gds: $(E3G_ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(E3G_ECO) do-finish do-gds > $(E3G_ECO_BUILD)/final/finish.log 2>&1 \
	  || { tail -30 $(E3G_ECO_BUILD)/final/finish.log; exit 1; }
	ODB_FILE=$(E3G_ECO_RESULTS)/6_final.odb DEF_FILE=$(E3G_ECO_DEF) \
	$(LAYOUT_RUN) flow/write_def.tcl > $(E3G_ECO_BUILD)/final/write_def.log 2>&1
	cp $(E3G_ECO_RESULTS)/6_final.gds $(E3G_ECO_GDS)

.PHONY: release-14-eco
release-14-eco: $(E3G_ECO_RESULTS)/6_final.gds
endif

# Own checks of the ECO layout. The target check's netlist stays E3G1's
# synthesis, which the swaps do not change.
e3g-eco-floorplan-check: e3g-eco
	DEF=$(E3G_ECO_DEF) ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(E3G_ECO_BUILD)/final/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(E3G_ECO_BUILD)/final/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(E3G_ECO_BUILD)/final/floorplan_check.log && [ $$status -eq 0 ]

e3g-eco-target-check: e3g-eco
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E3G_ECO_BUILD)/targets TARGET_DEF=$(E3G_ECO_DEF) \
	  TARGET_NETLIST=$(E3G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e3g-eco-scan-sim: e3g-eco
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E3G_ECO_RESULTS)/6_final.v

e3g-eco-ir-bumps: e3g-eco
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E3G_ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_900_eco3.toml \
	  IR_BUMPS_NAME=bdm_900_eco3_bumps IR_BUMPS_DIR=$(E3G_ECO_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e3g-eco-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E3G_ECO_DEF) \
	  assumed=$(BUILD)/signoff/bdm_900_eco3/report.json

# OWN CHECKS AT BOTH CLOCKS
# Targets at each clock, with the mean port-register insertion held within
# 10 ps of release 1.1's, the scan shift through every chain, the four-state
# run of the copy, and the drop at the assumed and shifted bumps no higher
# than release 1.1's.
.PHONY: e3-target-check e3-ir-bumps e3-drop-check e3g-target-check e3g-scan-sim

e3-target-check: e3g-gds
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E3G_BUILD)/targets_850 TARGET_DEF=$(E3G_DEF) \
	  TARGET_NETLIST=$(E3G_NETLIST) TARGET_SDC=constraints/bdm_func.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e3-ir-bumps: e3g-gds
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E3G_DEF) IR_BUMPS_CONFIG=signoff/bdm_eco3.toml \
	  IR_BUMPS_NAME=bdm_eco3_bumps IR_BUMPS_DIR=$(E3G_BUILD)/ir-bumps_850 IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e3-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E3G_DEF) \
	  assumed=$(BUILD)/signoff/bdm_eco3/report.json

e3g-target-check: e3g-gds
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E3G_BUILD)/targets TARGET_DEF=$(E3G_DEF) \
	  TARGET_NETLIST=$(E3G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e3g-scan-sim: e3g-gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E3G_RESULTS)/6_final.v

# WHOLE SIGN-OFF
# The layout from its synthesis to GDS (and the grade's timing ECO on it), then
# the whole sign-off run at each clock with the drop at the shifted bumps
# beside it and the own checks.
# Release 1.1's DEF is rebuilt first, since the layout is held to its
# abstract.
E3_OWN_CHECKS := e3g-floorplan-check-final e3-target-check e3g-scan-sim eco3-fourstate e3-drop-check
E3G_ECO_OWN_CHECKS := e3g-eco-floorplan-check e3g-eco-target-check e3g-eco-scan-sim eco3-fourstate e3g-eco-drop-check

.PHONY: signoff-1.4 signoff-1.4-900

signoff-1.4: release-1.0-layout
	$(MAKE) --no-print-directory eco e3g-gds eco3-design
	$(call whole_signoff,signoff/bdm_eco3.toml,bdm_eco3,$(E3_OWN_CHECKS),e3-ir-bumps)

signoff-1.4-900: release-1.0-layout
	$(MAKE) --no-print-directory eco e3g-gds eco3-design e3g-eco
	$(call whole_signoff,signoff/bdm_900_eco3.toml,bdm_900_eco3,$(E3G_ECO_OWN_CHECKS),e3g-eco-ir-bumps)
