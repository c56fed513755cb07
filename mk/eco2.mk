# Functional ECO 2: the patches of eco2/ applied on top of the release 1.2 copy, in a copy of its
# own, so that rtl/, tb/, model/, tests/ and eco/ stay as released.
ECO2_BUILD   := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))

.PHONY: eco2-src

# the release 1.2 copy's own sum stands for the content of the frozen sources and eco/, so that a
# change to either makes this copy again
$(ECO2_SRC)/patch.sum: $(ECO_SRC)/files.f $(ECO_SRC)/patch.sum $(ECO2_PATCHES) FORCE
	$(call content_hash,eco2)

$(ECO2_SRC)/files.f: $(ECO2_SRC)/patch.sum
	rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO2_SRC).new/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cp $(ECO2_SRC)/patch.sum $(ECO2_SRC).new/patch.sum
	sed -e 's@^\(rtl/\)@$(ECO2_SRC)/\1@' $(ECO2_SRC).new/rtl/files.f > $(ECO2_SRC).new/files.f
	rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC)

eco2-src: $(ECO2_SRC)/files.f

# benches of the twice-patched copy
ECO2_BENCH_RUNS  = $(ECO_BENCH_RUNS) $(shell cat eco2/bench_runs.txt 2>/dev/null)
ECO2_BENCH_VARS  = BENCH_LIST=$(ECO2_SRC)/files.f BENCH_TB=$(ECO2_SRC)/tb/bru_tb.sv BENCH_DATA=$(ECO2_SRC)/tests/cases \
                   BENCH_RUNS="$(ECO2_BENCH_RUNS)"

.PHONY: eco2-bench eco2-bench-sim eco2-bench-idle eco2-bench-reset eco2-model-test eco2-fault

eco2-bench: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench BENCH_BUILD=$(ECO2_BUILD)/bench $(ECO2_BENCH_VARS)

eco2-bench-sim: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-sim BENCH_BUILD=$(ECO2_BUILD)/bench $(ECO2_BENCH_VARS)

eco2-bench-%: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-$* BENCH_BUILD=$(ECO2_BUILD)/bench $(ECO2_BENCH_VARS)

# one run on the patched copy as it stands, for a fault that the sign-off plants in it; the copy
# is not made again, which would take the fault out. Runs share one bench build, so they take a
# lock in turn when a caller starts several at once.
eco2-planted-%:
	@mkdir -p $(ECO2_BUILD)
	@flock $(ECO2_BUILD)/planted.lock $(ECO_BENCH_MAKE) -o $(ECO2_SRC)/files.f bench-$* BENCH_BUILD=$(ECO2_BUILD)/planted $(ECO2_BENCH_VARS)

eco2-bench-idle-%: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-idle-$* IDLE_BUILD=$(ECO2_BUILD)/bench-idle $(ECO2_BENCH_VARS)

eco2-bench-reset-%: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-reset-$* RESET_BUILD=$(ECO2_BUILD)/bench-reset $(ECO2_BENCH_VARS)

eco2-bench-idle: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-idle IDLE_BUILD=$(ECO2_BUILD)/bench-idle $(ECO2_BENCH_VARS)

eco2-bench-reset: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-reset RESET_BUILD=$(ECO2_BUILD)/bench-reset $(ECO2_BENCH_VARS)

eco2-model-test: $(ECO2_SRC)/files.f
	mkdir -p $(ECO2_BUILD)/model
	cd $(ECO2_SRC)/model && OMP_NUM_THREADS=1 $(PYTHON) test_model.py --build $(abspath $(ECO2_BUILD)/model) --jobs $(MODEL_JOBS)
	cd $(ECO2_SRC)/model && $(PYTHON) test_review_cases.py

# A planted fault of tests/faults/eco2_*.patch, written against the patched copy in the build
# folder, applied to a second copy, must make one of the named runs end in a failed verdict; a run
# that can't be built or started catches nothing.
ECO2_FAULT_SRC := $(ECO2_BUILD)/fault/src

eco2-fault: $(ECO2_SRC)/files.f
	@test -n "$(FAULT)" || { echo "FAULT=PATCH is needed"; exit 1; }
	rm -rf $(ECO2_BUILD)/fault && mkdir -p $(ECO2_BUILD)/fault
	cp -r $(ECO2_SRC) $(ECO2_FAULT_SRC)
	patch -p4 -s --no-backup-if-mismatch -d $(ECO2_FAULT_SRC) < $(FAULT)
	sed -e 's@^$(ECO2_SRC)/@$(ECO2_FAULT_SRC)/@' $(ECO2_SRC)/files.f > $(ECO2_FAULT_SRC)/files.f
	-@$(ECO_BENCH_MAKE) -k $(addprefix bench-,$(RUNS)) BENCH_BUILD=$(ECO2_BUILD)/fault/bench \
	    $(subst $(ECO2_SRC),$(ECO2_FAULT_SRC),$(ECO2_BENCH_VARS))
	@caught=; for run in $(RUNS); do log=$(ECO2_BUILD)/fault/bench/$$run.log; \
	  if test -s $$log && ! { $(call bench_verdict,$$log); }; then caught="$$caught $$run"; fi; done; \
	if test -n "$$caught"; then echo "$(FAULT) caught by$$caught"; else echo "$(FAULT) not caught by $(RUNS)"; exit 1; fi

