CI_BUILD     := $(BUILD)/ci
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
LAYOUT_DEF    = $(BUILD)/flow/$(VARIANT)/final.def

# steps in order; the flow's checks are not run again once the flow itself has failed
CI_TESTS     := model-test unit control-test lane-test reduce-test bench bench-idle bench-reset xcheck signoff-function \
                eco-model-test eco-bench eco-bench-idle eco-bench-reset eco-extra-cases-check eco-extra-bench \
                eco-function
CI_FLOW      := final
CI_AFTER     := early check-layout-results check-floorplan check-outline check-slvt scan-shift equiv \
                eco-layout-base eco-equiv eco-scan-shift eco-views-base spares-layout-base spares-check-base
CI_STEPS     := $(CI_TESTS) $(CI_FLOW) $(CI_AFTER)

.PHONY: test ci signoff-function check-outline check-slvt

test: $(CI_STEPS)

# lock, design description, testbench, coverage and mutants, with an output folder of their own
signoff-function:
	$(SIGNOFF) run signoff/bru.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff-function

# the same function checks of release 1.2, on the patched copy that make applies eco/ to
eco-function:
	$(MAKE) eco-src
	$(SIGNOFF) run signoff/bru_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/eco-function

# functional ECO 1 on the base floorplan's routed layout, after the start comparison; the ECO
# netlist's equivalence with the patched RTL and its scan shift follow as steps of their own
.PHONY: eco-function eco-layout-base
eco-layout-base:
	$(MAKE) VARIANT=base eco-final

# both timing views of the base ECO layout, each written in a session of its corner, and the
# comparison of the fast view with the slow one
.PHONY: eco-views-base
eco-views-base:
	$(MAKE) VARIANT=base handoff-views-again HANDOFF_FROM=$(BUILD)/eco1/base HANDOFF_DIR=$(BUILD)/eco1/handoff/base

# the spare stage on the base ECO 1 layout, after the comparison with the spare start checksums,
# and the spare check against the committed spare map; the spare netlist's equivalence and scan
# shift run in make signoff
.PHONY: spares-layout-base spares-check-base
spares-layout-base:
	$(MAKE) VARIANT=base spares-final

spares-check-base:
	$(MAKE) VARIANT=base spares-check

# outline and pins of the routed design against the flow's settings
check-outline: $(CI_FLOW)
	$(PYTHON) scripts/check_outline.py --def $(LAYOUT_DEF) --settings flow/settings.tcl --variant $(VARIANT)

# the specification's SLVT share, in the synthesized netlist and the routed design
check-slvt: $(CI_FLOW)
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
