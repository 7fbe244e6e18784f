# Gnatcatcher-BDM build and checks

SHELL := /bin/bash
JOBS ?= 8
BUILD := build
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

-include tools/tools.mk
-include tools/scan_sim.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/eco2.mk
-include flow/eco3.mk
-include flow/eco4.mk
-include flow/eco5.mk
-include flow/grade900.mk
-include flow/grade900_eco.mk
-include flow/bdm3.mk
-include flow/bdm3_bench.mk
-include scripts/bdm3_checks.mk
-include flow/handoff.mk
-include tools/switching_delay.mk
-include scripts/scan.mk
-include scripts/targets.mk
-include scripts/ir_bumps.mk
-include scripts/integration.mk
-include scripts/slack_classes.mk
-include scripts/drop_map.mk

.PHONY: help ci unit fourstate bench-sim model-check function signoff scan-sim-placed clean

help:
	@echo "make ci              the landing checks, eco-src and eco5-design, then seven streams side by side, logs in build/ci:"
	@echo "                       flow-ci, then early, equiv, floorplan-check and scan-sim-placed on its layout;"
	@echo "                       the same with g900-; bdm3-design, then bdm3-bench beside bdm3-flow-ci and"
	@echo "                       bdm3-early, bdm3-equiv and bdm3-floorplan-check on its layout;"
	@echo "                       eco5-bench, eco5-unit, eco5-model-check and eco5-fourstate"
	@echo "                       beside e5g-flow-ci and e5g-early, e5g-equiv and e5g-floorplan-check on its layout;"
	@echo "                       function; eco-function; unit, bench-sim, fourstate, model-check and"
	@echo "                       eco-slicer-mutants"
	@echo "make flow-ci         synthesis, floorplan and placement, stopped by the flow's own checks"
	@echo "make early           sign-off's early check of the placed layout (constraints and taps)"
	@echo "make equiv           equivalence of the placed netlist with the RTL"
	@echo "make floorplan-check the placed layout and the flow's settings against the floorplan and scan targets"
	@echo "make scan-sim-placed shift simulation through every scan chain of the placed netlist"
	@echo "make function        sign-off function checks (lock, design, bench, coverage, mutants)"
	@echo "make unit            unit tests of every RTL unit against the model (make -j N unit: N at once)"
	@echo "make model-check     reference model on generated packets"
	@echo "make fourstate       four-state simulation: no control output unknown after reset"
	@echo "make bench-sim       the top-level bench's runs in the four-state simulator"
	@echo "make signoff         every grade: the flow to GDS, the whole sign-off run and the project's own checks"
	@echo "make signoff-1.1, signoff-900, signoff-1.2, signoff-1.0  one grade or release alone"
	@echo "make signoff-bdm3    the three-lane derivative: its flow to GDS, the whole sign-off run and its own checks"
	@echo "make bdm3-place, bdm3-gds, bdm3-early, bdm3-equiv  the three-lane derivative's flow targets (any flow target with bdm3-)"
	@echo "make g900-place, g900-gds, g900-early, g900-equiv  the 900 MHz grade's flow targets (any flow target with g900-)"
	@echo "make g900-eco        the grade's timing ECO on its routed database (release 1.2.2's layout)"
	@echo "make eco5-src, eco5-bench, eco5-function, eco5-unit, eco5-model-check, eco5-fourstate  the fourth lane repair's"
	@echo "                     patched copy (ECO 1 and eco2/ to eco5/ patches, stimulus and vectors generated again) and its checks"
	@echo "make e5g-gds         release 1.6's one layout of that copy, closed at 900 MHz (any flow target with e5g-)"
	@echo "make signoff-1.6, signoff-1.6-900  release 1.6's layout at either clock: the layout to GDS, the whole sign-off run and own checks"
	@echo "make eco4-src, e4g-gds, signoff-1.5, signoff-1.5-900  release 1.5 (eco4/ patches), outside make signoff and CI"
	@echo "make eco3-src, e3g-gds, signoff-1.4, signoff-1.4-900  release 1.4 (eco3/ patches), outside make signoff and CI"
	@echo "make eco2-src, e2g-gds, signoff-1.3, signoff-1.3-900  release 1.3 (eco2/ patches), outside make signoff and CI"
	@echo "make target-check    the targets that sign-off does not measure (SLVT share, loop slack, port-register clocks, Wi-Fi latency)"
	@echo "make scan-sim        shift simulation through every scan chain of the routed netlist"
	@echo "make handoff         the views for chip integration: release 1.1 into build/handoff, the 900 MHz grade (release 1.2.2) into build/handoff-900,"
	@echo "                     release 1.6 into build/handoff-1.6 (850 MHz) and build/handoff-1.6-900 (make handoff-1.6);"
	@echo "                     make handoff-1.5, handoff-1.4 and handoff-1.3 write releases 1.5's, 1.4's and 1.3's two sets"
	@echo "make handoff-switching-delay  one hand-off set in the router's timer, with and without its switching delay (fails below 0 ps)"
	@echo "make integration-figures  pin places, supply straps and clock insertion at SS, TT and FF, for the integration notes"
	@echo "Threads, default for a 15-core machine that runs make ci alone: JOBS=8 (function), EARLY_JOBS=6,"
	@echo "  UNIT_JOBS=4, SIM_THREADS=2, TOOL_THREADS=8 (synthesis, layout, equivalence)"

