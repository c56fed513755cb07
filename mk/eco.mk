# Functional ECO 1: the frozen release sources are copied into the build folder and the patches
# of eco/ applied to the copy, so that rtl/, tb/, model/ and tests/ stay as released.
ECO_BUILD   := $(BUILD)/eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests models

.PHONY: eco-src

$(ECO_SRC)/patch.sum: $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f 2>/dev/null)) FORCE
	$(call content_hash,eco)

# files.f in the copy names its sources from the repository root
$(ECO_SRC)/files.f: $(ECO_SRC)/patch.sum
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cp $(ECO_SRC)/patch.sum $(ECO_SRC).new/patch.sum
	sed -e 's@^\(rtl/\)@$(ECO_SRC)/\1@' $(ECO_SRC).new/rtl/files.f > $(ECO_SRC).new/files.f
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

eco-src: $(ECO_SRC)/files.f

# synthesis of the patched RTL with the release's own script, settings and constraints, run in the
# copy so that the script reads the patched file list
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/bru_top.v

.PHONY: eco-synth

$(ECO_SYNTH_DIR)/bru_top.sum: $(ECO_SRC)/files.f tools/synth.tcl flow/platform.tcl constraints/bru_func.sdc FORCE
	$(call content_hash,LANES=$(LANES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/bru_top.sum
	mkdir -p $(ECO_SRC)/tools $(ECO_SRC)/flow $(ECO_SRC)/constraints
	cp tools/synth.tcl $(ECO_SRC)/tools/
	cp flow/platform.tcl $(ECO_SRC)/flow/
	cp constraints/bru_func.sdc $(ECO_SRC)/constraints/
	cd $(ECO_SRC) && SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) $(SYNTH_RUN) > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -30 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/unit_counts.txt

eco-synth: $(ECO_NETLIST)

# register-by-register comparison with the release's netlist, and the cones to copy
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz)
ECO_PATCH   := $(ECO_BUILD)/patch.tcl

$(ECO_PATCH): $(ECO_NETLIST) $(BUILD)/flow/synth/bru_top.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --release $(BUILD)/flow/synth/bru_top.v --patched $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	    --report $(ECO_BUILD)/cones.txt --patch $(ECO_BUILD)/patch.json --tcl $@ > $(ECO_BUILD)/cones.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/cones.log; exit 1; }
	@sed -n '1,/^cone gates/p' $(ECO_BUILD)/cones.txt

.PHONY: eco-cones eco-start eco-patch
eco-cones: $(ECO_PATCH)

# The start layouts are the release's own, rebuilt by make from the frozen scripts. Each rebuild is
# compared with the checksums recorded when they were first built, before anything is patched.
ECO_START_SUMS := runs/eco1_start.sha256
ECO_DIR        := $(ECO_BUILD)/$(VARIANT)
START_DIR      := $(BUILD)/flow/$(VARIANT)

$(ECO_DIR)/start.ok: $(START_DIR)/final.odb $(START_DIR)/final.gds $(ECO_START_SUMS) scripts/eco_start.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_start.py --sums $(ECO_START_SUMS) --name $(VARIANT) $(START_DIR)/final.def $(START_DIR)/final.gds > $@.log 2>&1; \
	  status=$$?; cat $@.log; test $$status -eq 0
	@mv $@.log $@

eco-start: $(ECO_DIR)/start.ok

# ECO stages on the start database
define eco_stage
$(ECO_DIR)/$(1).sum: flow/$(2).tcl flow/settings.tcl flow/platform.tcl $(3) FORCE
	$$(call content_hash,VARIANT=$(VARIANT) LANES=$(LANES))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).sum
	FLOW_DIR=$(ECO_DIR) ECO_START_DB=$(START_DIR)/final.odb ECO_PATCH=$(ECO_PATCH) \
	    $$(PNR_RUN) flow/$(2).tcl > $(ECO_DIR)/$(1).log 2>&1 || { tail -30 $(ECO_DIR)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,1_patch,eco_patch,$(ECO_DIR)/start.ok $(ECO_PATCH) constraints/bru_func.sdc))

$(eval $(call eco_stage,15_fill,eco_route,$(ECO_DIR)/1_patch.odb))
$(eval $(call eco_stage,final,final,$(ECO_DIR)/15_fill.odb constraints/bru_func.sdc))

# shift-mode hold, one corner a session
define eco_shift_stage
$(ECO_DIR)/final_shift_$(1).sum: flow/eco_shift_report.tcl flow/settings.tcl flow/platform.tcl $(ECO_DIR)/final.odb constraints/bru_shift.sdc FORCE
	$$(call content_hash,VARIANT=$(VARIANT) LANES=$(LANES))

$(ECO_DIR)/reports/shift_hold_ends_$(1).rpt: $(ECO_DIR)/final_shift_$(1).sum
	FLOW_DIR=$(ECO_DIR) SHIFT_CORNER=$(1) $$(PNR_RUN) flow/eco_shift_report.tcl > $(ECO_DIR)/final_shift_$(1).log 2>&1 \
	    || { tail -30 $(ECO_DIR)/final_shift_$(1).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call eco_shift_stage,$(corner))))
ECO_SHIFT_REPORTS := $(ECO_DIR)/reports/shift_hold_ends_slow.rpt $(ECO_DIR)/reports/shift_hold_ends_fast.rpt

$(ECO_DIR)/final.v $(ECO_DIR)/final.def: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/stream.py flow/stream_inputs.tcl flow/platform.tcl
	$(PYTHON_EXE) flow/stream.py --def $(ECO_DIR)/final.def $(STREAM_INPUTS) --out $@ > $(ECO_DIR)/stream.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/stream.log; exit 1; }

