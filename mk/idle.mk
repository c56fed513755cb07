# The idle test: the bench with the probes of tests/idle added, over the runs that end in an idle
# spell. It checks what the bench cannot see at the ports: every clock gate is closed and no macro
# is enabled once the block is idle, as the specification states, and in the whole run a macro clock
# pin takes an edge only in a cycle in which its port is accessed. A run fails unless all 54 macro
# clock pins are probed.
IDLE_BUILD   := $(BUILD)/bench-idle
IDLE_RUNS    := small backtoback stress endskip boundary random late
IDLE_PROBES  := tests/idle/bru_idle_probes.sv
IDLE_EXE     := $(IDLE_BUILD)/obj/$(BENCH_TOP)
IDLE_TARGETS := $(addprefix bench-idle-,$(IDLE_RUNS))

.PHONY: bench-idle $(IDLE_TARGETS)

bench-idle: $(IDLE_TARGETS)

$(IDLE_EXE): $(BENCH_TB) $(IDLE_PROBES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_LIST)
	mkdir -p $(IDLE_BUILD)
	$(SIM_BUILD) --binary --timing $(BENCH_FLAGS) -Wno-fatal -j $(SIM_THREADS) --top-module $(BENCH_TOP) \
	  --Mdir $(IDLE_BUILD)/obj -o $(BENCH_TOP) -f $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) $(IDLE_PROBES) \
	  > $(IDLE_BUILD)/build.log 2>&1 || (grep -A4 '%Error' $(IDLE_BUILD)/build.log | head -40; exit 1)

$(IDLE_TARGETS): bench-idle-%: $(IDLE_EXE) $(BENCH_CASES)
	@start=$$(date +%s%N); \
	$(IDLE_EXE) +test=$* +cases=$(BENCH_DATA) +period_ns=$(BENCH_PERIOD) > $(IDLE_BUILD)/$*.log 2>&1; \
	$(call bench_report,idle-$*,$(IDLE_BUILD)/$*.log)
