ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert

SRAM_MODELS := $(ROOT)/models/fakeram_256x64.v $(ROOT)/models/fakeram7_128x64.v
BUF_FILES := $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/bdm_sram_256x64.sv $(SRAM_MODELS) \
             $(ROOT)/rtl/lane/bdm_replay_buf.sv
CTRL_FILES := $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/bdm_clock_gate.sv $(ROOT)/models/ICGx1_ASAP7_75t_R.v \
              $(ROOT)/rtl/bdm_sram_256x64.sv $(ROOT)/rtl/bdm_sram_128x64.sv $(SRAM_MODELS) \
              $(ROOT)/rtl/lane/bdm_replay_buf.sv $(ROOT)/rtl/lane/bdm_lane_ctrl.sv $(ROOT)/rtl/bdm_ctx_mgr.sv
LANE_FILES := $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/bdm_clock_gate.sv $(ROOT)/models/ICGx1_ASAP7_75t_R.v \
              $(ROOT)/rtl/bdm_sram_256x64.sv $(ROOT)/rtl/bdm_sram_128x64.sv $(SRAM_MODELS) \
              $(wildcard $(ROOT)/rtl/lane/*.sv) $(ROOT)/rtl/bdm_ctx_mgr.sv
CTX_FILES := $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/bdm_sram_128x64.sv $(SRAM_MODELS) $(ROOT)/rtl/bdm_ctx_mgr.sv

.PHONY: all replay_buf collision ctx_mgr lane_ctrl lane

all: replay_buf collision ctx_mgr lane_ctrl lane

$(BUILD)/agc_vectors.hex: gen_agc_vectors.py $(ROOT)/model/bdm_model/agc.py
	mkdir -p $(BUILD)
	python3 gen_agc_vectors.py $@

replay_buf: $(BUILD)/agc_vectors.hex
	$(VERILATOR) $(VFLAGS) --top-module tb_replay_buf --Mdir $(BUILD)/replay_buf $(BUF_FILES) tb_replay_buf.sv
	cd $(ROOT) && $(BUILD)/replay_buf/Vtb_replay_buf +agc=$(BUILD)/agc_vectors.hex

ctx_mgr:
	mkdir -p $(BUILD)
	for lanes in 2 3 4; do \
	  $(VERILATOR) $(VFLAGS) --top-module tb_ctx_mgr -GNUM_LANES=$$lanes --Mdir $(BUILD)/ctx_mgr_$$lanes \
	    $(CTX_FILES) tb_ctx_mgr.sv > $(BUILD)/ctx_mgr_$$lanes.log && \
	  (cd $(ROOT) && echo "NUM_LANES $$lanes" && $(BUILD)/ctx_mgr_$$lanes/Vtb_ctx_mgr) || exit 1; \
	done

lane_ctrl:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_lane_ctrl --Mdir $(BUILD)/lane_ctrl $(CTRL_FILES) tb_lane_ctrl.sv
	cd $(ROOT) && $(BUILD)/lane_ctrl/Vtb_lane_ctrl

# The read and write rules never lose a pair, for any input sequence after reset.
collision:
	mkdir -p $(BUILD)
	cd formal && sby -f -d $(BUILD)/collision collision.sby prove

$(BUILD)/cases/cases.txt: gen_lane_cases.py $(wildcard $(ROOT)/model/bdm_model/*.py)
	python3 gen_lane_cases.py $(BUILD)/cases

lane: $(BUILD)/cases/cases.txt
	$(VERILATOR) $(VFLAGS) --top-module tb_lane --Mdir $(BUILD)/lane $(LANE_FILES) tb_lane.sv > $(BUILD)/lane.log
	cd $(ROOT) && $(BUILD)/lane/Vtb_lane +cases=$(BUILD)/cases/