# UNIT TESTS
# Every folder and every shared test is a target of its own, so that make -j
# builds them side by side. The longest come first, to end close together.
UNIT_FOLDERS := lane front back seq
UNIT_SHARED := cfg_ring top out_arb wrappers reset_sync wifi_pipe
UNIT_ORDER := shared-cfg_ring lane shared-top front back seq shared-out_arb shared-wrappers shared-reset_sync shared-wifi_pipe
UNIT_JOBS ?= 4

.PHONY: $(addprefix unit-,$(UNIT_ORDER))

unit: $(addprefix unit-,$(UNIT_ORDER))

$(addprefix unit-,$(UNIT_FOLDERS)): unit-%:
	@echo "== unit tests: $*"; $(MAKE) --no-print-directory -C tests/unit/$*

$(addprefix unit-shared-,$(UNIT_SHARED)): unit-shared-%:
	@echo "== unit tests: shared $*"; bash tests/unit/shared/run.sh $*

# FOUR-STATE SIMULATION
# FOURSTATE_ROOT may name a patched copy of the sources (make eco-fourstate).
FOURSTATE_ROOT ?= .
FOURSTATE_DIR ?= $(BUILD)/fourstate

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@{ echo $(FOURSTATE_ROOT)/rtl/bdm_pkg.sv; ls $(FOURSTATE_ROOT)/rtl/*.sv $(FOURSTATE_ROOT)/rtl/lane/*.sv | grep -v bdm_pkg; ls models/*.v; \
	   echo $(FOURSTATE_ROOT)/tests/fourstate/fourstate_tb.sv; } > $(FOURSTATE_DIR)/files.f
	$(call FOURSTATE_RUN,$(FOURSTATE_DIR)/files.f,fourstate_tb) > $(FOURSTATE_DIR)/run.log 2>&1; \
	status=$$?; tail -5 $(FOURSTATE_DIR)/run.log; exit $$status

# BENCH IN THE FOUR-STATE SIMULATOR
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

bench-sim:
	@mkdir -p $(BUILD)/bench-sim
	@{ echo rtl/bdm_pkg.sv; ls rtl/*.sv rtl/lane/*.sv | grep -v bdm_pkg; ls models/*.v; echo tb/bdm_tb.sv; } > $(BUILD)/bench-sim/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call BENCH_SIM_RUN,$(BUILD)/bench-sim/files.f,bdm_tb,$$run) > $(BUILD)/bench-sim/$$run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 2 $(BUILD)/bench-sim/$$run.log | grep -c '^BENCH PASS')" = 1 ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (see $(BUILD)/bench-sim/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; echo "bench in the four-state simulator: $$failed failed"; [ $$failed -eq 0 ]

model-check:
	python3 tests/model/check_model.py --seeds 2 --jobs 2

# SIGN-OFF GROUPS
function:
	signoff run signoff/bdm.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/function

# LANDING CHECKS
# The patched copies of ECO 1 and ECO 2 are made first, then seven streams run
# side by side (scripts/ci.sh), every check with its own log in build/ci:
# - the flow through placement, then the early sign-off beside the equivalence
#   proof, the floorplan check and the scan shift simulation of that layout
# - the same for the 900 MHz grade's layout, from ECO 1's copy
# - the three-lane derivative's copy and stimulus, from ECO 2's copy, then its
#   bench's short runs beside its flow through placement, and the early
#   sign-off, equivalence proof and floorplan check of that layout
# - ECO 2's bench, unit tests, model check and four-state run beside its
#   850 MHz layout through placement, and the early sign-off, equivalence
#   proof and floorplan check of that layout
# - the sign-off function checks
# - the sign-off function checks of the patched copy
# - the unit tests, the bench and four-state simulations and the model, then
#   the mutant test of the patched slicer
# Every check runs, and make ci fails if any of them fails.
ci:
	@MAKE="$(MAKE)" PLACED=$(ORFS_RESULTS)/3_place.odb ECO_DESIGN=$(ECO_BUILD)/design.json \
	  BDM3_COPY=$(BDM3_COPY) BDM3_DESIGN=$(BDM3_DESIGN) UNIT_JOBS=$(UNIT_JOBS) \
	  ECO5_COPY=$(ECO5_COPY) ECO5_DESIGN=$(ECO5_DESIGN) ECO5_G900_DESIGN=$(ECO5_G900_DESIGN) \
	  bash scripts/ci.sh

scan-sim-placed: $(ORFS_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_BUILD)/place/$(DESIGN_TOP).v

# WHOLE SIGN-OFF
# make signoff judges every released grade. For release 1.1 (make
# signoff-1.1) the frozen tree's flow rebuilds release 1.0's routed database
# (its DEF must equal the released one), the ECO is applied to it, and the
# sign-off command judges the ECO layout under signoff/bdm_eco1.toml with the
# drop at the shifted bumps beside it and the project's own checks of that
# layout. The 900 MHz grade (make signoff-900) is laid out from the patched
# copy, its timing ECO is applied to that routed database, and the ECO layout
# is judged under signoff/bdm_900_eco1.toml in the same way. make signoff-1.2
# judges the grade's layout before the ECO under signoff/bdm_900.toml, and
# make signoff-1.0 the rebuilt release 1.0 layout under signoff/bdm.toml. Every part
# runs; a target passes only on SIGNOFF PASS with every own check and bump
# position passed.
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, which
# later runs are held to; record only a run whose layout is the one handed off.
# SIGNOFF_RELEASE=--release applies the release bars, which hold the run to
# the recorded figures, so it never goes with --record.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
OWN_CHECKS := floorplan-check-final target-check scan-sim fourstate
ECO_OWN_CHECKS := eco-floorplan-check eco-target-check eco-scan-sim eco-fourstate

# $(1) configuration, $(2) output folder below build/signoff, $(3) own checks,
# $(4) target of the drop at shifted bumps
define whole_signoff
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) --no-print-directory $(4) > $(BUILD)/signoff/$(4).log 2>&1 & bumps=$$!; \
	signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/$(2) > $(BUILD)/signoff/$(2).log 2>&1; \
	tail -n 1 $(BUILD)/signoff/$(2).log; \
	tail -n 1 $(BUILD)/signoff/$(2).log | grep -q "^SIGNOFF PASS" || failed="$$failed sign-off"; \
	for check in $(3); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then echo "pass $$check"; \
	  else echo "FAIL $$check (see $(BUILD)/signoff/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if wait $$bumps; then echo "pass $(4)"; grep -E '^(ew|ns)|^(PASS|FAIL) +drop_|^DROP CHECK' $(BUILD)/signoff/$(4).log; \
	else echo "FAIL $(4) (see $(BUILD)/signoff/$(4).log)"; grep -E '^(PASS|FAIL) +drop_|^DROP CHECK' $(BUILD)/signoff/$(4).log; failed="$$failed $(4)"; fi; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; echo "signed off"
endef

G900_OWN_CHECKS := g900-floorplan-check-final g900-target-check g900-scan-sim eco-fourstate g900-drop-check
G900_ECO_OWN_CHECKS := g900-eco-floorplan-check g900-eco-target-check g900-eco-scan-sim eco-fourstate g900-eco-drop-check

.PHONY: signoff-1.0 signoff-1.1 signoff-900 signoff-1.2 release-1.0-layout release-1.2-layout

# The frozen tree must rebuild release 1.0's routed layout byte for byte.
release-1.0-layout:
	$(MAKE) --no-print-directory gds
	@sha256sum -c eco/release_1.0_def.sha256 || { echo "the rebuilt layout is not release 1.0's"; exit 1; }

# Each whole run takes about 30 GB, so the grades are judged one after the
# other: releases 1.1 and 1.2.2, then release 1.6 at both clocks. Every part
# runs, and make signoff fails if any fails.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-1.1 || failed="$$failed 1.1"; \
	$(MAKE) --no-print-directory signoff-900 || failed="$$failed 900"; \
	$(MAKE) --no-print-directory signoff-1.6 || failed="$$failed 1.6"; \
	$(MAKE) --no-print-directory signoff-1.6-900 || failed="$$failed 1.6-900"; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; echo "every grade signed off"

signoff-1.1: release-1.0-layout
	$(MAKE) --no-print-directory eco
	$(call whole_signoff,signoff/bdm_eco1.toml,bdm_eco1,$(ECO_OWN_CHECKS),eco-ir-bumps)

# The grade's own flow must rebuild release 1.2's routed layout byte for byte.
# Its frozen check compares it with release 1.1's layout, so that layout is
# rebuilt first.
release-1.2-layout: release-1.0-layout
	$(MAKE) --no-print-directory eco g900-gds
	@sha256sum -c flow/release_1.2_def.sha256 || { echo "the rebuilt layout is not release 1.2's"; exit 1; }

# The grade's timing ECO starts from release 1.2's layout and is held to it.
signoff-900: release-1.2-layout
	$(MAKE) --no-print-directory g900-eco
	$(call whole_signoff,signoff/bdm_900_eco1.toml,bdm_900_eco1,$(G900_ECO_OWN_CHECKS),g900-eco-ir-bumps)

signoff-1.2: release-1.2-layout
	$(call whole_signoff,signoff/bdm_900.toml,bdm_900,$(G900_OWN_CHECKS),g900-ir-bumps)

signoff-1.0: release-1.0-layout
	$(call whole_signoff,signoff/bdm.toml,bdm,$(OWN_CHECKS),ir-bumps)

clean:
	rm -rf $(BUILD)/*
