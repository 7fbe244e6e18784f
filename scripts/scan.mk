# SCAN SHIFT SIMULATION
# The chains of the routed netlist are traced from scan_in to scan_out, then
# shifted in the simulator with the kit's cells modelled from its Liberty.
# The clock gate, which the Liberty reader leaves out, and the SRAMs use the
# project's own models.
SCAN_NETLIST ?= $(ORFS_RESULTS)/6_final.v
SCAN_BUILD := $(BUILD)/scan-sim
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_MODELS = models/ICGx1_ASAP7_75t_R.v models/ICGx1_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeram7_128x64.v
# The bench drives the first clock listed as dsp_clk and the second as ring_clk.
SCAN_CLOCKS = dsp_clk=0-15 ring_clk=16
SCAN_TIMEOUT ?= 1800

.PHONY: scan-sim

# CELL MODELS
# A flip-flop loads X when its clock rises to X, so that a clock gate with an
# unknown enable shows at scan_out rather than passing edges.
$(SCAN_BUILD)/cells.v: $(SCAN_LIBS) scripts/scan.mk
	@mkdir -p $(SCAN_BUILD)
	@[ -n "$(SCAN_LIBS)" ] || { echo "SCAN SHIFT FAILED: no Liberty files in $(SCAN_LIB_DIR)"; exit 1; }
	@echo "== cell models from the Liberty of the kit"
	@TMPDIR=/tmp yosys -q -l $(SCAN_BUILD)/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.raw' > /dev/null
	@sed -E "/^ *always @\(posedge CLK\)$$/{n;s/<= (.*);/<= CLK === 1'b1 ? \1 : 1'bx;/}" $@.raw > $@.new
	@grep -q "CLK === 1'b1" $@.new || { echo "SCAN SHIFT FAILED: no flip-flop found in the cell models"; exit 1; }
	@mv $@.new $@

# TRACE AND SHIFT
# Both run on every call, since the netlist may be named anew on the command line.
scan-sim: $(SCAN_BUILD)/cells.v
	@[ -f "$(SCAN_NETLIST)" ] || { echo "SCAN SHIFT FAILED: no netlist $(SCAN_NETLIST)"; exit 1; }
	@rm -f $(SCAN_BUILD)/scan_chains.svh $(SCAN_BUILD)/chains.txt $(SCAN_BUILD)/sim.log $(SCAN_BUILD)/sim.time
	@python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --top $(DESIGN_TOP) \
	  --models $(SCAN_BUILD)/cells.v $(SCAN_MODELS) $(addprefix --clock ,$(SCAN_CLOCKS)) \
	  --report $(SCAN_BUILD)/chains.txt --include $(SCAN_BUILD)/scan_chains.svh \
	  || { echo "SCAN SHIFT FAILED: chain trace"; exit 1; }
	@{ echo +incdir+$(SCAN_BUILD); echo $(SCAN_BUILD)/cells.v; \
	   for file in $(SCAN_MODELS) $(SCAN_NETLIST) scripts/scan_shift_tb.sv; do echo $$file; done; } > $(SCAN_BUILD)/files.f
	@echo "== shift simulation"
	@/usr/bin/time -f "simulation %e s, largest process %M kB" -o $(SCAN_BUILD)/sim.time \
	  timeout $(SCAN_TIMEOUT) $(call SCAN_SIM_RUN,$(SCAN_BUILD)/files.f,scan_shift_tb) > $(SCAN_BUILD)/sim.log 2>&1; \
	status=$$?; grep -m 8 '^chain [0-9]* cycle' $(SCAN_BUILD)/sim.log; \
	grep -q '^chain  *clock' $(SCAN_BUILD)/sim.log && sed -n '/^chain  *clock/,$$p' $(SCAN_BUILD)/sim.log || tail -5 $(SCAN_BUILD)/sim.log; \
	cat $(SCAN_BUILD)/sim.time; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 2 $(SCAN_BUILD)/sim.log | grep -c '^SCAN SHIFT PASSED')" = 1 ]; then exit 0; fi; \
	echo "SCAN SHIFT FAILED: simulation exit $$status (see $(SCAN_BUILD)/sim.log)"; exit 1
