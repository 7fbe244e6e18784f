# SETUP AND HOLD WITH AND WITHOUT THE MULTI-INPUT SWITCHING DELAY
# laypnr's timer adds a delay where it finds that the inputs of a gate carry
# one signal and switch together (set_joint_inputs 1, its default), and it
# finds them only with scan_en held at 0. Sign-off's timer adds none, and the
# flow leaves scan_en free. make handoff-switching-delay times the hand-off
# set in HANDOFF_DIR in five sessions: setup at SS with the functional
# constraints as handed off (scan_en held at 0) and with scan_en free, each
# with the delay and without, and hold at FF with scan_en held and the delay
# counted. It fails if a worst slack is negative.
SWITCHING_CASES := held_with held_without free_with free_without hold_held_with
switching_joint = $(if $(filter with,$(1)),1,0)
.PHONY: handoff-switching-delay
handoff-switching-delay: $(HANDOFF_WORK)/switching_delay.txt

$(HANDOFF_WORK)/switching_free.sdc: $(HANDOFF_DIR)/bdm_func_ss.sdc
	@mkdir -p $(HANDOFF_WORK)
	grep -v -E '^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]' $< > $@
	@if cmp -s $< $@; then echo "no case analysis of scan_en in $<"; rm -f $@; exit 1; fi

$(HANDOFF_WORK)/switching_held_%.log: $(HANDOFF_DIR)/bdm_func_ss.sdc $(HANDOFF_DIR)/bdm_top.spef tools/switching_delay.tcl
	@mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,SS)" SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	SDC_FILE=$< JOINT=$(call switching_joint,$*) PATH_KIND=max $(LAYOUT_RUN) tools/switching_delay.tcl > $@.new 2>&1 && mv $@.new $@

$(HANDOFF_WORK)/switching_free_%.log: $(HANDOFF_WORK)/switching_free.sdc $(HANDOFF_DIR)/bdm_top.spef tools/switching_delay.tcl
	@mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,SS)" SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	SDC_FILE=$< JOINT=$(call switching_joint,$*) PATH_KIND=max $(LAYOUT_RUN) tools/switching_delay.tcl > $@.new 2>&1 && mv $@.new $@

$(HANDOFF_WORK)/switching_hold_held_%.log: $(HANDOFF_DIR)/bdm_func_ff.sdc $(HANDOFF_DIR)/bdm_top.spef tools/switching_delay.tcl
	@mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,FF)" SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	SDC_FILE=$< JOINT=$(call switching_joint,$*) PATH_KIND=min $(LAYOUT_RUN) tools/switching_delay.tcl > $@.new 2>&1 && mv $@.new $@

# Each session must report its worst slack and the endpoint of its worst path.
$(HANDOFF_WORK)/switching_delay.txt: $(foreach case,$(SWITCHING_CASES),$(HANDOFF_WORK)/switching_$(case).log)
	@for case in $(SWITCHING_CASES); do \
	  log=$(HANDOFF_WORK)/switching_$$case.log; \
	  slack=$$(sed -n 's/^worst slack m[axin]* //p' $$log); \
	  endpoint=$$(sed -n 's/^Endpoint: //p' $$log | head -n 1); \
	  if [ -z "$$slack" ] || [ -z "$$endpoint" ]; then echo "no worst slack or path in $$log" >&2; exit 1; fi; \
	  if awk -v slack="$$slack" 'BEGIN { exit !(slack < 0) }'; then verdict=FAIL; else verdict=PASS; fi; \
	  printf '%s %-14s %10s ps  %s\n' $$verdict $$case "$$slack" "$$endpoint"; \
	done > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] || exit 1; \
	if grep -q '^FAIL' $@.new; then echo "SWITCHING CHECK FAILED"; exit 1; fi; \
	echo "SWITCHING CHECK PASSED" >> $@.new; mv $@.new $@; echo "SWITCHING CHECK PASSED"
