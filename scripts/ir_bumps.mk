# DROP AT SHIFTED BUMPS
# The chip's bump plan is not known, so the drop is judged again with the
# assumed array moved by half its pitch east to west (60.48 / 2 um) and north
# to south (50 / 2 um). Moved east to west, each bump lies midway between two
# straps of its net, so it is judged once feeding the strap to its west and
# once the strap to its east. Each position is a configuration of its own,
# written from the sign-off configuration with only the power sources changed.
IR_BUMPS_DIR ?= $(BUILD)/ir-bumps
IR_BUMPS_CONFIG ?= signoff/bdm.toml
IR_BUMPS_NAME ?= bdm_bumps
IR_BUMPS_DEF ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).def
IR_BUMPS_JOBS ?= 4
# IR_BUMPS_REFERENCE names a table of another layout's drop at these
# positions (scripts/compare_drop.py), which no position may exceed on
# either rail once all three have run.
IR_BUMPS_REFERENCE ?=
IR_BUMP_POSITIONS := ew_west ew_east ns
ir_bump_args_ew_west := --shift-x 30.24 --tie west
ir_bump_args_ew_east := --shift-x 30.24 --tie east
ir_bump_args_ns := --shift-y 25

.PHONY: ir-bumps
.PRECIOUS: $(IR_BUMPS_DIR)/%.toml

$(IR_BUMPS_DIR)/%.toml: $(IR_BUMPS_CONFIG) scripts/bump_configs.py $(IR_BUMPS_DEF)
	@mkdir -p $(IR_BUMPS_DIR)
	python3 scripts/bump_configs.py --config $(IR_BUMPS_CONFIG) --def $(IR_BUMPS_DEF) --name $(IR_BUMPS_NAME)_$* --out $@ $(ir_bump_args_$*)

$(IR_BUMPS_DIR)/%.log: $(IR_BUMPS_DIR)/%.toml
	signoff run $< --only ir -j $(IR_BUMPS_JOBS) --out $(IR_BUMPS_DIR)/$* > $@.new 2>&1; \
	grep -E '^(PASS|FAIL|OPEN) +ir|ir_drop|^SIGNOFF' $@.new; \
	grep -qE '^PASS +ir ' $@.new && mv $@.new $@

# The three positions run side by side.
ir-bumps:
	$(MAKE) --no-print-directory -j $(words $(IR_BUMP_POSITIONS)) $(foreach position,$(IR_BUMP_POSITIONS),$(IR_BUMPS_DIR)/$(position).log)
	@for position in $(IR_BUMP_POSITIONS); do \
	  python3 -c "import json,sys; c=json.load(open(sys.argv[1]))['checks']['ir']; [print(sys.argv[2], i['name'], i['status'], i['text']) for i in c['items']]" $(IR_BUMPS_DIR)/$$position/report.json $$position; \
	done
	$(if $(IR_BUMPS_REFERENCE),python3 scripts/compare_drop.py --reference $(IR_BUMPS_REFERENCE) --def $(IR_BUMPS_DEF) \
	  $(foreach position,$(IR_BUMP_POSITIONS),$(position)=$(IR_BUMPS_DIR)/$(position)/report.json))
