ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/seq
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/10ps -j 2 -Wno-fatal -Wno-lint -Wno-style --assert

.PHONY: all out_fmt

all: out_fmt

$(BUILD)/beat_vectors.hex: gen_beat_vectors.py $(wildcard $(ROOT)/model/bdm_model/*.py)
	mkdir -p $(BUILD)
	python3 gen_beat_vectors.py $@

out_fmt: $(BUILD)/beat_vectors.hex
	$(VERILATOR) $(VFLAGS) --top-module tb_out_fmt --Mdir $(BUILD)/out_fmt \
	  $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/lane/bdm_out_fmt.sv tb_out_fmt.sv
	cd $(ROOT) && $(BUILD)/out_fmt/Vtb_out_fmt
