# ECO 2: the lane repair (release 1.3). The frozen tree and ECO 1's copy stay
# as they are. A copy of the tree gets ECO 1's patches and then those in eco2/,
# its stimulus and unit vectors are generated again from its own model, and
# the copy is laid out afresh in release 1.1's outline. Release 1.3 is one
# layout (make e2g-<target>), closed at the 900 MHz grade's clock and signed
# off at 850 MHz and at 900 MHz. The first layout of the copy at 850 MHz (make
# e2-<target>) stays as a trial outside make signoff and CI.
ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES ?= $(sort $(wildcard eco2/*.patch))
ECO2_TREE := rtl model tb tests models design.json
ECO2_COPY := $(ECO2_BUILD)/src.done
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_FUNCTION_JOBS ?= 4

.PHONY: eco2-src eco2-design eco2-function eco2-bench eco2-unit eco2-model-check eco2-fourstate eco2-lane-timing

# PATCHED COPY
# Made in a folder of its own and moved into place, so that a failed patch
# never leaves a half-patched copy. The model changes the expected beats and
# unit vectors, so they are written again by the copy's own generators.
$(eval $(call content_stamp,eco2_src,$(ECO_TREE_FILES) $(wildcard models/*.v) $(ECO_PATCHES) $(ECO2_PATCHES),$(ECO2_PATCHES)))

$(ECO2_COPY): $(STAMPS)/eco2_src
	@mkdir -p $(ECO2_BUILD)
	@work=$$(mktemp -d $(ECO2_BUILD)/src.XXXXXX) && \
	cp -r $(ECO2_TREE) $$work/ && \
	find $$work -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  echo "apply $$patch"; patch -d $$work -p1 --no-backup-if-mismatch -s < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	if [ -n "$$(find $$work -name '*.rej' -o -name '*.orig')" ]; then echo "a patch left rejects in $$work"; exit 1; fi && \
	{ python3 $$work/tests/cases/bench/gen_bench.py --out $$work/tests/cases/bench && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/front vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/back vectors && \
	  $(MAKE) -s --no-print-directory -C $$work/tests/unit/seq vectors; } > $(ECO2_BUILD)/generate.log 2>&1 || \
	  { tail -20 $(ECO2_BUILD)/generate.log; rm -rf $$work; exit 1; } && \
	rm -rf $(ECO2_SRC) && mv $$work $(ECO2_SRC)
	@touch $@

eco2-src: $(ECO2_COPY)

# DESIGN DESCRIPTIONS
# One for each clock: 850 MHz with release 1.1's constraints, and the grade.
# Both name the flow settings that built the one layout.
ECO2_G900_DESIGN := $(ECO2_BUILD)/design_900.json

$(ECO2_DESIGN): $(ECO2_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO2_SRC) --out $@ --flow-config flow/config_900_eco2.mk

$(ECO2_G900_DESIGN): $(ECO2_COPY) scripts/eco_design.py
	python3 scripts/eco_design.py --copy $(ECO2_SRC) --out $@ --dsp-period-ns 1.111 \
	  --flow-sdc constraints/bdm_func_900.sdc --flow-config flow/config_900_eco2.mk

eco2-design: $(ECO2_DESIGN) $(ECO2_G900_DESIGN)

# FUNCTION CHECKS OF THE COPY
# eco2-bench is the short set for landing; eco2-function adds coverage and
# mutants. The unit tests, the model check and the four-state run use the
# copy's own sources and generated vectors.
eco2-bench: $(ECO2_DESIGN)
	signoff run signoff/bdm_eco2.toml --only lock,design,bench -j $(ECO2_FUNCTION_JOBS) --out $(BUILD)/signoff/eco2-bench

eco2-function: $(ECO2_DESIGN)
	signoff run signoff/bdm_eco2.toml --only $(FUNCTION_CHECKS) -j $(ECO2_FUNCTION_JOBS) --out $(BUILD)/signoff/eco2-function

eco2-unit: $(ECO2_COPY)
	@failed=""; for folder in $(UNIT_FOLDERS); do \
	  echo "== unit tests of the copy: $$folder"; $(MAKE) --no-print-directory -C $(ECO2_SRC)/tests/unit/$$folder || failed="$$failed $$folder"; \
	done; \
	for test in $(UNIT_SHARED); do \
	  echo "== unit tests of the copy: shared $$test"; (cd $(ECO2_SRC) && bash tests/unit/shared/run.sh $$test) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi

eco2-model-check: $(ECO2_COPY)
	python3 $(ECO2_SRC)/tests/model/check_model.py --seeds 2 --jobs 2

# Switch cost, reading stops and time to the stopped bit on the lane test's
# cases, the figures of the lane notes and the interface.
eco2-lane-timing: $(ECO2_COPY)
	$(MAKE) --no-print-directory -C $(ECO2_SRC)/tests/unit/lane timing

eco2-fourstate: $(ECO2_COPY)
	$(MAKE) --no-print-directory fourstate FOURSTATE_ROOT=$(ECO2_SRC) FOURSTATE_DIR=$(ECO2_BUILD)/fourstate

# TRIAL LAYOUT AT 850 MHZ
# Release 1.1's outline and abstract, taken as given so that the layout drops
# into the same die plan, with the grade's grid and BUFx24 in the tree's list.
# Its tree missed release 1.1's port-register clock by 41 to 46 ps at SS, so
# it is no release; make signoff and CI don't build it.
E2_BUILD := $(BUILD)/e2
E2_SETTINGS := FLOW_BUILD=$(E2_BUILD) RTL_DIR=$(ECO2_SRC)/rtl \
               FUNC_SDC=constraints/bdm_func.sdc FLOW_CONFIG=flow/config_eco2.mk \
               OUTLINE=flow/outline_900.mk PDN_SCRIPT=flow/pdn_900.tcl \
               CTS_HOOKS="flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/loop_margin.tcl" \
               EARLY_CONFIG=signoff/bdm_eco2.toml EARLY_OUT=$(BUILD)/signoff/e2-early
E2_RESULTS = $(abspath $(E2_BUILD)/orfs)/results/asap7/bdm/base
E2_DEF := $(E2_BUILD)/final/$(DESIGN_TOP).def
E2_NETLIST := $(E2_BUILD)/synth/$(DESIGN_TOP).v
E2_HOLD = $(if $(E2_HOLD_PLACED),-o $(E2_RESULTS)/3_place.odb)

e2-%: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory $(E2_SETTINGS) $(E2_HOLD) $*

# RELEASE 1.3 LAYOUT
# Closed at 1.111 ns with the grade's settings and the loop margin, in release
# 1.1's outline, and judged at both clocks.
E2G_BUILD := $(BUILD)/e2g
E2G_SETTINGS := FLOW_BUILD=$(E2G_BUILD) RTL_DIR=$(ECO2_SRC)/rtl \
                FUNC_SDC=constraints/bdm_func_900.sdc FLOW_CONFIG=flow/config_900_eco2.mk \
                OUTLINE=flow/outline_900.mk PDN_SCRIPT=flow/pdn_900.tcl \
                CTS_HOOKS="flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/loop_margin.tcl" \
                EARLY_CONFIG=signoff/bdm_900_eco2.toml EARLY_OUT=$(BUILD)/signoff/e2g-early
E2G_RESULTS = $(abspath $(E2G_BUILD)/orfs)/results/asap7/bdm/base
E2G_DEF := $(E2G_BUILD)/final/$(DESIGN_TOP).def
E2G_NETLIST := $(E2G_BUILD)/synth/$(DESIGN_TOP).v
E2G_HOLD = $(if $(E2G_HOLD_PLACED),-o $(E2G_RESULTS)/3_place.odb)

e2g-%: $(ECO2_G900_DESIGN)
	$(MAKE) --no-print-directory $(E2G_SETTINGS) $(E2G_HOLD) $*

# TIMING ECO OF THE 900 MHZ SET
# The router's timer, with the multi-input switching delay counted and scan_en
# held at 0, reads E2G1's CORDIC paths about 62 ps slower than sign-off's. The
# grade's Vt swap (flow/eco_grade_vt.tcl) runs on E2G1's routed database, and
# the result is judged at 900 MHz under signoff/bdm_900_eco2.toml. No cell
# moves and no wire changes.
E2G_ECO := e2g_eco1
E2G_ECO_BUILD := $(BUILD)/e2g-eco1
E2G_ECO_RESULTS = $(abspath $(E2G_BUILD)/orfs)/results/asap7/bdm/$(E2G_ECO)
E2G_ECO_REPORTS = $(abspath $(E2G_BUILD)/orfs)/reports/asap7/bdm/$(E2G_ECO)
E2G_ECO_LOGS = $(abspath $(E2G_BUILD)/orfs)/logs/asap7/bdm/$(E2G_ECO)
E2G_ECO_DEF := $(E2G_ECO_BUILD)/final/$(DESIGN_TOP).def
E2G_ECO_GDS := $(E2G_ECO_BUILD)/final/$(DESIGN_TOP).gds
E2G_ECO_SETUP_MARGIN := 10
E2G_ECO_HOLD_MARGIN := 10

.PHONY: e2g-eco e2g-eco-floorplan-check e2g-eco-target-check e2g-eco-scan-sim e2g-eco-ir-bumps e2g-eco-drop-check

e2g-eco: $(ECO2_G900_DESIGN)
	$(MAKE) --no-print-directory $(E2G_SETTINGS) release-13-eco

ifeq ($(FLOW_BUILD),$(E2G_BUILD))
$(eval $(call content_stamp,e2g_eco,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(FLOW_CONFIG) \
  flow/eco_grade_vt.tcl $(LAYOUT_TIMER_SETTINGS),$(E2G_ECO_SETUP_MARGIN) $(E2G_ECO_HOLD_MARGIN)))

$(E2G_ECO_RESULTS)/5_route.odb: $(STAMPS)/e2g_eco
	rm -rf $(E2G_ECO_RESULTS) $(E2G_ECO_REPORTS) $(E2G_ECO_LOGS)
	@mkdir -p $(E2G_ECO_RESULTS) $(E2G_ECO_REPORTS) $(E2G_ECO_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(E2G_ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(E2G_ECO_RESULTS)/eco_start.sdc
	$(ORFS) FLOW_VARIANT=$(E2G_ECO) run RUN_SCRIPT=$(abspath flow/eco_grade_vt.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_REPORT=$(abspath $(E2G_ECO_BUILD)/final/eco_report.txt) TIMER_SETTINGS=$(abspath $(LAYOUT_TIMER_SETTINGS)) \
	  ECO_SETUP_MARGIN=$(E2G_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(E2G_ECO_HOLD_MARGIN) \
	  > $(E2G_ECO_BUILD)/final/eco.log 2>&1 || { tail -30 $(E2G_ECO_BUILD)/final/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(E2G_ECO_RESULTS)/5_route.sdc
	rm $(E2G_ECO_RESULTS)/eco_start.odb

$(E2G_ECO_RESULTS)/6_final.gds: $(E2G_ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(E2G_ECO) do-finish do-gds > $(E2G_ECO_BUILD)/final/finish.log 2>&1 \
	  || { tail -30 $(E2G_ECO_BUILD)/final/finish.log; exit 1; }
	ODB_FILE=$(E2G_ECO_RESULTS)/6_final.odb DEF_FILE=$(E2G_ECO_DEF) \
	$(LAYOUT_RUN) flow/write_def.tcl > $(E2G_ECO_BUILD)/final/write_def.log 2>&1
	cp $(E2G_ECO_RESULTS)/6_final.gds $(E2G_ECO_GDS)

.PHONY: release-13-eco
release-13-eco: $(E2G_ECO_RESULTS)/6_final.gds
endif

# Own checks of the ECO layout. The target check's netlist stays E2G1's
# synthesis, which the swaps do not change.
e2g-eco-floorplan-check: e2g-eco
	DEF=$(E2G_ECO_DEF) ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(E2G_ECO_BUILD)/final/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(E2G_ECO_BUILD)/final/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(E2G_ECO_BUILD)/final/floorplan_check.log && [ $$status -eq 0 ]

e2g-eco-target-check: e2g-eco
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E2G_ECO_BUILD)/targets TARGET_DEF=$(E2G_ECO_DEF) \
	  TARGET_NETLIST=$(E2G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e2g-eco-scan-sim: e2g-eco
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E2G_ECO_RESULTS)/6_final.v

e2g-eco-ir-bumps: e2g-eco
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E2G_ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_900_eco2.toml \
	  IR_BUMPS_NAME=bdm_900_eco2_bumps IR_BUMPS_DIR=$(E2G_ECO_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e2g-eco-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E2G_ECO_DEF) \
	  assumed=$(BUILD)/signoff/bdm_900_eco2/report.json

# OWN CHECKS AT BOTH CLOCKS
# Those of the 900 MHz grade, on the one layout: targets at each clock, with the mean
# port-register insertion held within 10 ps of release 1.1's, the scan shift
# through every chain, the four-state run of the copy, and the drop at the
# assumed and shifted bumps no higher than release 1.1's.
.PHONY: e2-target-check e2-scan-sim e2-ir-bumps e2-drop-check e2g-target-check e2g-scan-sim e2g-ir-bumps e2g-drop-check

e2-target-check: e2g-gds
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E2G_BUILD)/targets_850 TARGET_DEF=$(E2G_DEF) \
	  TARGET_NETLIST=$(E2G_NETLIST) TARGET_SDC=constraints/bdm_func.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e2-scan-sim: e2g-scan-sim

e2-ir-bumps: e2g-gds
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E2G_DEF) IR_BUMPS_CONFIG=signoff/bdm_eco2.toml \
	  IR_BUMPS_NAME=bdm_eco2_bumps IR_BUMPS_DIR=$(E2G_BUILD)/ir-bumps_850 IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e2-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E2G_DEF) \
	  assumed=$(BUILD)/signoff/bdm_eco2/report.json

e2g-target-check: e2g-gds
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(E2G_BUILD)/targets TARGET_DEF=$(E2G_DEF) \
	  TARGET_NETLIST=$(E2G_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

e2g-scan-sim: e2g-gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(E2G_RESULTS)/6_final.v

e2g-ir-bumps: e2g-gds
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(E2G_DEF) IR_BUMPS_CONFIG=signoff/bdm_900_eco2.toml \
	  IR_BUMPS_NAME=bdm_900_eco2_bumps IR_BUMPS_DIR=$(E2G_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

e2g-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(E2G_DEF) \
	  assumed=$(BUILD)/signoff/bdm_900_eco2/report.json

# WHOLE SIGN-OFF
# The layout from its synthesis to GDS (and the grade's timing ECO on it), then
# the whole sign-off run at each clock with the drop at the shifted bumps beside
# it and the own checks. Release 1.1's DEF is rebuilt first, since the layout
# is held to its abstract.
E2_OWN_CHECKS := e2g-floorplan-check-final e2-target-check e2-scan-sim eco2-fourstate e2-drop-check
E2G_OWN_CHECKS := e2g-floorplan-check-final e2g-target-check e2g-scan-sim eco2-fourstate e2g-drop-check
E2G_ECO_OWN_CHECKS := e2g-eco-floorplan-check e2g-eco-target-check e2g-eco-scan-sim eco2-fourstate e2g-eco-drop-check

.PHONY: signoff-1.3 signoff-1.3-900

signoff-1.3: release-1.0-layout
	$(MAKE) --no-print-directory eco e2g-gds eco2-design
	$(call whole_signoff,signoff/bdm_eco2.toml,bdm_eco2,$(E2_OWN_CHECKS),e2-ir-bumps)

signoff-1.3-900: release-1.0-layout
	$(MAKE) --no-print-directory eco e2g-gds eco2-design e2g-eco
	$(call whole_signoff,signoff/bdm_900_eco2.toml,bdm_900_eco2,$(E2G_ECO_OWN_CHECKS),e2g-eco-ir-bumps)
