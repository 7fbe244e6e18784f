ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/back
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style

GATE := $(ROOT)/rtl/bdm_clock_gate.sv $(ROOT)/models/ICGx1_ASAP7_75t_R.v
CARRIER := $(ROOT)/rtl/bdm_pkg.sv $(GATE) $(addprefix $(ROOT)/rtl/lane/, \
           bdm_interp.sv bdm_carrier_angle.sv bdm_nco.sv bdm_slicer.sv bdm_carrier.sv)
SYNC := $(GATE) $(ROOT)/rtl/lane/bdm_dpsk_sync.sv

.PHONY: all carrier slicer dpsk_sync vectors

all: carrier slicer dpsk_sync

carrier:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_carrier --Mdir $(BUILD)/carrier $(CARRIER) tb_carrier.sv > $(BUILD)/carrier.log
	cd $(ROOT) && $(BUILD)/carrier/Vtb_carrier

slicer:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_slicer --Mdir $(BUILD)/slicer $(ROOT)/rtl/lane/bdm_slicer.sv tb_slicer.sv > $(BUILD)/slicer.log
	cd $(ROOT) && $(BUILD)/slicer/Vtb_slicer

dpsk_sync:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_dpsk_sync --Mdir $(BUILD)/dpsk_sync $(SYNC) tb_dpsk_sync.sv > $(BUILD)/dpsk_sync.log
	cd $(ROOT) && $(BUILD)/dpsk_sync/Vtb_dpsk_sync

vectors:
	cd $(ROOT) && python3 tests/unit/back/gen_vectors.py
