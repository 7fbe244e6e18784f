# Gnatcatcher-BDM build and checks

SHELL := /bin/bash
JOBS ?= 8
BUILD := build
FUNCTION_CHECKS ?= lock,design,bench

-include tools/tools.mk
-include flow/flow.mk

.PHONY: help ci unit model-check function early floorplan-check signoff clean

help:
	@echo "make ci              the landing checks (sign-off lock, design and bench; flow to global placement; equivalence; early sign-off; floorplan check)"
	@echo "make unit            unit tests of every RTL unit against the model"
	@echo "make model-check     reference model on generated packets"
	@echo "make function        sign-off function checks (lock, design, bench)"
	@echo "make signoff         full rebuild to GDS and the whole sign-off run"

# UNIT TESTS
unit:
	@set -e; for dir in front back seq lane; do \
	  echo "== unit tests: $$dir"; $(MAKE) --no-print-directory -C tests/unit/$$dir; \
	done
	@echo "== unit tests: shared"; bash tests/unit/shared/run.sh

model-check:
	python3 tests/model/check_model.py --seeds 2 --jobs 2

# SIGN-OFF GROUPS
function:
	signoff run signoff/bdm.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/function

# LANDING CHECKS
# The sign-off groups first, then the unit tests and the model, then the flow
# through placement with the equivalence proof, the early sign-off and the
# floorplan check of the placed layout.
ci: function unit model-check flow-ci equiv early floorplan-check
	@echo "landing checks passed"

clean:
	rm -rf $(BUILD)/*
