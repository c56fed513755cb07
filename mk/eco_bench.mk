# Benches of functional ECO 1. Each target calls the release's own bench, idle or short reset
# recipe with the file list, testbench and case data of the patched copy in the build folder.
ECO_BENCH_RUNS := $(BENCH_RUNS) not_finite
ECO_BENCH_VARS  = BENCH_LIST=$(ECO_SRC)/files.f BENCH_TB=$(ECO_SRC)/tb/bru_tb.sv BENCH_DATA=$(ECO_SRC)/tests/cases \
                  BENCH_RUNS="$(ECO_BENCH_RUNS)"
ECO_BENCH_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: eco-bench eco-bench-sim eco-bench-idle eco-bench-reset eco-model-test eco-fault

eco-bench: $(ECO_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench BENCH_BUILD=$(ECO_BUILD)/bench $(ECO_BENCH_VARS)

eco-bench-sim: $(ECO_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-sim BENCH_BUILD=$(ECO_BUILD)/bench $(ECO_BENCH_VARS)

# one run, such as eco-bench-not_finite
eco-bench-%: $(ECO_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-$* BENCH_BUILD=$(ECO_BUILD)/bench $(ECO_BENCH_VARS)

eco-bench-idle: $(ECO_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-idle IDLE_BUILD=$(ECO_BUILD)/bench-idle $(ECO_BENCH_VARS)

eco-bench-reset: $(ECO_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-reset RESET_BUILD=$(ECO_BUILD)/bench-reset $(ECO_BENCH_VARS)

# the patched model's own test, which also holds the copy's case files to the generator
eco-model-test: $(ECO_SRC)/files.f
	mkdir -p $(ECO_BUILD)/model
	cd $(ECO_SRC)/model && OMP_NUM_THREADS=1 $(PYTHON) test_model.py --build $(abspath $(ECO_BUILD)/model) --jobs $(MODEL_JOBS)
	cd $(ECO_SRC)/model && $(PYTHON) test_review_cases.py

# A planted fault of tests/faults, applied to a second copy of the patched sources, must make at
# least one of the named runs fail: make eco-fault FAULT=tests/faults/eco1_NAME.patch RUNS=not_finite
ECO_FAULT_SRC := $(ECO_BUILD)/fault/src
RUNS ?= not_finite

eco-fault: $(ECO_SRC)/files.f
	@test -n "$(FAULT)" || { echo "FAULT=PATCH is needed"; exit 1; }
	rm -rf $(ECO_BUILD)/fault && mkdir -p $(ECO_BUILD)/fault
	cp -r $(ECO_SRC) $(ECO_FAULT_SRC)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_FAULT_SRC) < $(FAULT)
	sed -e 's@^$(ECO_SRC)/@$(ECO_FAULT_SRC)/@' $(ECO_SRC)/files.f > $(ECO_FAULT_SRC)/files.f
	@if $(ECO_BENCH_MAKE) -k $(addprefix bench-,$(RUNS)) BENCH_BUILD=$(ECO_BUILD)/fault/bench \
	    $(subst $(ECO_SRC),$(ECO_FAULT_SRC),$(ECO_BENCH_VARS)); \
	then echo "$(FAULT) passes $(RUNS): not caught"; exit 1; else echo "$(FAULT) caught"; fi

# Extra cases of tests/extra, each aimed at a mutant of release 1.2's RTL that the generated runs
# let through; written by model/gen_extra_cases.py from the patched model, and played by the
# locked testbench in the bench mode whose name the files carry
ECO_EXTRA_RUNS := residual_round product_tie tile_bits
# the bench mode of a run is the name that its case files carry
eco_extra_mode  = $(basename $(notdir $(wildcard tests/extra/$(1)/*.tiles)))

.PHONY: eco-extra-cases eco-extra-cases-check eco-extra-bench $(addprefix eco-extra-bench-,$(ECO_EXTRA_RUNS))

eco-extra-cases: $(ECO_SRC)/files.f
	OMP_NUM_THREADS=1 $(PYTHON) model/gen_extra_cases.py --model $(ECO_SRC)/model --out tests/extra

# fails when a committed file differs from what the generator writes
eco-extra-cases-check: $(ECO_SRC)/files.f
	OMP_NUM_THREADS=1 $(PYTHON) model/gen_extra_cases.py --model $(ECO_SRC)/model --out tests/extra --check

eco-extra-bench: $(addprefix eco-extra-bench-,$(ECO_EXTRA_RUNS))

$(addprefix eco-extra-bench-,$(ECO_EXTRA_RUNS)): eco-extra-bench-%: $(ECO_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-build BENCH_BUILD=$(ECO_BUILD)/bench $(ECO_BENCH_VARS)
	@start=$$(date +%s%N); \
	$(ECO_BUILD)/bench/obj/$(BENCH_TOP) +test=$(call eco_extra_mode,$*) +cases=tests/extra/$* +period_ns=$(BENCH_PERIOD) \
	  > $(ECO_BUILD)/bench/extra-$*.log 2>&1; \
	$(call bench_report,$*,$(ECO_BUILD)/bench/extra-$*.log)