# Measurement of the west handshake figures of the interface page, with no verdict of its own:
# tests/probes/west_bounds.patch, applied to a copy of the bench, adds the control_boundary cases
# whose last write is 1 and counts the edges from a header's offer to its acceptance. Every run at
# LANES 1 and 4 prints its figures as FIGURE lines. PROBE_FAULT=PATCH measures a copy of the RTL
# with a planted fault of tests/faults applied, in a folder of its own.
PROBE_FAULT      ?=
ECO2_PROBE_BUILD := $(ECO2_BUILD)/west-probe$(if $(PROBE_FAULT),-$(basename $(notdir $(PROBE_FAULT))))
ECO2_PROBE_LANES := 1 4
ECO2_PROBE_LIST  := $(if $(PROBE_FAULT),$(ECO2_PROBE_BUILD)/src/files.f,$(ECO2_SRC)/files.f)

.PHONY: eco2-west-probe
eco2-west-probe: $(ECO2_SRC)/files.f tests/probes/west_bounds.patch $(PROBE_FAULT)
	rm -rf $(ECO2_PROBE_BUILD) && mkdir -p $(ECO2_PROBE_BUILD)/tb
	cp $(ECO2_SRC)/tb/bru_tb.sv $(ECO2_PROBE_BUILD)/tb/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_PROBE_BUILD) < tests/probes/west_bounds.patch
	$(if $(PROBE_FAULT),cp -r $(ECO2_SRC) $(ECO2_PROBE_BUILD)/src \
	  && patch -p1 -s --no-backup-if-mismatch -d $(ECO2_PROBE_BUILD)/src < $(PROBE_FAULT) \
	  && sed -e 's@^$(ECO2_SRC)/@$(ECO2_PROBE_BUILD)/src/@' $(ECO2_SRC)/files.f > $(ECO2_PROBE_LIST))
	for lanes in $(ECO2_PROBE_LANES); do \
	  $(ECO_BENCH_MAKE) bench BENCH_BUILD=$(ECO2_PROBE_BUILD)/lanes$$lanes BENCH_FLAGS="$(BENCH_FLAGS) -GLANES=$$lanes" \
	    $(subst $(ECO2_SRC)/files.f,$(ECO2_PROBE_LIST),$(subst $(ECO2_SRC)/tb,$(ECO2_PROBE_BUILD)/tb,$(ECO2_BENCH_VARS))) \
	    || exit 1; \
	done

