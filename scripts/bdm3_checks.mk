# OWN CHECKS OF THE THREE-LANE DERIVATIVE
# Release 1.1's checks with the derivative's sizes (seven SRAMs in three
# rows, three lanes, 24 scan chains on dsp_clk and then two on ring_clk), on
# its DEF and netlists, each writing below build/bdm3 so that release runs
# keep their own folders. Each check first brings its layout up to date
# through the derivative's flow. BDM3_HOLD_LAYOUT=1 takes the files as they
# stand instead, for a check beside a running layout or on another input
# (BDM3_PLACED_DEF, BDM3_ROUTED_DEF, BDM3_ROUTED_NETLIST).
BDM3_LANES := 3
BDM3_SCAN_CLOCKS := dsp_clk=0-23 ring_clk=24-25
BDM3_FLOW_CONFIG := flow/config_bdm3.mk
BDM3_PLACED_DEF ?= $(BDM3_BUILD)/place/$(DESIGN_TOP).def
BDM3_PLACED_NETLIST ?= $(BDM3_BUILD)/place/$(DESIGN_TOP).v
BDM3_ROUTED_DEF ?= $(BDM3_DEF)
BDM3_ROUTED_NETLIST ?= $(BDM3_RESULTS)/6_final.v
BDM3_PIN_ORDER ?= flow/bdm3/wifi_pin_order.csv
BDM3_DROP_REFERENCE := scripts/drop_release11.csv
BDM3_HOLD_LAYOUT ?=
BDM3_PLACED = $(if $(BDM3_HOLD_LAYOUT),$(BDM3_PLACED_DEF),bdm3-place)
BDM3_ROUTED = $(if $(BDM3_HOLD_LAYOUT),$(BDM3_ROUTED_DEF),bdm3-gds)

.PHONY: bdm3-wifi-pin-order bdm3-floorplan-check bdm3-floorplan-check-final bdm3-target-check bdm3-scan-sim bdm3-scan-sim-placed \
        bdm3-fourstate bdm3-ir-bumps bdm3-drop-check

# FLOORPLAN AND SCAN TARGETS
# Release 1.1's script judges what does not depend on the lane count
# (outline, utilization, placement, channels, keep-outs, pin sides, the Wi-Fi
# pin order and stages). Its SRAM rows, chains and routing layers assume two
# lanes, 17 chains and release 1.1's settings, so those four items come from
# the derivative's own script, which also holds each lane's channelizer pins
# to its third of the west edge and the link controller pins to the middle
# of the east edge.
BDM3_SHARED_ITEMS := outline utilization placed channels keep_out pin_sides wifi_order wifi_order_file wifi_stages

# $(1) DEF, $(2) folder of the logs
define bdm3_floorplan_check
	@mkdir -p $(2)
	@layers="$$($(MAKE) -s --no-print-directory -f $(BDM3_FLOW_CONFIG) \
	  --eval 'routing-layers: ; @echo $$(MIN_ROUTING_LAYER) $$(MAX_ROUTING_LAYER)' routing-layers)"; \
	DEF=$(1) ORDER=$(BDM3_PIN_ORDER) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(2)/floorplan_check_release.log 2>&1; \
	DEF=$(1) LANES=$(BDM3_LANES) SCAN_CLOCKS="$(BDM3_SCAN_CLOCKS)" ROUTING_LAYERS="$$layers" \
	  openroad -no_splash -exit scripts/check_floorplan_bdm3.tcl > $(2)/floorplan_check_bdm3.log 2>&1; \
	status=$$?; failed=0; \
	for item in $(BDM3_SHARED_ITEMS); do \
	  line=$$(grep -E "^(PASS|FAIL) +$$item " $(2)/floorplan_check_release.log); \
	  echo "$${line:-FAIL  $$item not reported (see $(2)/floorplan_check_release.log)}"; \
	  case "$$line" in PASS*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	grep -E '^(PASS|FAIL) |^chain lengths' $(2)/floorplan_check_bdm3.log; \
	failed=$$((failed + $$(grep -c '^FAIL ' $(2)/floorplan_check_bdm3.log))); \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then \
	  tail -5 $(2)/floorplan_check_bdm3.log; failed=1; \
	fi; \
	if [ $$failed -eq 0 ] && grep -q '^FLOORPLAN CHECK PASSED' $(2)/floorplan_check_bdm3.log; then \
	  echo "FLOORPLAN CHECK PASSED"; \
	else \
	  echo "FLOORPLAN CHECK FAILED: $$failed"; exit 1; \
	fi
