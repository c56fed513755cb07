# Short core resets: the core reset pin held low over one, two and three edges just after a
# backward sweep ends, while the west stream carries on. Records after the pulse must be exactly
# those of the tiles announced after it. The locked testbench holds every reset longer.
RESET_BUILD  := $(BUILD)/bench-reset
RESET_TOP    := bru_short_reset_tb
RESET_BENCH  := tests/reset/bru_short_reset_tb.sv
RESET_EXE    := $(RESET_BUILD)/obj/$(RESET_TOP)
RESET_EDGES  := 1 2 3
RESET_TARGETS := $(addprefix bench-reset-,$(RESET_EDGES))

.PHONY: bench-reset $(RESET_TARGETS)

bench-reset: $(RESET_TARGETS)

$(RESET_EXE): $(RESET_BENCH) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_LIST)
	mkdir -p $(RESET_BUILD)
	$(SIM_BUILD) --binary --timing $(BENCH_FLAGS) -Wno-fatal -j $(SIM_THREADS) --top-module $(RESET_TOP) \
	  --Mdir $(RESET_BUILD)/obj -o $(RESET_TOP) -f $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_CELLS) $(RESET_BENCH) \
	  > $(RESET_BUILD)/build.log 2>&1 || (grep -A4 '%Error' $(RESET_BUILD)/build.log | head -40; exit 1)

$(RESET_TARGETS): bench-reset-%: $(RESET_EXE) $(BENCH_DATA)/small.west.hex $(BENCH_DATA)/small.lanes1.east.hex
	@$(RESET_EXE) +low_edges=$* +cases=$(BENCH_DATA) > $(RESET_BUILD)/edges_$*.log 2>&1; \
	if grep -q '^SHORT RESET PASS' $(RESET_BUILD)/edges_$*.log && ! grep -q -e 'SHORT RESET FAIL' -e '%Error' -e '%Fatal' $(RESET_BUILD)/edges_$*.log; \
	then echo "short reset over $* edges PASS"; else echo "short reset over $* edges FAIL"; tail -n 5 $(RESET_BUILD)/edges_$*.log; exit 1; fi
