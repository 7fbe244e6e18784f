# DROP MAP OF A GRID
# The candidate grid is built again on a routed layout and its drop is mapped
# at the assumed bumps and at the three shifted positions of ir-bumps, with
# release 1.1's cell power scaled for the grade's clock. It guides the grid's
# design; sign-off judges the drop.
DROP_MAP_DIR ?= $(BUILD)/grid900
DROP_MAP_DEF ?= $(BUILD)/eco1/final/$(DESIGN_TOP).def
DROP_MAP_GRID ?= flow/pdn_900.tcl
DROP_MAP_POWER ?= $(BUILD)/signoff/bdm_eco1/power/instances.tsv
DROP_MAP_SCALE ?= 1.06
DROP_MAP_CONFIG ?= signoff/bdm_eco1.toml
DROP_MAP_NAME ?= $(or $(notdir $(basename $(DROP_MAP_GRID))),layout)

drop_map_shifts := ew_west ew_east ns
drop_map_shift_ew_west := --shift-x 30.24 --tie west
drop_map_shift_ew_east := --shift-x 30.24 --tie east
drop_map_shift_ns := --shift-y 25

.PHONY: drop-map

$(DROP_MAP_DIR)/bumps/%.toml: $(DROP_MAP_CONFIG) scripts/bump_configs.py $(DROP_MAP_DEF)
	@mkdir -p $(dir $@)
	python3 scripts/bump_configs.py --config $(DROP_MAP_CONFIG) --def $(DROP_MAP_DEF) \
	  --name drop_map_$* --out $@ $(drop_map_shift_$*)

# Each run takes one thread and about 1.6 GB.
drop-map: $(foreach shift,$(drop_map_shifts),$(DROP_MAP_DIR)/bumps/$(shift).toml)
	@mkdir -p $(DROP_MAP_DIR)/$(DROP_MAP_NAME)
	DROP_DEF=$(DROP_MAP_DEF) DROP_GRID=$(abspath $(DROP_MAP_GRID)) DROP_POWER=$(DROP_MAP_POWER) \
	DROP_SCALE=$(DROP_MAP_SCALE) DROP_OUT=$(DROP_MAP_DIR)/$(DROP_MAP_NAME) \
	DROP_POSITIONS="assumed=$(DROP_MAP_CONFIG) $(foreach shift,$(drop_map_shifts),$(shift)=$(DROP_MAP_DIR)/bumps/$(shift).toml)" \
	  openroad -no_splash -threads 1 -exit scripts/drop_map.tcl > $(DROP_MAP_DIR)/$(DROP_MAP_NAME)/drop_map.log 2>&1
	@grep -E '^(POWER|GRID|TRACKS|DROP|SHARES|MAP|  y)' $(DROP_MAP_DIR)/$(DROP_MAP_NAME)/drop_map.log
