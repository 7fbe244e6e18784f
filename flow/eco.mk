# ECO 1: symmetric DPSK soft values. The frozen tree rebuilds the release 1.0
# layout unchanged; the ECO works on a patched copy of the sources and on that
# routed database.

ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_TREE := rtl model tb tests design.json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREE_FILES = $(shell find $(filter-out design.json,$(ECO_TREE)) -type f -not -name '*.pyc' | sort) design.json

.PHONY: eco-src eco-unit

# PATCHED COPY
# Copied afresh and patched in order whenever a source or a patch changes.
$(eval $(call content_stamp,eco_src,$(ECO_TREE_FILES) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES)))

$(ECO_BUILD)/design.json: $(STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --copy $(ECO_SRC) --out $@

eco-src: $(ECO_BUILD)/design.json
