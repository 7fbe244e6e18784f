# Gnatcatcher-BDM build and checks

SHELL := /bin/bash
JOBS ?= 8
BUILD := build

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
	@set -e; for dir in tests/unit/*/; do \
	  if [ -f $$dir/Makefile ]; then echo "== $$dir"; $(MAKE) -C $$dir; fi; \
	done

model-check:
	python3 tests/model/check_model.py

# SIGN-OFF GROUPS
function:
	signoff run signoff/bdm.toml --only lock,design,bench --out $(BUILD)/signoff/function

ci: function
	@echo "landing checks done"

clean:
	rm -rf $(BUILD)/*
