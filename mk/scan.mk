SCAN_BUILD   := $(BUILD)/scan/$(VARIANT)
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_TOP     := bru_scan_tb
SCAN_BENCH   := tests/scan/bru_scan_tb.sv
SCAN_LOG     := $(SCAN_BUILD)/scan_shift.log
# more options of the chain trace, such as --added N for flops that an ECO put into the chains
SCAN_TRACE_ARGS ?=

# the kit models one threshold flavour, and the trace writes wrappers for the others
SCAN_CELLS  := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)) $(KIT_CELL_DIR)/empty.v
SCAN_MACROS := $(sort $(wildcard models/*.sv))

.PHONY: scan-shift scan-shift-only

# the final stage writes the netlist beside its database
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# chains traced in the routed netlist, then shifted through at the shift clock without timing
scan-shift: $(SCAN_NETLIST) tests/scan/scan_chains.py $(SCAN_BENCH)
	@$(MAKE) --no-print-directory scan-shift-only

# the same on the netlist as it stands, with no layout stage redone
scan-shift-only:
	@mkdir -p $(SCAN_BUILD)
	$(PYTHON) tests/scan/scan_chains.py --netlist $(SCAN_NETLIST) $(SCAN_TRACE_ARGS) --models $(SCAN_CELLS) $(SCAN_MACROS) \
	  --include $(SCAN_BUILD)/scan_chains.svh --wrappers $(SCAN_BUILD)/flavours.v --report $(SCAN_BUILD)/chains.txt \
	  > $(SCAN_BUILD)/trace.log 2>&1 || { tail -20 $(SCAN_BUILD)/trace.log; exit 1; }
	$(SIM) --threads $(SIM_THREADS) -nospecify --top $(SCAN_TOP) +incdir+$(SCAN_BUILD) \
	  $(addprefix -v ,$(SCAN_CELLS)) $(SCAN_BUILD)/flavours.v $(SCAN_MACROS) $(SCAN_NETLIST) $(SCAN_BENCH) \
	  > $(SCAN_LOG) 2>&1 || { tail -20 $(SCAN_LOG); exit 1; }
	@grep -qx 'SCAN SHIFT PASS' $(SCAN_LOG) && ! grep -q 'SCAN FAIL' $(SCAN_LOG) || { tail -20 $(SCAN_LOG); exit 1; }
	@grep -e '^chain ' -e '^spread' $(SCAN_BUILD)/chains.txt
	@grep -e '^chain ' -e '^SCAN SHIFT' $(SCAN_LOG)