endef

# The derivative's Wi-Fi pin order for chip integration, from its placed
# layout. Release 1.1's target would overwrite release 1.1's file, so this one
# stands in for it.
bdm3-wifi-pin-order: $(BDM3_PLACED)
	DEF=$(BDM3_PLACED_DEF) ORDER=$(BDM3_PIN_ORDER) openroad -no_splash -exit flow/wifi_pin_order.tcl \
	  > $(BDM3_BUILD)/place/wifi_pin_order.log 2>&1 || { tail -5 $(BDM3_BUILD)/place/wifi_pin_order.log; exit 1; }

bdm3-floorplan-check: $(BDM3_PLACED)
	$(call bdm3_floorplan_check,$(BDM3_PLACED_DEF),$(BDM3_BUILD)/place)

# The routed layout's chains were ordered again after the clock tree.
bdm3-floorplan-check-final: $(BDM3_ROUTED)
	$(call bdm3_floorplan_check,$(BDM3_ROUTED_DEF),$(BDM3_BUILD)/final)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The derivative's die plan is its own, so its port-register insertion is
# reported for the chip team and held to no other layout's.
bdm3-target-check: $(BDM3_ROUTED)
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(BDM3_BUILD)/targets TARGET_DEF=$(BDM3_ROUTED_DEF) \
	  TARGET_NETLIST=$(BDM3_NETLIST) TARGET_SDC=constraints/bdm3_func.sdc TARGET_INSERTION_REFERENCE=

# SCAN SHIFT
bdm3-scan-sim: $(BDM3_ROUTED)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BDM3_ROUTED_NETLIST) SCAN_CLOCKS="$(BDM3_SCAN_CLOCKS)" \
	  SCAN_BUILD=$(BDM3_BUILD)/scan-sim

bdm3-scan-sim-placed: $(BDM3_PLACED)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BDM3_PLACED_NETLIST) SCAN_CLOCKS="$(BDM3_SCAN_CLOCKS)" \
	  SCAN_BUILD=$(BDM3_BUILD)/scan-sim-placed

# FOUR-STATE RUN
# The bench of the patched copy, which drives three lanes and 26 chains.
bdm3-fourstate: $(BDM3_COPY)
	$(MAKE) --no-print-directory fourstate FOURSTATE_ROOT=$(BDM3_SRC) FOURSTATE_DIR=$(BDM3_BUILD)/fourstate

# DROP AGAINST RELEASE 1.1
# The drop at each shifted position of the derivative's assumed array, and at
# the array itself from the whole sign-off run's report, may not rise above
# release 1.1's on either rail. The report must have judged the derivative's
# DEF as it is now.
bdm3-ir-bumps: $(BDM3_ROUTED)
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(BDM3_ROUTED_DEF) IR_BUMPS_CONFIG=signoff/bdm3.toml \
	  IR_BUMPS_NAME=bdm3_bumps IR_BUMPS_DIR=$(BDM3_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(BDM3_DROP_REFERENCE)

bdm3-drop-check:
	python3 scripts/compare_drop.py --reference $(BDM3_DROP_REFERENCE) --def $(BDM3_ROUTED_DEF) \
	  assumed=$(BUILD)/signoff/bdm3/report.json
