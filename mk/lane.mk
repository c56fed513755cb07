LANE_BUILD := $(BUILD)/lane
LANE_LANES := 1 2 4
LANE_SEED  ?= 1
LANE_RTL   := rtl/bru_pkg.sv rtl/bru_fp32_add.sv rtl/bru_fp32_mul.sv rtl/bru_tf32_add.sv rtl/bru_tf32_mul.sv \
              rtl/bru_gauss_exp.sv rtl/bru_lane_delay.sv rtl/bru_lane_read.sv rtl/bru_lane_geometry.sv \
              rtl/bru_lane_forward.sv rtl/bru_lane_backward.sv rtl/bru_lane.sv \
              rtl/bru_sram_1rw_256x64.sv rtl/bru_sram_1rw_256x128.sv rtl/bru_sram_2p_128x64.sv rtl/bru_sram_2p_64x64.sv \
              rtl/bru_macro_clock_gate.sv \
              models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
              $(KIT_CELL_MODELS)
LANE_TB    := tests/unit/lane/lane_tb.sv
LANE_RUNS  := $(addprefix lane-test-lanes,$(LANE_LANES))
LANE_LONG  := $(addprefix lane-test-long-lanes,$(LANE_LANES))
LANE_BUILT := $(addprefix lane-test-verilated-lanes,$(LANE_LANES))

.PHONY: lane-test lane-test-reset lane-test-gap lane-test-long lane-test-verilated $(LANE_RUNS) $(LANE_LONG) $(LANE_BUILT)
test: lane-test

lane-test: $(LANE_RUNS) lane-test-reset lane-test-gap

lane-test-long: $(LANE_LONG)

lane-test-verilated: $(LANE_BUILT)

# every lane of one LANES value against the number model, write by write (three tiles)
$(LANE_RUNS): lane-test-lanes%:
	$(PYTHON) tests/unit/lane/lane_vectors.py --lanes $* --seed $(LANE_SEED) --out $(LANE_BUILD)/short$*
	$(SIM) --threads $(SIM_THREADS) --top lane_tb -G LANES=$* $(LANE_RTL) $(LANE_TB) \
	  +vectors=$(LANE_BUILD)/short$* +tiles=3

# a reset in the replay pass of the first tile; the next two tiles must still match
lane-test-reset: lane-test-lanes2
	$(SIM) --threads $(SIM_THREADS) --top lane_tb -G LANES=2 $(LANE_RTL) $(LANE_TB) \
	  +vectors=$(LANE_BUILD)/short2 +tiles=3 +reset_tile=0 +reset_pair=5000

# idle cycles between tiles, as when the next tile is not loaded yet
lane-test-gap: lane-test-lanes4
	$(SIM) --threads $(SIM_THREADS) --top lane_tb -G LANES=4 $(LANE_RTL) $(LANE_TB) \
	  +vectors=$(LANE_BUILD)/short4 +tiles=3 +gap=7

# segment edges, the stress tiles and a list of 256 (sixteen tiles)
$(LANE_LONG): lane-test-long-lanes%:
	$(PYTHON) tests/unit/lane/lane_vectors.py --set long --lanes $* --seed $(LANE_SEED) --out $(LANE_BUILD)/long$*
	$(SIM) --threads $(SIM_THREADS) --top lane_tb -G LANES=$* $(LANE_RTL) $(LANE_TB) \
	  +vectors=$(LANE_BUILD)/long$* +tiles=16

# the three tiles again, built as a two-state executable
$(LANE_BUILT): lane-test-verilated-lanes%:
	$(PYTHON) tests/unit/lane/lane_vectors.py --lanes $* --seed $(LANE_SEED) --out $(LANE_BUILD)/short$*
	$(SIM_BUILD) --binary --timing --assert -j $(SIM_THREADS) --top-module lane_tb -GLANES=$* \
	  --Mdir $(LANE_BUILD)/verilated$* -o lane_tb $(LANE_RTL) $(LANE_TB)
	$(LANE_BUILD)/verilated$*/lane_tb +vectors=$(LANE_BUILD)/short$* +tiles=3
