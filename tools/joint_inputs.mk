# SETUP WITH AND WITHOUT THE MULTI-INPUT SWITCHING DELAY
# laypnr's timer adds a delay where it finds that the inputs of a gate carry
# one signal and switch together (set_joint_inputs 1, its default), and it
# finds them only with scan_en held at 0. Sign-off's timer adds none, and the
# flow leaves scan_en free. make handoff-joint-inputs times the hand-off set in
# HANDOFF_DIR at SS in four sessions: the functional constraints as handed off
# (scan_en held at 0) and with scan_en free, each with the delay and without.
JOINT_CASES := held_1 held_0 free_1 free_0

.PHONY: handoff-joint-inputs
handoff-joint-inputs: $(HANDOFF_WORK)/joint_inputs.txt

$(HANDOFF_WORK)/joint_free.sdc: $(HANDOFF_DIR)/bdm_func_ss.sdc
	grep -v -E '^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]' $< > $@
	@if cmp -s $< $@; then echo "no case analysis of scan_en in $<"; rm -f $@; exit 1; fi

$(HANDOFF_WORK)/joint_held_%.log: $(HANDOFF_DIR)/bdm_func_ss.sdc $(HANDOFF_DIR)/bdm_top.spef tools/joint_inputs.tcl
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,SS)" SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	SDC_FILE=$< JOINT=$* $(LAYOUT_RUN) tools/joint_inputs.tcl > $@.new 2>&1 && mv $@.new $@

$(HANDOFF_WORK)/joint_free_%.log: $(HANDOFF_WORK)/joint_free.sdc $(HANDOFF_DIR)/bdm_top.spef tools/joint_inputs.tcl
	ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(call handoff_libs,SS)" SPEF_FILE=$(HANDOFF_DIR)/bdm_top.spef \
	SDC_FILE=$< JOINT=$* $(LAYOUT_RUN) tools/joint_inputs.tcl > $@.new 2>&1 && mv $@.new $@

# Each session must report its worst slack and the endpoint of its worst path.
$(HANDOFF_WORK)/joint_inputs.txt: $(foreach case,$(JOINT_CASES),$(HANDOFF_WORK)/joint_$(case).log)
	@for case in $(JOINT_CASES); do \
	  log=$(HANDOFF_WORK)/joint_$$case.log; \
	  slack=$$(sed -n 's/^worst slack max //p' $$log); \
	  endpoint=$$(sed -n 's/^Endpoint: //p' $$log | head -n 1); \
	  if [ -z "$$slack" ] || [ -z "$$endpoint" ]; then echo "no worst slack or path in $$log"; exit 1; fi; \
	  printf '%-8s %10s ps  %s\n' $$case "$$slack" "$$endpoint"; \
	done > $@.new && mv $@.new $@
	@cat $@
