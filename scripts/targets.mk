# TARGET CHECKS
BUILD ?= build
TARGET_DIR ?= $(BUILD)/targets
TARGET_DEF ?= $(BUILD)/flow/final/bdm_top.def
TARGET_NETLIST ?= $(BUILD)/flow/synth/bdm_top.v
TARGET_SPEF ?= $(TARGET_DIR)/bdm_top.spef
TARGET_SDC ?= constraints/bdm_func.sdc
TARGET_THREADS ?= 8
# Mean port-register insertion of another layout to hold this one to, and a
# table to write this layout's means into (a release's reference).
TARGET_INSERTION_REFERENCE ?=
TARGET_INSERTION_WRITE ?=

.PHONY: target-check FORCE

FORCE:

# The DEF is named in a stamp with its checksum, so that a DEF of another
# path or content is extracted again even when it is older than the SPEF.
$(TARGET_DIR)/def.stamp: FORCE
	@mkdir -p $(TARGET_DIR)
	@sha256sum $(TARGET_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TARGET_DIR)/bdm_top.spef: $(TARGET_DIR)/def.stamp
	DEF=$(TARGET_DEF) SPEF=$@ openroad -no_splash -threads $(TARGET_THREADS) -exit scripts/extract_parasitics.tcl \
	  > $(TARGET_DIR)/extract.log 2>&1 || { tail -5 $(TARGET_DIR)/extract.log; rm -f $@; exit 1; }

# $(1) log name, $(2) environment, $(3) script. Passes only on the script's
# own closing line and a zero exit.
define target_run
$(2) openroad -no_splash -threads $(TARGET_THREADS) -exit $(3) > $(TARGET_DIR)/$(1).log 2>&1; \
status=$$?; grep -E '^(PASS|FAIL) |^TARGET CHECK|port flops at|reference at' $(TARGET_DIR)/$(1).log; \
[ $$status -eq 0 ] && grep -qx 'TARGET CHECK PASSED' $(TARGET_DIR)/$(1).log
endef

# Each script runs, whatever the others gave.
target-check: $(TARGET_SPEF)
	@mkdir -p $(TARGET_DIR); failed=0; \
	echo "== SLVT share: $(TARGET_DEF)"; \
	{ $(call target_run,vt_mix,DEF=$(TARGET_DEF),scripts/check_vt_mix.tcl); } || failed=$$((failed + 1)); \
	echo "== Wi-Fi latency: $(TARGET_DEF)"; \
	{ $(call target_run,wifi_layout,DESIGN=$(TARGET_DEF),scripts/check_wifi_latency.tcl); } || failed=$$((failed + 1)); \
	echo "== Wi-Fi latency: $(TARGET_NETLIST)"; \
	{ $(call target_run,wifi_netlist,DESIGN=$(TARGET_NETLIST),scripts/check_wifi_latency.tcl); } || failed=$$((failed + 1)); \
	for corner in SS FF; do \
	  echo "== loop paths and port clocks at $$corner: $(TARGET_SPEF)"; \
	  { $(call target_run,timing_$$corner,CORNER=$$corner DEF=$(TARGET_DEF) SPEF=$(TARGET_SPEF) SDC=$(TARGET_SDC) INSERTION_REFERENCE=$(TARGET_INSERTION_REFERENCE) INSERTION_REFERENCE_OUT=$(TARGET_INSERTION_WRITE),scripts/check_timing_targets.tcl); } || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "target checks passed"; else echo "target checks failed: $$failed of 5 runs"; exit 1; fi
