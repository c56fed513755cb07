.PHONY: check-layout-results

# slack, router markers, overflow, macros, supplies and constraints of the routed layout, less the open
# items; shift-mode hold is read from the shift report on the final wires
check-layout-results: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_shift.odb
	$(PYTHON) scripts/check_layout_results.py --flow-dir $(FLOW_DIR) --name bru --variant $(VARIANT) --pending signoff/pending
