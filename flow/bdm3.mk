# THE THREE-LANE DERIVATIVE
# Release 1.6's function at three lanes and 850 MHz in a die plan of its own:
# the patched copy of ECO 5 with the derivative's patches on top, laid out
# from its own synthesis, outline, constraints and hooks in a build folder of
# its own. Every flow target has a twin: make bdm3-synth, bdm3-place,
# bdm3-gds, bdm3-early, bdm3-equiv and so on. No file of the releases changes.
BDM3_BUILD := $(BUILD)/bdm3
BDM3_SRC := $(BDM3_BUILD)/src
BDM3_PATCHES ?= $(sort $(wildcard bdm3/*.patch))
BDM3_DESIGN := $(BDM3_BUILD)/design.json
BDM3_COPY := $(BDM3_BUILD)/src.done

# PATCHED COPY
# The lane repair's copy, with the derivative's patches applied in order in a
# folder of their own and then moved into place.
$(eval $(call content_stamp,bdm3_src,$(ECO_TREE_FILES) $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(BDM3_PATCHES),$(BDM3_PATCHES)))

$(BDM3_COPY): $(STAMPS)/bdm3_src $(ECO5_COPY)
	@mkdir -p $(BDM3_BUILD)
	@work=$$(mktemp -d $(BDM3_BUILD)/src.XXXXXX) && \
	cp -r $(ECO5_SRC)/. $$work/ && \
	for patch in $(BDM3_PATCHES); do \
	  echo "apply $$patch"; patch -d $$work -p1 --no-backup-if-mismatch -s < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	if [ -n "$$(find $$work -name '*.rej' -o -name '*.orig')" ]; then echo "a patch left rejects in $$work"; exit 1; fi && \
	rm -rf $(BDM3_SRC) && mv $$work $(BDM3_SRC)
	@touch $@

.PHONY: bdm3-src

bdm3-src: $(BDM3_COPY)

# FLOW
# The derivative's hooks stand in flow/bdm3 where the die plan differs from
# release 1.1's (SRAM rows, grid, chains); the rest are release 1.1's.
BDM3_FLOORPLAN_HOOKS := flow/common.tcl flow/post_floorplan.tcl flow/scan_replace.tcl flow/check_sdc.tcl flow/pins.tcl \
                        flow/bdm3/macros.tcl flow/check_macros.tcl flow/regions.tcl flow/bdm3/pdn.tcl flow/check_supply.tcl
BDM3_PLACE_HOOKS := flow/common.tcl flow/bdm3/scan_stitch.tcl flow/pre_detail_place.tcl flow/post_place.tcl \
                    flow/check_supply.tcl flow/check_endpoints.tcl flow/report_paths.tcl
BDM3_SETTINGS := FLOW_BUILD=$(BDM3_BUILD) RTL_DIR=$(BDM3_SRC)/rtl NUM_LANES=3 OUTLINE=flow/bdm3/outline.mk \
                 FUNC_SDC=constraints/bdm3_func.sdc FLOW_CONFIG=flow/config_bdm3.mk PDN_SCRIPT=flow/bdm3/pdn.tcl \
                 FLOORPLAN_HOOKS="$(BDM3_FLOORPLAN_HOOKS)" PLACE_HOOKS="$(BDM3_PLACE_HOOKS)" \
                 EARLY_CONFIG=signoff/bdm3.toml EARLY_OUT=$(BUILD)/signoff/bdm3-early
BDM3_RESULTS = $(abspath $(BDM3_BUILD)/orfs)/results/asap7/bdm/base
BDM3_DEF := $(BDM3_BUILD)/final/$(DESIGN_TOP).def
BDM3_NETLIST := $(BDM3_BUILD)/synth/$(DESIGN_TOP).v

# BDM3_HOLD_PLACED=1 keeps the stages up to placement as they are, for checks
# that run side by side on one placed layout (-o is not passed to a sub-make).
BDM3_HOLD = $(if $(BDM3_HOLD_PLACED),-o $(BDM3_RESULTS)/3_place.odb)

bdm3-%: $(BDM3_COPY)
	$(MAKE) --no-print-directory $(BDM3_SETTINGS) $(BDM3_HOLD) $*

# The outline alone, from the synthesized area (54% at 1.6 to 1).
.PHONY: bdm3-outline

bdm3-outline: $(BDM3_COPY)
	$(MAKE) --no-print-directory $(BDM3_SETTINGS) $(BDM3_BUILD)/outline.mk

# WHOLE SIGN-OFF
# The derivative's layout from its own synthesis to GDS, a database saved at
# every stage, then the whole sign-off run of bdm3 with the drop at the
# shifted bumps beside it and the project's own checks of that layout. It is
# not yet part of make signoff.
BDM3_OWN_CHECKS := bdm3-floorplan-check-final bdm3-target-check bdm3-scan-sim bdm3-fourstate bdm3-drop-check

.PHONY: signoff-bdm3

signoff-bdm3:
	$(MAKE) --no-print-directory bdm3-gds bdm3-design
	$(call whole_signoff,signoff/bdm3.toml,bdm3,$(BDM3_OWN_CHECKS),bdm3-ir-bumps)
