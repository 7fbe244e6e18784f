# Front-end unit tests: each bench compares the RTL with the model's vectors.
# make            build and run every bench
# make vectors    regenerate tests/cases/unit/front/ from the model
# make filter     one bench (filter, discrim, viterbi, sync_word, le_search)

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front/unit
UNITS := filter discrim viterbi sync_word le_search

VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
          --default-language 1800-2009

COMMON := $(ROOT)/rtl/bdm_pkg.sv $(ROOT)/rtl/bdm_clock_gate.sv $(ROOT)/models/ICGx1_ASAP7_75t_R.v

filter_RTL := $(ROOT)/rtl/lane/bdm_chan_filter.sv
filter_TOP := tb_chan_filter
discrim_RTL := $(ROOT)/rtl/lane/bdm_cordic_vec.sv $(ROOT)/rtl/lane/bdm_discrim.sv
discrim_TOP := tb_discrim
viterbi_RTL := $(ROOT)/rtl/lane/bdm_viterbi.sv
viterbi_TOP := tb_viterbi
sync_word_RTL := $(ROOT)/rtl/lane/bdm_sync_word.sv
sync_word_TOP := tb_sync_word
le_search_RTL := $(ROOT)/rtl/lane/bdm_le_search.sv
le_search_TOP := tb_le_search

.PHONY: all vectors $(UNITS)

all:
	@status=0; for unit in $(UNITS); do $(MAKE) -s $$unit || status=1; done; exit $$status

vectors:
	python3 gen_vectors.py

$(UNITS):
	@mkdir -p $(BUILD)/$@
	@$(VERILATOR) $(VFLAGS) --top-module $($@_TOP) -Mdir $(BUILD)/$@ -o $($@_TOP) \
	    $(COMMON) $($@_RTL) $($@_TOP).sv > $(BUILD)/$@/build.log 2>&1 \
	    || { echo "$@: BUILD FAILED (see $(BUILD)/$@/build.log)"; exit 1; }
	@cd $(ROOT) && $(BUILD)/$@/$($@_TOP) > $(BUILD)/$@/run.log 2>&1; status=$$?; \
	    echo "$@: $$(grep -E '[0-9]+ passed, [0-9]+ failed' $(BUILD)/$@/run.log || echo 'no result line')"; \
	    grep -E '^FAIL' $(BUILD)/$@/run.log | head -5; \
	    grep -qE '^[0-9]+ passed, 0 failed' $(BUILD)/$@/run.log && exit $$status; exit 1
