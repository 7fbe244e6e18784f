# INTEGRATION FIGURES
# Pin places and supply straps of the routed layout, and each clock's
# insertion delay at SS, TT and FF with the functional constraints, on the
# extraction of the target checks, which is sign-off's.
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_THREADS ?= 4

.PHONY: integration-figures

integration-figures: $(TARGET_SPEF)
	@mkdir -p $(INTEGRATION_DIR)
	@DEF=$(TARGET_DEF) openroad -no_splash -threads $(INTEGRATION_THREADS) -exit scripts/report_pins.tcl \
	  > $(INTEGRATION_DIR)/pins.log 2>&1; status=$$?; \
	grep -E '^(east|west|north|south|edge|supply|FAULT|PINS) ' $(INTEGRATION_DIR)/pins.log; \
	[ $$status -eq 0 ] && grep -q '^PINS REPORTED' $(INTEGRATION_DIR)/pins.log
	@for corner in SS TT FF; do \
	  CORNER=$$corner DEF=$(TARGET_DEF) SPEF=$(TARGET_SPEF) SDC=constraints/bdm_func.sdc \
	  openroad -no_splash -threads $(INTEGRATION_THREADS) -exit scripts/report_clock_insertion.tcl \
	    > $(INTEGRATION_DIR)/clock_$$corner.log 2>&1; status=$$?; \
	  grep -E '^(dsp_clk|ring_clk|FAULT|CLOCK) ' $(INTEGRATION_DIR)/clock_$$corner.log; \
	  [ $$status -eq 0 ] && grep -q '^CLOCK INSERTION REPORTED' $(INTEGRATION_DIR)/clock_$$corner.log || exit 1; \
	done