.PHONY: eco-route eco-final eco-layout
eco-patch: $(ECO_DIR)/1_patch.odb
eco-route: $(ECO_DIR)/15_fill.odb
eco-final: $(ECO_DIR)/final.odb
eco-layout: $(ECO_DIR)/final.gds $(ECO_SHIFT_REPORTS)

# Checks of the ECO layouts: equivalence of the ECO netlist against the patched RTL, the scan
# shift simulation of its chains, and the project's own layout checks. The hold-cell limit of the
# ECO is the count of release 1.1's signed-off layouts (run release-5).
ECO_HOLD_CELLS_base  := 3768
ECO_HOLD_CELLS_north := 3273

.PHONY: eco-equiv eco-scan-shift eco-scan-shift-only eco-check-layout eco-check-results eco-handoff

eco-equiv: EQUIV_SOURCES = $(ECO_SRC)/files.f
eco-equiv: $(ECO_DIR)/final.odb
	$(call equiv_prove,$(ECO_DIR)/final.v,$(ECO_BUILD)/equiv/$(VARIANT),$(ECO_SYNTH_DIR)/stages)

# The three new flops of ERROR bit 1 (eco/new_flops.txt) join the chains after stitching, so the
# trace checks each chain's stitched share plus the new flops on it, and the spread within 5%.
# The names must agree with the ECO stage's own report.
ECO_NEW_FLOPS := eco/new_flops.txt

eco-scan-shift: $(ECO_DIR)/final.odb
	@sed -n 's/^new flop \(.*\) (.*)$$/\1/p' $(ECO_DIR)/reports/eco_patch.rpt | sort > $(ECO_DIR)/new_flops.txt
	@sort $(ECO_NEW_FLOPS) | diff $(ECO_DIR)/new_flops.txt - \
	    || { echo "the ECO stage's new flops differ from $(ECO_NEW_FLOPS)"; exit 1; }
	@$(MAKE) --no-print-directory eco-scan-shift-only

# the same on the netlist as it stands, with no stage redone
eco-scan-shift-only:
	@$(MAKE) --no-print-directory scan-shift-only SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_BUILD=$(ECO_BUILD)/scan/$(VARIANT) \
	    SCAN_TRACE_ARGS="--added $(ECO_NEW_FLOPS)"

eco-check-layout:
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/base/final.def --settings flow/settings.tcl --variant base --lanes $(LANES)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_BUILD)/north/final.def --settings flow/settings.tcl --variant north --lanes $(LANES)
	$(PYTHON) scripts/check_outline.py --def $(ECO_BUILD)/base/final.def --variant base
	$(PYTHON) scripts/check_outline.py --def $(ECO_BUILD)/north/final.def --variant north
	$(PYTHON) scripts/check_outline.py --compare $(ECO_BUILD)/base/final.def $(ECO_BUILD)/north/final.def
	$(PYTHON) scripts/check_slvt.py $(ECO_BUILD)/base/final.def $(ECO_BUILD)/north/final.def
	$(PYTHON) scripts/check_hold_cells.py --netlist $(ECO_BUILD)/base/final.v --limit $(ECO_HOLD_CELLS_base)
	$(PYTHON) scripts/check_hold_cells.py --netlist $(ECO_BUILD)/north/final.v --limit $(ECO_HOLD_CELLS_north)
	$(MAKE) --no-print-directory VARIANT=base eco-check-results
	$(MAKE) --no-print-directory VARIANT=north eco-check-results

# hand-off views of the ECO layout, written and read back as the release's are
eco-handoff: $(ECO_DIR)/final.gds
	@$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(ECO_DIR) HANDOFF_DIR=$(ECO_BUILD)/handoff/$(VARIANT)

# the layout reports and logs of one ECO layout, held to signoff/pending as the release's are
eco-check-results: $(ECO_DIR)/final.odb $(ECO_SHIFT_REPORTS)
	$(PYTHON) scripts/check_layout_results.py --flow-dir $(ECO_DIR) --eco-start $(START_DIR) --name bru-eco1 \
	    --variant $(VARIANT) --pending signoff/pending

# pin positions of both ECO layouts, for the change order's record
.PHONY: eco-handoff-pins
eco-handoff-pins: scripts/compare_pins.py
	$(PYTHON) scripts/compare_pins.py $(ECO_BUILD)/base/final.def $(ECO_BUILD)/north/final.def --out runs/pins_base_north.rst

# slack of the paths into and out of the new and changed registers, for the run record
.PHONY: eco-paths
eco-paths: $(ECO_DIR)/final.odb
	for corner in slow fast; do \
	  FLOW_DIR=$(ECO_DIR) PATHS_CORNER=$$corner $(PNR_RUN) flow/eco_paths.tcl > $(ECO_DIR)/eco_paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_paths_$$corner.log; exit 1; }; \
	  cat $(ECO_DIR)/reports/eco_paths_$$corner.rpt; done

# floorplan picture of an ECO layout with its new cells marked
ECO_MARKS := 'eco1_*' $(foreach flop,$(shell sed 's/\$$.*//' $(ECO_NEW_FLOPS)),'$(flop)$$*')

.PHONY: eco-picture
eco-picture: runs/bru_eco1_$(VARIANT).png

runs/bru_eco1_$(VARIANT).png: $(ECO_DIR)/final.odb flow/floorplan_picture.py flow/stream_inputs.tcl flow/platform.tcl
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(ECO_DIR)/final.def --lef $(filter %.lef,$(STREAM_INPUTS)) --out $@ \
	    --mark $(ECO_MARKS) --mark-label "ECO 1 cells" > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@cat $(ECO_DIR)/picture.log
