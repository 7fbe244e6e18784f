# THE 900 MHZ GRADE
# Release 1.1's function (the patched copy of ECO 1) laid out again at
# 1.111 ns in release 1.1's outline, with the grade's own constraints and
# grid, in a build folder of its own. Every flow target of the frozen tree
# has a grade twin: make g900-place, g900-gds, g900-early, g900-equiv and so on.
G900_BUILD := $(BUILD)/g900
G900_DESIGN := $(G900_BUILD)/design.json
G900_SETTINGS := FLOW_BUILD=$(G900_BUILD) RTL_DIR=$(ECO_SRC)/rtl \
                 FUNC_SDC=constraints/bdm_func_900.sdc FLOW_CONFIG=flow/config_900.mk \
                 OUTLINE=flow/outline_900.mk PDN_SCRIPT=flow/pdn_900.tcl \
                 EARLY_CONFIG=signoff/bdm_900.toml EARLY_OUT=$(BUILD)/signoff/g900-early
G900_RESULTS = $(abspath $(G900_BUILD)/orfs)/results/asap7/bdm/base
G900_DEF := $(G900_BUILD)/final/$(DESIGN_TOP).def
G900_NETLIST := $(G900_BUILD)/synth/$(DESIGN_TOP).v

# The grade's design description: the patched copy's, with the grade's
# clock and constraints.
$(G900_DESIGN): $(ECO_BUILD)/design.json scripts/eco_design.py
	@mkdir -p $(G900_BUILD)
	python3 scripts/eco_design.py --copy $(ECO_SRC) --out $@ --dsp-period-ns 1.111 --flow-sdc constraints/bdm_func_900.sdc \
	  --flow-config flow/config_900.mk

.PHONY: g900-design

g900-design: $(G900_DESIGN)

# G900_HOLD_PLACED=1 keeps the stages up to placement as they are, for checks
# that run side by side on one placed layout (-o is not passed to a sub-make).
G900_HOLD = $(if $(G900_HOLD_PLACED),-o $(G900_RESULTS)/3_place.odb)

g900-%: $(G900_DESIGN)
	$(MAKE) --no-print-directory $(G900_SETTINGS) $(G900_HOLD) $*

# OWN CHECKS OF THE GRADE'S LAYOUT
# The same checks as for release 1.1, at the grade's period, on the grade's
# DEF and netlists. The function is release 1.1's, so the four-state run is
# that of the patched sources. The chip's clock tree and grid are planned
# around release 1.1, so the mean port-register insertion is held within
# 10 ps of release 1.1's, and the drop at the assumed bumps and at every
# shifted position may not rise above release 1.1's on either rail. Both
# references were written from release 1.1's layout and reports by the
# scripts that read them.
G900_INSERTION_REFERENCE := scripts/insertion_release11.csv
G900_DROP_REFERENCE := scripts/drop_release11.csv

.PHONY: g900-target-check g900-scan-sim g900-ir-bumps g900-drop-check

g900-target-check: g900-gds
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(G900_BUILD)/targets TARGET_DEF=$(G900_DEF) \
	  TARGET_NETLIST=$(G900_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

g900-scan-sim: g900-gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(G900_RESULTS)/6_final.v

g900-ir-bumps: g900-gds
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(G900_DEF) IR_BUMPS_CONFIG=signoff/bdm_900.toml \
	  IR_BUMPS_NAME=bdm_900_bumps IR_BUMPS_DIR=$(G900_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

# The drop at the assumed bumps, from the whole sign-off run's report, which
# must have judged the grade's DEF as it is now.
g900-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(G900_DEF) \
	  assumed=$(BUILD)/signoff/bdm_900/report.json
