CONTROL_BUILD := $(BUILD)/control
CONTROL_LANES := 1 2 4
CONTROL_SEED  ?= 1
CONTROL_DIR   := tests/unit/control

CONTROL_SEQUENCER_RTL := rtl/bru_sequencer.sv rtl/bru_sram_1rw_256x64.sv rtl/bru_macro_clock_gate.sv models/fakeram_256x64.sv \
                         $(KIT_CELL_MODELS)
CONTROL_LOADER_RTL    := rtl/bru_loader.sv
CONTROL_REGS_RTL      := rtl/bru_sync.sv rtl/bru_regs.sv

CONTROL_RUNS  := $(addprefix control-test-sequencer-lanes,$(CONTROL_LANES)) control-test-loader control-test-regs
CONTROL_BUILT := $(addprefix control-test-verilated-sequencer-lanes,$(CONTROL_LANES)) \
                 control-test-verilated-loader control-test-verilated-regs

.PHONY: control-test control-test-verilated $(CONTROL_RUNS) $(CONTROL_BUILT)
test: control-test

control-test: $(CONTROL_RUNS)

control-test-verilated: $(CONTROL_BUILT)

# schedule, record prefetch, tile start rule and clock-gate enables
$(addprefix control-test-sequencer-lanes,$(CONTROL_LANES)): control-test-sequencer-lanes%:
	$(SIM) --threads $(SIM_THREADS) --top sequencer_tb -G LANES=$* --seed $(CONTROL_SEED) \
	  $(CONTROL_SEQUENCER_RTL) $(CONTROL_DIR)/sequencer_tb.sv

# west framing and writes into the tile buffers
control-test-loader:
	$(SIM) --threads $(SIM_THREADS) --top loader_tb --seed $(CONTROL_SEED) \
	  $(CONTROL_LOADER_RTL) $(CONTROL_DIR)/loader_tb.sv

# APB accesses and both clock-domain crossings, with each reset alone
control-test-regs:
	$(SIM) --threads $(SIM_THREADS) --top regs_tb --seed $(CONTROL_SEED) \
	  $(CONTROL_REGS_RTL) $(CONTROL_DIR)/regs_tb.sv

# the same testbenches built as two-state executables
$(addprefix control-test-verilated-sequencer-lanes,$(CONTROL_LANES)): control-test-verilated-sequencer-lanes%:
	$(SIM_BUILD) --binary --timing -j $(SIM_THREADS) --top-module sequencer_tb -GLANES=$* \
	  --Mdir $(CONTROL_BUILD)/sequencer$* -o sequencer_tb $(CONTROL_SEQUENCER_RTL) $(CONTROL_DIR)/sequencer_tb.sv
	$(CONTROL_BUILD)/sequencer$*/sequencer_tb +verilator+seed+$(CONTROL_SEED)

control-test-verilated-loader:
	$(SIM_BUILD) --binary --timing -j $(SIM_THREADS) --top-module loader_tb \
	  --Mdir $(CONTROL_BUILD)/loader -o loader_tb $(CONTROL_LOADER_RTL) $(CONTROL_DIR)/loader_tb.sv
	$(CONTROL_BUILD)/loader/loader_tb +verilator+seed+$(CONTROL_SEED)

control-test-verilated-regs:
	$(SIM_BUILD) --binary --timing -j $(SIM_THREADS) --top-module regs_tb \
	  --Mdir $(CONTROL_BUILD)/regs -o regs_tb $(CONTROL_REGS_RTL) $(CONTROL_DIR)/regs_tb.sv
	$(CONTROL_BUILD)/regs/regs_tb +verilator+seed+$(CONTROL_SEED)
