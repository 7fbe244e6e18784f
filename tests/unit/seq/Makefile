ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/seq
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/10ps -j 2 -Wno-fatal -Wno-lint -Wno-style --assert
SEQ_RTL := $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/bdm_clock_gate.sv $(ROOT)/models/ICGx1_ASAP7_75t_R.v \
           $(ROOT)/rtl/lane/bdm_lane_seq.sv

.PHONY: all out_fmt lane_seq vectors

all: out_fmt lane_seq

$(BUILD)/beat_vectors.hex: gen_beat_vectors.py $(wildcard $(ROOT)/model/bdm_model/*.py)
	mkdir -p $(BUILD)
	python3 gen_beat_vectors.py $@

out_fmt: $(BUILD)/beat_vectors.hex
	$(VERILATOR) $(VFLAGS) --top-module tb_out_fmt --Mdir $(BUILD)/out_fmt \
	  $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/lane/bdm_out_fmt.sv tb_out_fmt.sv
	cd $(ROOT) && $(BUILD)/out_fmt/Vtb_out_fmt +beats=$(BUILD)/beat_vectors.hex

# Rewrites tests/cases/unit/seq/ from the channel model.
vectors:
	python3 gen_seq_vectors.py

# Back-to-back reads, then random gaps with context switches. Both runs
# always go, and the target fails if either does.
lane_seq:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_lane_seq --Mdir $(BUILD)/lane_seq $(SEQ_RTL) tb_lane_seq.sv
	cd $(ROOT) && status=0; \
	  $(BUILD)/lane_seq/Vtb_lane_seq +gap=0 || status=1; \
	  $(BUILD)/lane_seq/Vtb_lane_seq +gap=30 +switch=20 +verilator+seed+7 || status=1; \
	  exit $$status
