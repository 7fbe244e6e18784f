# SLACK CLASSES
BUILD ?= build
SLACK_DIR ?= $(BUILD)/slack_classes
SLACK_DEF ?= $(BUILD)/eco1/final/bdm_top.def
SLACK_SDC ?= constraints/bdm_func.sdc
SLACK_LIMIT ?= 100
SLACK_THREADS ?= 4
SLACK_SPEF := $(SLACK_DIR)/bdm_top.spef
SLACK_REPORT := $(SLACK_DIR)/$(basename $(notdir $(SLACK_SDC))).txt

.PHONY: slack-classes FORCE

FORCE:

# The stamp holds the DEF's checksum, so a DEF of another path or content is
# extracted again even when it is older than the SPEF.
$(SLACK_DIR)/def.stamp: FORCE
	@mkdir -p $(SLACK_DIR)
	@sha256sum $(SLACK_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLACK_SPEF): $(SLACK_DIR)/def.stamp
	DEF=$(SLACK_DEF) SPEF=$@ openroad -no_splash -threads $(SLACK_THREADS) -exit scripts/extract_parasitics.tcl \
	  > $(SLACK_DIR)/extract.log 2>&1 || { tail -5 $(SLACK_DIR)/extract.log; rm -f $@; exit 1; }

slack-classes: $(SLACK_SPEF)
	DEF=$(SLACK_DEF) SPEF=$(SLACK_SPEF) SDC=$(SLACK_SDC) SLACK_LIMIT=$(SLACK_LIMIT) \
	  openroad -no_splash -threads $(SLACK_THREADS) -exit scripts/report_slack_classes.tcl > $(SLACK_REPORT) 2>&1; \
	status=$$?; grep -v '^endpoint ' $(SLACK_REPORT) | sed -n '/^annotation:/,$$p'; grep '^Error' $(SLACK_REPORT); \
	[ $$status -eq 0 ] && grep -qx 'SLACK CLASSES DONE' $(SLACK_REPORT)
