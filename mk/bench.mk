BENCH_BUILD  := $(BUILD)/bench
BENCH_TOP    := bru_tb
BENCH_RUNS   := small backtoback stress endskip boundary core_reset apb_reset apb workload random late
BENCH_PERIOD ?= 0.9
BENCH_TB     := $(wildcard tb/*.sv)
BENCH_MODELS := $(wildcard models/*.sv)
BENCH_CELLS  ?= $(KIT_CELL_MODELS)
BENCH_LIST   ?= rtl/files.f
BENCH_RTL    := $(shell cat $(BENCH_LIST) 2>/dev/null)
BENCH_FLAGS  := --timescale 1ns/1ps
BENCH_EXE    := $(BENCH_BUILD)/obj/$(BENCH_TOP)
BENCH_DATA   ?= tests/cases
BENCH_CASES  := $(foreach run,$(BENCH_RUNS),$(BENCH_DATA)/$(run).west.hex $(BENCH_DATA)/$(run).east.hex)

BENCH_TARGETS     := $(addprefix bench-,$(BENCH_RUNS))
BENCH_SIM_TARGETS := $(addprefix bench-sim-,$(BENCH_RUNS))

.PHONY: bench bench-build bench-sim $(BENCH_TARGETS) $(BENCH_SIM_TARGETS)

# every run, as the two-state executable that sign-off builds
bench: $(BENCH_TARGETS)

# every run in the four-state simulator
bench-sim: $(BENCH_SIM_TARGETS)

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_LIST)
	mkdir -p $(BENCH_BUILD)
	$(SIM_BUILD) --binary --timing $(BENCH_FLAGS) -Wno-fatal -j $(SIM_THREADS) --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) -f $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) \
	  > $(BENCH_BUILD)/build.log 2>&1 || (grep -A4 '%Error' $(BENCH_BUILD)/build.log | head -40; exit 1)

# a run passes when its last line ahead of the simulator's closing report is BENCH PASS and nothing failed
bench_verdict = grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1)

define bench_report
end=$$(date +%s%N); \
if $(call bench_verdict,$(2)); then verdict=PASS; else verdict=FAIL; fi; \
printf '%-12s %s %7d ms\n' $(1) $$verdict $$(( (end - start) / 1000000 )); \
grep '^FIGURE ' $(2) || true; \
test $$verdict = PASS || { grep -m 8 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'rror' $(2); tail -n 3 $(2); exit 1; }
endef

$(BENCH_TARGETS): bench-%: $(BENCH_EXE) $(BENCH_CASES)
	@start=$$(date +%s%N); \
	$(BENCH_EXE) +test=$* +cases=$(BENCH_DATA) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; \
	$(call bench_report,$*,$(BENCH_BUILD)/$*.log)

$(BENCH_SIM_TARGETS): bench-sim-%: $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CASES)
	@mkdir -p $(BENCH_BUILD)
	@start=$$(date +%s%N); \
	$(SIM) $(BENCH_FLAGS) --threads $(SIM_THREADS) --top $(BENCH_TOP) -f $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) \
	  +test=$* +cases=$(BENCH_DATA) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/sim-$*.log 2>&1; \
	$(call bench_report,$*,$(BENCH_BUILD)/sim-$*.log)
