# SETUP WITH AND WITHOUT THE MULTI-INPUT SWITCHING DELAY
# laypnr's timer adds a delay where it finds that the inputs of a gate carry
# one signal and switch together (set_joint_inputs 1, its default), and it
# finds them only with scan_en held at 0. Sign-off's timer adds none, and the
# flow leaves scan_en free. make handoff-switching-delay times the hand-off
# set in HANDOFF_DIR at SS in four sessions: the functional constraints as
# handed off (scan_en held at 0) and with scan_en free, each with the delay and
# without.
SWITCHING_CASES := held_with held_without free_with free_without
switching_joint = $(if $(filter with,$(1)),1,0)

.PHONY: handoff-switching-delay
handoff-switching-delay: $(HANDOFF_WORK)/switching_delay.txt

$(HANDOFF_WORK)/switching_free.sdc: $(HANDOFF_DIR)/bdm_func_ss.sdc
	grep -v -E '^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]' $< > $@
	@if cmp -s $< $@; then echo "no case analysis of scan_en in $<"; rm -f $@; exit 1; fi

$(HANDOFF_WORK)/switching_held_%.log: $(HANDOFF_DIR)/bdm_func_ss.sdc $(HANDOFF_DIR)/bdm_top.spef tools/switching_delay.tcl
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,SS)" SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	SDC_FILE=$< JOINT=$(call switching_joint,$*) $(LAYOUT_RUN) tools/switching_delay.tcl > $@.new 2>&1 && mv $@.new $@

$(HANDOFF_WORK)/switching_free_%.log: $(HANDOFF_WORK)/switching_free.sdc $(HANDOFF_DIR)/bdm_top.spef tools/switching_delay.tcl
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,SS)" SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	SDC_FILE=$< JOINT=$(call switching_joint,$*) $(LAYOUT_RUN) tools/switching_delay.tcl > $@.new 2>&1 && mv $@.new $@

# Each session must report its worst slack and the endpoint of its worst path.
$(HANDOFF_WORK)/switching_delay.txt: $(foreach case,$(SWITCHING_CASES),$(HANDOFF_WORK)/switching_$(case).log)
	@for case in $(SWITCHING_CASES); do \
	  log=$(HANDOFF_WORK)/switching_$$case.log; \
	  slack=$$(sed -n 's/^worst slack max //p' $$log); \
	  endpoint=$$(sed -n 's/^Endpoint: //p' $$log | head -n 1); \
	  if [ -z "$$slack" ] || [ -z "$$endpoint" ]; then echo "no worst slack or path in $$log"; exit 1; fi; \
	  printf '%-14s %10s ps  %s\n' $$case "$$slack" "$$endpoint"; \
	done > $@.new && mv $@.new $@
	@cat $@
