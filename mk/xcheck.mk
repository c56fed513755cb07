XCHECK_BUILD   ?= $(BUILD)/ci/xcheck
XCHECK_SOURCES ?= rtl/files.f
XCHECK_LOG   := $(XCHECK_BUILD)/xcheck.log

# the kit's models of the cells that the RTL instantiates, run without timing checks
XCHECK_CELLS    := $(KIT_CELL_MODELS)
XCHECK_MODELS   := models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

.PHONY: xcheck

# four-state reset simulation: no control output unknown once the resets have acted
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	$(SIM) --threads $(SIM_THREADS) -nospecify --top bru_xcheck_tb -G LANES=$(LANES) \
	  $(addprefix -v ,$(XCHECK_CELLS)) -f $(XCHECK_SOURCES) $(XCHECK_MODELS) tests/xcheck/bru_xcheck_tb.sv \
	  > $(XCHECK_LOG) 2>&1 || { tail -30 $(XCHECK_LOG); exit 1; }
	@grep -q '^XCHECK PASS$$' $(XCHECK_LOG) && ! grep -q 'XCHECK FAIL' $(XCHECK_LOG) || { tail -30 $(XCHECK_LOG); exit 1; }
	@grep '^XCHECK PASS' $(XCHECK_LOG)
