# THREE-LANE BENCH
# The derivative's copy carries the bench and generator patched for three lanes.
# The copy's generator writes the three-lane stimulus into the copy, and the
# derivative's design description points every bench run at it.
BDM3_STIMULUS := $(BDM3_SRC)/tests/cases/bench3
BDM3_STIMULUS_DONE := $(BDM3_BUILD)/bench3.done
BDM3_FUNCTION_JOBS ?= 4

.PHONY: bdm3-design bdm3-bench bdm3-function bdm3-bench-sim

# STIMULUS
# A new copy has no stimulus, so it is generated whenever the copy is made again.
$(BDM3_STIMULUS_DONE): $(BDM3_COPY)
	rm -rf $(BDM3_STIMULUS) $(BDM3_STIMULUS).new
	python3 $(BDM3_SRC)/tests/cases/bench/gen_bench.py --out $(BDM3_STIMULUS).new > $(BDM3_BUILD)/bench3.log 2>&1 \
	  || { tail -20 $(BDM3_BUILD)/bench3.log; exit 1; }
	mv $(BDM3_STIMULUS).new $(BDM3_STIMULUS)
	@grep -v '^  ' $(BDM3_BUILD)/bench3.log
	@touch $@

# DESIGN DESCRIPTION
$(eval $(call content_stamp,bdm3_design,scripts/bdm3_design.py scripts/eco_design.py,))

$(BDM3_DESIGN): $(BDM3_STIMULUS_DONE) $(STAMPS)/bdm3_design
	python3 scripts/bdm3_design.py --copy $(BDM3_SRC) --out $@

bdm3-design: $(BDM3_DESIGN)

# SIGN-OFF FUNCTION CHECKS
# bdm3-bench is the short set for landing; bdm3-function adds coverage and mutants.
bdm3-bench: $(BDM3_DESIGN)
	signoff run signoff/bdm3.toml --only lock,design,bench -j $(BDM3_FUNCTION_JOBS) --out $(BUILD)/signoff/bdm3-bench

bdm3-function: $(BDM3_DESIGN)
	signoff run signoff/bdm3.toml --only lock,design,bench,coverage,mutants -j $(BDM3_FUNCTION_JOBS) \
	  --out $(BUILD)/signoff/bdm3-function

# BENCH IN THE FOUR-STATE SIMULATOR
# Every run of the three-lane bench, one after the other.
BDM3_BENCH_SIM := $(BDM3_BUILD)/bench-sim

bdm3-bench-sim: $(BDM3_DESIGN)
	@mkdir -p $(BDM3_BENCH_SIM)
	@{ echo $(BDM3_SRC)/rtl/bdm_pkg.sv; ls $(BDM3_SRC)/rtl/*.sv $(BDM3_SRC)/rtl/lane/*.sv | grep -v bdm_pkg; ls models/*.v; \
	   echo $(BDM3_SRC)/tb/bdm_tb.sv; } > $(BDM3_BENCH_SIM)/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call BENCH_SIM_RUN,$(BDM3_BENCH_SIM)/files.f,bdm_tb,$$run +data_dir=$(BDM3_STIMULUS)/) > $(BDM3_BENCH_SIM)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 2 $(BDM3_BENCH_SIM)/$$run.log | grep -c '^BENCH PASS')" = 1 ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (see $(BDM3_BENCH_SIM)/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; echo "three-lane bench in the four-state simulator: $$failed failed"; [ $$failed -eq 0 ]
