CI_BUILD     := $(BUILD)/ci
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
LAYOUT_DEF    = $(FLOW_DIR)/final.def

# steps in order; the flow's checks are not run again once the flow itself has failed. The frozen
# release 1.1 sources keep their own model, unit and bench steps; release 1.4 is the copy with the
# patches of eco/ and eco2/ applied, laid out anew on base through its final database.
CI_TESTS     := model-test unit control-test lane-test reduce-test bench bench-idle bench-reset xcheck signoff-function \
                eco2-model-test eco2-extra-cases-check eco2-bench eco2-bench-idle eco2-bench-reset eco2-xcheck eco2-function
CI_FLOW      := eco2-flow-final
CI_AFTER     := eco2-flow-early eco2-flow-check-layout-results eco2-flow-check-floorplan eco2-flow-check-outline \
                eco2-flow-check-slvt eco2-flow-scan-shift eco2-flow-equiv eco2-spares-layout-base eco2-spares-check-base \
                eco2-views-base
CI_STEPS     := $(CI_TESTS) $(CI_FLOW) $(CI_AFTER)

.PHONY: test ci signoff-function check-outline check-slvt

test: $(CI_STEPS)

# lock, design description, testbench, coverage and mutants, with an output folder of their own
signoff-function:
	$(SIGNOFF) run signoff/bru.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff-function

# the same function checks of release 1.4, on the copy that make applies eco/ and eco2/ to
.PHONY: eco2-function eco2-spares-layout-base eco2-spares-check-base eco2-views-base
eco2-function:
	$(MAKE) eco2-src
	$(SIGNOFF) run signoff/bru_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/eco2-function

# the spare stage on the new base layout, and the spare check against the committed spare map;
# the spare netlist's equivalence and scan shift run in make signoff
eco2-spares-layout-base:
	$(MAKE) VARIANT=base eco2-spares-final

eco2-spares-check-base:
	$(MAKE) VARIANT=base eco2-spares-check

# both timing views of the base spare layout, each written in a session of its corner, and the
# comparison of the fast view with the slow one
eco2-views-base:
	$(MAKE) VARIANT=base handoff-views-again HANDOFF_FROM=$(BUILD)/eco2/spares/base HANDOFF_DIR=$(BUILD)/eco2/spares/handoff/base

# outline and pins of the routed design against the flow's settings
check-outline: final
	$(PYTHON) scripts/check_outline.py --def $(LAYOUT_DEF) --settings flow/settings.tcl --variant $(VARIANT)

# the specification's SLVT share, in the synthesized netlist and the routed design
check-slvt: final
	$(PYTHON) scripts/check_slvt.py $(NETLIST) $(LAYOUT_DEF)

# Every step runs in a make of its own with its log in the build folder, so that one failure still
# leaves the verdicts of the others. The closing line counts the steps.
ci:
	@mkdir -p $(CI_BUILD)/logs
	@passed=0; failed=0; flow=ok; total_start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  log=$(CI_BUILD)/logs/$$step.log; \
	  start=$$(date +%s); \
	  if [ $$flow = failed ] && echo " $(CI_AFTER) " | grep -q " $$step "; then \
	    echo "not run: the flow failed" > $$log; result=FAIL; \
	  elif $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  if [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  if [ $$result = FAIL ] && echo " $(CI_FLOW) " | grep -q " $$step "; then flow=failed; fi; \
	  printf '%-18s %s %6d s\n' $$step $$result $$(( $$(date +%s) - start )); \
	  if [ $$result = FAIL ]; then tail -n 25 $$log | sed 's/^/    /'; fi; \
	done; \
	echo "ci: $$(( ($$(date +%s) - total_start) / 60 )) min, logs in $(CI_BUILD)/logs"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
