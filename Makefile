# Gnatcatcher-BDM build and checks

SHELL := /bin/bash
JOBS ?= 8
BUILD := build
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

-include tools/tools.mk
-include tools/scan_sim.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/scan.mk
-include scripts/targets.mk
-include scripts/ir_bumps.mk
-include scripts/integration.mk

.PHONY: help ci unit fourstate bench-sim model-check function signoff scan-sim-placed clean

help:
	@echo "make ci              the landing checks (sign-off lock, design and bench; flow to global placement; equivalence; early sign-off; floorplan check)"
	@echo "make unit            unit tests of every RTL unit against the model"
	@echo "make model-check     reference model on generated packets"
	@echo "make fourstate       four-state simulation: no control output unknown after reset"
	@echo "make bench-sim       the top-level bench's runs in the four-state simulator"
	@echo "make function        sign-off function checks (lock, design, bench)"
	@echo "make signoff         the flow to GDS, the whole sign-off run and the project's own checks"
	@echo "make target-check    the targets that sign-off does not measure (SLVT share, loop slack, port-register clocks, Wi-Fi latency)"
	@echo "make scan-sim        shift simulation through every scan chain of the routed netlist"
	@echo "make handoff         the views for chip integration from the routed layout, into build/handoff"
	@echo "make integration-figures  pin places, supply straps and clock insertion at SS, TT and FF, for the integration notes"

# UNIT TESTS
unit:
	@set -e; for dir in front back seq lane; do \
	  echo "== unit tests: $$dir"; $(MAKE) --no-print-directory -C tests/unit/$$dir; \
	done
	@echo "== unit tests: shared"; bash tests/unit/shared/run.sh

# FOUR-STATE SIMULATION
fourstate:
	@mkdir -p $(BUILD)/fourstate
	@{ echo rtl/bdm_pkg.sv; ls rtl/*.sv rtl/lane/*.sv | grep -v bdm_pkg; ls models/*.v; echo tests/fourstate/fourstate_tb.sv; } > $(BUILD)/fourstate/files.f
	$(call FOURSTATE_RUN,$(BUILD)/fourstate/files.f,fourstate_tb) > $(BUILD)/fourstate/run.log 2>&1; \
	status=$$?; tail -5 $(BUILD)/fourstate/run.log; exit $$status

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
# The sign-off groups first, then the unit tests and the model, then the flow
# through placement with the equivalence proof, the early sign-off, the
# floorplan check and the scan shift simulation of the placed layout.
ci: function unit fourstate bench-sim model-check flow-ci equiv early floorplan-check scan-sim-placed
	@echo "landing checks passed"

scan-sim-placed: $(ORFS_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_BUILD)/place/$(DESIGN_TOP).v

# WHOLE SIGN-OFF
# The flow to the GDS (stages whose inputs are unchanged are kept), the
# sign-off command on the routed layout with the drop at the shifted bumps
# beside it, and the project's own checks. Every part runs; the target passes
# only on SIGNOFF PASS with every own check and bump position passed.
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, which
# later runs are held to; record only a run whose layout is the one handed off.
# SIGNOFF_RELEASE=--release applies the release bars, which hold the run to
# the recorded figures, so it never goes with --record.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
OWN_CHECKS := floorplan-check-final target-check scan-sim fourstate

signoff:
	$(MAKE) --no-print-directory gds
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) --no-print-directory ir-bumps > $(BUILD)/signoff/ir-bumps.log 2>&1 & bumps=$$!; \
	signoff run signoff/bdm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/bdm > $(BUILD)/signoff/bdm.log 2>&1; \
	tail -n 1 $(BUILD)/signoff/bdm.log; \
	tail -n 1 $(BUILD)/signoff/bdm.log | grep -q "^SIGNOFF PASS" || failed="$$failed sign-off"; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then echo "pass $$check"; \
	  else echo "FAIL $$check (see $(BUILD)/signoff/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if wait $$bumps; then echo "pass ir-bumps"; grep -E '^(ew|ns)' $(BUILD)/signoff/ir-bumps.log; \
	else echo "FAIL ir-bumps (see $(BUILD)/signoff/ir-bumps.log)"; failed="$$failed ir-bumps"; fi; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; echo "signed off"

clean:
	rm -rf $(BUILD)/*