# Extra cases of tests/extra_eco2, aimed at the same mutants as those of tests/extra and written by
# the same generator from release 1.4's patched model; played by release 1.4's testbench in the
# bench mode whose name the files carry
ECO2_EXTRA_DIR  := tests/extra_eco2
ECO2_EXTRA_RUNS := residual_round product_tie tile_bits
eco2_extra_mode  = $(basename $(notdir $(wildcard $(ECO2_EXTRA_DIR)/$(1)/*.tiles)))

.PHONY: eco2-extra-cases eco2-extra-cases-check eco2-extra-bench $(addprefix eco2-extra-bench-,$(ECO2_EXTRA_RUNS))

eco2-extra-cases: $(ECO2_SRC)/files.f
	OMP_NUM_THREADS=1 $(PYTHON) model/gen_extra_cases.py --model $(ECO2_SRC)/model --out $(ECO2_EXTRA_DIR)

# fails when a committed file differs from what the generator writes
eco2-extra-cases-check: $(ECO2_SRC)/files.f
	OMP_NUM_THREADS=1 $(PYTHON) model/gen_extra_cases.py --model $(ECO2_SRC)/model --out $(ECO2_EXTRA_DIR) --check

eco2-extra-bench: $(addprefix eco2-extra-bench-,$(ECO2_EXTRA_RUNS))

$(addprefix eco2-extra-bench-,$(ECO2_EXTRA_RUNS)): eco2-extra-bench-%: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) bench-build BENCH_BUILD=$(ECO2_BUILD)/bench $(ECO2_BENCH_VARS)
	@start=$$(date +%s%N); \
	$(ECO2_BUILD)/bench/obj/$(BENCH_TOP) +test=$(call eco2_extra_mode,$*) +cases=$(ECO2_EXTRA_DIR)/$* +period_ns=$(BENCH_PERIOD) \
	  > $(ECO2_BUILD)/bench/extra-$*.log 2>&1; \
	$(call bench_report,$*,$(ECO2_BUILD)/bench/extra-$*.log)

# four-state reset simulation of the twice-patched RTL
.PHONY: eco2-xcheck
eco2-xcheck: $(ECO2_SRC)/files.f
	@$(ECO_BENCH_MAKE) xcheck XCHECK_SOURCES=$(ECO2_SRC)/files.f XCHECK_BUILD=$(ECO2_BUILD)/xcheck

# synthesis of the twice-patched RTL with the release's own script, settings and constraints
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/bru_top.v

.PHONY: eco2-synth

$(ECO2_SYNTH_DIR)/bru_top.sum: $(ECO2_SRC)/files.f $(wildcard $(ECO2_SRC)/rtl/*.sv) tools/synth.tcl flow/platform.tcl constraints/bru_func.sdc FORCE
	$(call content_hash,LANES=$(LANES))

$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/bru_top.sum
	mkdir -p $(ECO2_SRC)/tools $(ECO2_SRC)/flow $(ECO2_SRC)/constraints
	cp tools/synth.tcl $(ECO2_SRC)/tools/
	cp flow/platform.tcl $(ECO2_SRC)/flow/
	cp constraints/bru_func.sdc $(ECO2_SRC)/constraints/
	cd $(ECO2_SRC) && SYNTH_DIR=$(abspath $(ECO2_SYNTH_DIR)) $(SYNTH_RUN) > $(abspath $(ECO2_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -30 $(abspath $(ECO2_SYNTH_DIR))/synth.log; exit 1; }
	@cat $(ECO2_SYNTH_DIR)/unit_counts.txt

eco2-synth: $(ECO2_NETLIST)

# new layout of the twice-patched netlist with the release's own floorplans and flow scripts, and
# the release's checks of it; folders that name a floorplan are passed unexpanded, so that a make
# below may choose another floorplan
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_FLOW_VARS = FLOW_BUILD=$(ECO2_FLOW) FLOW_NETLIST=$(ECO2_NETLIST) FLOW_SIGNOFF=signoff/bru_eco2.toml \
                 EQUIV_SOURCES=$(ECO2_SRC)/files.f 'EQUIV_NETLIST=$(ECO2_FLOW)/$$(VARIANT)/final.v' \
                 EQUIV_STAGES=$(ECO2_SYNTH_DIR)/stages EQUIV_BUILD=$(ECO2_BUILD)/equiv 'SCAN_BUILD=$(ECO2_BUILD)/scan/$$(VARIANT)'

.PHONY: eco2-layout

eco2-layout: $(ECO2_NETLIST)
	@$(ECO_BENCH_MAKE) $(ECO2_FLOW_VARS) VARIANT=$(VARIANT) layout

# one target of the flow on the new layout, such as eco2-flow-placed or eco2-flow-equiv
eco2-flow-%:
	@$(ECO_BENCH_MAKE) $(ECO2_FLOW_VARS) VARIANT=$(VARIANT) $*

# spare groups in the free sites of the new layout, by the release 1.3 spare stage; the hold-cell
# limit of a new layout is the release 1.1 flow's, release 1.0's signed-off count (run release-3)
ECO2_HOLD_CELLS_base   = $(HOLD_CELLS_base)
ECO2_HOLD_CELLS_north  = $(HOLD_CELLS_north)
ECO2_SPARE_VARS = $(ECO2_FLOW_VARS) SPARE_BUILD=$(ECO2_BUILD)/spares 'SPARE_FROM=$(ECO2_FLOW)/$$(VARIANT)' SPARE_START_SUMS= \
                  SPARE_SOURCES=$(ECO2_SRC)/files.f SPARE_STAGES=$(ECO2_SYNTH_DIR)/stages 'SPARE_GRID_FROM=$(ECO2_FLOW)/$$(VARIANT)' \
                  SPARE_ADDED= SPARE_NAME=bru-eco2 SPARE_HOLD_CELLS_base=$(ECO2_HOLD_CELLS_base) \
                  SPARE_HOLD_CELLS_north=$(ECO2_HOLD_CELLS_north)

.PHONY: eco2-spares

eco2-spares: $(ECO2_NETLIST)
	@$(ECO_BENCH_MAKE) $(ECO2_SPARE_VARS) VARIANT=$(VARIANT) spares

# spare checks, equivalence, scan shift, hand-off views and pictures of the new layout with its
# spares, such as eco2-spares-check or eco2-spares-equiv
eco2-spares-%:
	@$(ECO_BENCH_MAKE) $(ECO2_SPARE_VARS) VARIANT=$(VARIANT) spares-$*

# the project's own checks of both layouts: the spare, floorplan, outline, SLVT, hold-cell and spare
# stage checks, then the reports of each new layout
.PHONY: eco2-check-layout
eco2-check-layout:
	@$(ECO_BENCH_MAKE) eco2-spares-check-layout
	@$(ECO_BENCH_MAKE) VARIANT=base eco2-flow-check-layout-results
	@$(ECO_BENCH_MAKE) VARIANT=north eco2-flow-check-layout-results
