# TIMING ECO 1 OF THE 900 MHZ GRADE
# The grade's flow rebuilds release 1.2's routed database (its DEF checksum is
# checked), and the ECO swaps logic cells of lane 1's CORDIC paths to SLVT on
# it, so that the grade meets its clock in the router's timer with the
# multi-input switching delay counted and scan_en held at 0. The result is
# release 1.2.2's layout, judged under signoff/bdm_900_eco1.toml.
G900_ECO := g900_eco1
G900_ECO_BUILD := $(BUILD)/g900-eco1
G900_ECO_RESULTS = $(abspath $(G900_BUILD)/orfs)/results/asap7/bdm/$(G900_ECO)
G900_ECO_REPORTS = $(abspath $(G900_BUILD)/orfs)/reports/asap7/bdm/$(G900_ECO)
G900_ECO_LOGS = $(abspath $(G900_BUILD)/orfs)/logs/asap7/bdm/$(G900_ECO)
G900_ECO_DEF := $(G900_ECO_BUILD)/final/$(DESIGN_TOP).def
G900_ECO_GDS := $(G900_ECO_BUILD)/final/$(DESIGN_TOP).gds

# Every path of the held and counted case below the setup margin at the slow
# corner is worked on, and a swap whose early paths fall below the hold margin
# at the fast corner is taken back (ps). The setup margin covers the
# difference between the stage's timing, with the flow's constraints, and the
# hand-off constraints' (0.0 to 0.1 ps on the grade's worst paths).
G900_ECO_SETUP_MARGIN := 10
G900_ECO_HOLD_MARGIN := 10

.PHONY: g900-eco g900-eco-floorplan-check g900-eco-target-check g900-eco-scan-sim g900-eco-ir-bumps \
        g900-eco-drop-check

# The stage runs in the grade's own make settings (make g900-eco), where
# ORFS_RESULTS and STAMPS are the grade's.
g900-eco: $(G900_DESIGN)
	$(MAKE) --no-print-directory $(G900_SETTINGS) grade-eco

ifeq ($(FLOW_BUILD),$(G900_BUILD))
$(eval $(call content_stamp,grade_eco,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(FLOW_CONFIG) \
  flow/eco_grade_vt.tcl $(LAYOUT_TIMER_SETTINGS),$(G900_ECO_SETUP_MARGIN) $(G900_ECO_HOLD_MARGIN)))

$(G900_ECO_RESULTS)/5_route.odb: $(STAMPS)/grade_eco
	rm -rf $(G900_ECO_RESULTS) $(G900_ECO_REPORTS) $(G900_ECO_LOGS)
	@mkdir -p $(G900_ECO_RESULTS) $(G900_ECO_REPORTS) $(G900_ECO_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(G900_ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(G900_ECO_RESULTS)/eco_start.sdc
	$(ORFS) FLOW_VARIANT=$(G900_ECO) run RUN_SCRIPT=$(abspath flow/eco_grade_vt.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_REPORT=$(abspath $(G900_ECO_BUILD)/final/eco_report.txt) TIMER_SETTINGS=$(abspath $(LAYOUT_TIMER_SETTINGS)) \
	  ECO_SETUP_MARGIN=$(G900_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(G900_ECO_HOLD_MARGIN) \
	  > $(G900_ECO_BUILD)/final/eco.log 2>&1 || { tail -30 $(G900_ECO_BUILD)/final/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(G900_ECO_RESULTS)/5_route.sdc
	rm $(G900_ECO_RESULTS)/eco_start.odb

$(G900_ECO_RESULTS)/6_final.gds: $(G900_ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(G900_ECO) do-finish do-gds > $(G900_ECO_BUILD)/final/finish.log 2>&1 \
	  || { tail -30 $(G900_ECO_BUILD)/final/finish.log; exit 1; }
	ODB_FILE=$(G900_ECO_RESULTS)/6_final.odb DEF_FILE=$(G900_ECO_DEF) \
	$(LAYOUT_RUN) flow/write_def.tcl > $(G900_ECO_BUILD)/final/write_def.log 2>&1
	cp $(G900_ECO_RESULTS)/6_final.gds $(G900_ECO_GDS)

.PHONY: grade-eco
grade-eco: $(G900_ECO_RESULTS)/6_final.gds
endif

# OWN CHECKS OF THE ECO LAYOUT
# Those of the grade, on the ECO's DEF and routed netlist. The netlist of the
# target check stays the grade's synthesis, which the swaps do not change.
g900-eco-floorplan-check: g900-eco
	DEF=$(G900_ECO_DEF) ORDER=flow/wifi_pin_order.csv \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(G900_ECO_BUILD)/final/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |FLOORPLAN CHECK' $(G900_ECO_BUILD)/final/floorplan_check.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(G900_ECO_BUILD)/final/floorplan_check.log && [ $$status -eq 0 ]

g900-eco-target-check: g900-eco
	$(MAKE) --no-print-directory target-check TARGET_DIR=$(G900_ECO_BUILD)/targets TARGET_DEF=$(G900_ECO_DEF) \
	  TARGET_NETLIST=$(G900_NETLIST) TARGET_SDC=constraints/bdm_func_900.sdc \
	  TARGET_INSERTION_REFERENCE=$(G900_INSERTION_REFERENCE)

g900-eco-scan-sim: g900-eco
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(G900_ECO_RESULTS)/6_final.v

g900-eco-ir-bumps: g900-eco
	$(MAKE) --no-print-directory ir-bumps IR_BUMPS_DEF=$(G900_ECO_DEF) IR_BUMPS_CONFIG=signoff/bdm_900_eco1.toml \
	  IR_BUMPS_NAME=bdm_900_eco1_bumps IR_BUMPS_DIR=$(G900_ECO_BUILD)/ir-bumps IR_BUMPS_REFERENCE=$(G900_DROP_REFERENCE)

g900-eco-drop-check:
	python3 scripts/compare_drop.py --reference $(G900_DROP_REFERENCE) --def $(G900_ECO_DEF) \
	  assumed=$(BUILD)/signoff/bdm_900_eco1/report.json
