# Spare cells for metal-only changes, placed into the free sites of the routed ECO 1 layouts. The
# ECO 1 layouts are rebuilt by make and compared with the checksums recorded when they were first
# built, before any spare is placed.
SPARE_BUILD       := $(BUILD)/spares
SPARE_DIR         := $(SPARE_BUILD)/$(VARIANT)
SPARE_START_SUMS  := runs/spares_start.sha256
SPARE_LEFS         = $(filter %.lef,$(STREAM_INPUTS))

# the start layout, its sources, and the flops that joined its chains after stitching; a start
# that the same run lays out (SPARE_START_SUMS empty) has no checksums to meet
SPARE_FROM        := $(ECO_DIR)
SPARE_SOURCES     := $(ECO_SRC)/files.f
SPARE_STAGES      := $(ECO_SYNTH_DIR)/stages
SPARE_GRID_FROM   := $(START_DIR)
SPARE_ADDED       := --added $(ECO_NEW_FLOPS)
SPARE_NAME        := bru-spares

.PHONY: spares spares-start spares-plan spares-place spares-route spares-final

ifneq ($(SPARE_START_SUMS),)
$(SPARE_DIR)/start.ok: $(SPARE_FROM)/final.odb $(SPARE_FROM)/final.gds $(SPARE_START_SUMS) scripts/eco_start.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_start.py --sums $(SPARE_START_SUMS) --name $(VARIANT) $(SPARE_FROM)/final.def $(SPARE_FROM)/final.gds > $@.log 2>&1; \
	  status=$$?; cat $@.log; test $$status -eq 0
	@mv $@.log $@
else
$(SPARE_DIR)/start.ok: $(SPARE_FROM)/final.odb $(SPARE_FROM)/final.gds
	@mkdir -p $(@D)
	sha256sum $(SPARE_FROM)/final.def $(SPARE_FROM)/final.gds > $@
endif

spares-start: $(SPARE_DIR)/start.ok

# group sites on the lattice over the standard-cell areas
$(SPARE_DIR)/plan.sum: $(SPARE_DIR)/start.ok scripts/spare_plan.py FORCE
	$(call content_hash,VARIANT=$(VARIANT))

$(SPARE_DIR)/plan.tcl: $(SPARE_DIR)/plan.sum
	$(PYTHON) scripts/spare_plan.py --def $(SPARE_FROM)/final.def --lef $(SPARE_LEFS) \
	    --tcl $@ --json $(SPARE_DIR)/plan.json > $(SPARE_DIR)/plan.log 2>&1 || { tail -20 $(SPARE_DIR)/plan.log; exit 1; }
	@cat $(SPARE_DIR)/plan.log

spares-plan: $(SPARE_DIR)/plan.tcl

define spare_stage
$(SPARE_DIR)/$(1).sum: flow/$(2).tcl flow/settings.tcl flow/platform.tcl $(3) FORCE
	$$(call content_hash,VARIANT=$(VARIANT) LANES=$(LANES))

$(SPARE_DIR)/$(1).odb: $(SPARE_DIR)/$(1).sum
	FLOW_DIR=$(SPARE_DIR) SPARE_START_DB=$(SPARE_FROM)/final.odb SPARE_PLAN=$(SPARE_DIR)/plan.tcl \
	    $$(PNR_RUN) flow/$(2).tcl > $(SPARE_DIR)/$(1).log 2>&1 || { tail -30 $(SPARE_DIR)/$(1).log; exit 1; }
endef

$(eval $(call spare_stage,1_place,spare_place,$(SPARE_DIR)/plan.tcl))

# the scratch routing session leaves a DEF, whose tie wiring is copied into the placement database
$(SPARE_DIR)/spare_scratch.sum: flow/spare_route.tcl flow/settings.tcl flow/platform.tcl $(SPARE_DIR)/1_place.odb FORCE
	$(call content_hash,VARIANT=$(VARIANT) LANES=$(LANES))

$(SPARE_DIR)/spare_scratch.def: $(SPARE_DIR)/spare_scratch.sum
	FLOW_DIR=$(SPARE_DIR) ROUTE_DEF=$(SPARE_DIR)/spare_placed.def ROUTE_OUT=$@ ROUTE_REPORT=spare_route_drc.rpt \
	    $(PNR_RUN) flow/spare_route.tcl > $(SPARE_DIR)/spare_route.log 2>&1 \
	    || { tail -30 $(SPARE_DIR)/spare_route.log; exit 1; }
	@grep -q "violation type" $(SPARE_DIR)/reports/spare_route_drc.rpt 2>/dev/null \
	    && { echo "router markers on the tie nets: $(SPARE_DIR)/reports/spare_route_drc.rpt"; rm $@; exit 1; } || true

$(SPARE_DIR)/spare_ties.tcl: $(SPARE_DIR)/spare_scratch.def scripts/spare_ties.py
	$(PYTHON) scripts/spare_ties.py --scratch $< --tcl $@

$(eval $(call spare_stage,15_fill,spare_fill,$(SPARE_DIR)/spare_ties.tcl))
$(eval $(call spare_stage,final,final,$(SPARE_DIR)/15_fill.odb constraints/bru_func.sdc))

define spare_shift_stage
$(SPARE_DIR)/final_shift_$(1).sum: flow/eco_shift_report.tcl flow/settings.tcl flow/platform.tcl $(SPARE_DIR)/final.odb constraints/bru_shift.sdc FORCE
	$$(call content_hash,VARIANT=$(VARIANT) LANES=$(LANES))

$(SPARE_DIR)/reports/shift_hold_ends_$(1).rpt: $(SPARE_DIR)/final_shift_$(1).sum
	FLOW_DIR=$(SPARE_DIR) SHIFT_CORNER=$(1) $$(PNR_RUN) flow/eco_shift_report.tcl > $(SPARE_DIR)/final_shift_$(1).log 2>&1 \
	    || { tail -30 $(SPARE_DIR)/final_shift_$(1).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call spare_shift_stage,$(corner))))
SPARE_SHIFT_REPORTS := $(SPARE_DIR)/reports/shift_hold_ends_slow.rpt $(SPARE_DIR)/reports/shift_hold_ends_fast.rpt

$(SPARE_DIR)/final.v $(SPARE_DIR)/final.def: $(SPARE_DIR)/final.odb ;

$(SPARE_DIR)/final.gds: $(SPARE_DIR)/final.odb flow/stream.py flow/stream_inputs.tcl flow/platform.tcl
	$(PYTHON_EXE) flow/stream.py --def $(SPARE_DIR)/final.def $(STREAM_INPUTS) --out $@ > $(SPARE_DIR)/stream.log 2>&1 \
	    || { tail -20 $(SPARE_DIR)/stream.log; exit 1; }

spares-place: $(SPARE_DIR)/1_place.odb
spares-route: $(SPARE_DIR)/15_fill.odb
spares-final: $(SPARE_DIR)/final.odb
spares: $(SPARE_DIR)/final.gds $(SPARE_SHIFT_REPORTS)

# The project's own checks of the spare layouts: the spare check against its start layout and the
# spare map, floorplan and scan targets with the spares counted, SLVT share, hold cells against
# release 1.2's count (run release-8), the layout reports, equivalence and the scan shift.
SPARE_HOLD_CELLS_base  := 3768
SPARE_HOLD_CELLS_north := 3273
SPARE_MAP := doc/spare_map.rst

.PHONY: spares-check spares-check-layout spares-check-results spares-equiv spares-scan-shift spares-scan-shift-only \
        spares-map spares-handoff spares-picture

spares-check:
	$(PYTHON) scripts/check_spares.py --def $(SPARE_DIR)/final.def --start $(SPARE_FROM)/final.def --lef $(SPARE_LEFS) \
	    --map $(SPARE_MAP) --variant $(VARIANT)

spares-check-layout:
	$(MAKE) --no-print-directory VARIANT=base spares-check
	$(MAKE) --no-print-directory VARIANT=north spares-check
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE_BUILD)/base/final.def --settings flow/settings.tcl --variant base --lanes $(LANES) --spare-prefix spare_
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE_BUILD)/north/final.def --settings flow/settings.tcl --variant north --lanes $(LANES) --spare-prefix spare_
	$(PYTHON) scripts/check_outline.py --def $(SPARE_BUILD)/base/final.def --variant base
	$(PYTHON) scripts/check_outline.py --def $(SPARE_BUILD)/north/final.def --variant north
	$(PYTHON) scripts/check_outline.py --compare $(SPARE_BUILD)/base/final.def $(SPARE_BUILD)/north/final.def
	$(PYTHON) scripts/check_slvt.py $(SPARE_BUILD)/base/final.def $(SPARE_BUILD)/north/final.def
	$(PYTHON) scripts/check_hold_cells.py --netlist $(SPARE_BUILD)/base/final.v --limit $(SPARE_HOLD_CELLS_base)
	$(PYTHON) scripts/check_hold_cells.py --netlist $(SPARE_BUILD)/north/final.v --limit $(SPARE_HOLD_CELLS_north)
	$(MAKE) --no-print-directory VARIANT=base spares-check-results
	$(MAKE) --no-print-directory VARIANT=north spares-check-results

# the power grid is release 1.1's, so its check reads the release 1.1 layout's folder
spares-check-results: $(SPARE_DIR)/final.odb $(SPARE_SHIFT_REPORTS)
	$(PYTHON) scripts/check_layout_results.py --flow-dir $(SPARE_DIR) --eco-start $(SPARE_GRID_FROM) --spares --name $(SPARE_NAME) \
	    --variant $(VARIANT) --pending signoff/pending

spares-equiv: EQUIV_SOURCES = $(SPARE_SOURCES)
spares-equiv: $(SPARE_DIR)/final.odb
	$(call equiv_prove,$(SPARE_DIR)/final.v,$(SPARE_BUILD)/equiv/$(VARIANT),$(SPARE_STAGES))

# the chains are release 1.2's: its stitched flops and the three of ECO 1, with the spare flops on none
spares-scan-shift: $(SPARE_DIR)/final.odb
	@$(MAKE) --no-print-directory spares-scan-shift-only

spares-scan-shift-only:
	@$(MAKE) --no-print-directory scan-shift-only SCAN_NETLIST=$(SPARE_DIR)/final.v SCAN_BUILD=$(SPARE_BUILD)/scan/$(VARIANT) \
	    SCAN_TRACE_ARGS="$(SPARE_ADDED) --spare-prefix spare_"

# the spare map of both floorplans, delivered with the integration notes
spares-map: scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --def base=$(SPARE_BUILD)/base/final.def north=$(SPARE_BUILD)/north/final.def \
	    --lef $(SPARE_LEFS) --out $(SPARE_MAP)

spares-handoff: $(SPARE_DIR)/final.gds
	@$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(SPARE_DIR) HANDOFF_DIR=$(SPARE_BUILD)/handoff/$(VARIANT)

# floorplan picture of a spare layout with its groups marked
spares-picture: runs/bru_spares_$(VARIANT).png

runs/bru_spares_$(VARIANT).png: $(SPARE_DIR)/final.odb flow/floorplan_picture.py flow/stream_inputs.tcl flow/platform.tcl
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(SPARE_DIR)/final.def --lef $(SPARE_LEFS) --out $@ \
	    --mark 'spare_*' --mark-label "spare cells" > $(SPARE_DIR)/picture.log 2>&1 || { tail -20 $(SPARE_DIR)/picture.log; exit 1; }
	@cat $(SPARE_DIR)/picture.log

# Trial metal-only change on a copy of each spare layout, judged by the sign-off's logic, timing,
# layout and decks groups. It is not released and not part of make signoff.
TRIAL_DIR := $(BUILD)/spares_trial/$(VARIANT)

.PHONY: spares-trial spares-trial-paths spares-trial-signoff

$(TRIAL_DIR)/pick.tcl: $(SPARE_DIR)/final.odb scripts/spare_trial_pick.py scripts/check_spares.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_trial_pick.py --def $(SPARE_DIR)/final.def --lef $(SPARE_LEFS) --tcl $@

$(TRIAL_DIR)/1_trial.odb: $(TRIAL_DIR)/pick.tcl flow/spare_trial.tcl
	FLOW_DIR=$(TRIAL_DIR) TRIAL_START_DB=$(SPARE_DIR)/final.odb TRIAL_PICK=$< \
	    $(PNR_RUN) flow/spare_trial.tcl > $(TRIAL_DIR)/1_trial.log 2>&1 || { tail -30 $(TRIAL_DIR)/1_trial.log; exit 1; }
	@cat $(TRIAL_DIR)/reports/spare_trial.rpt

$(TRIAL_DIR)/trial_scratch.def: $(TRIAL_DIR)/1_trial.odb flow/spare_route.tcl
	FLOW_DIR=$(TRIAL_DIR) ROUTE_DEF=$(TRIAL_DIR)/trial_placed.def ROUTE_NETS=$(TRIAL_DIR)/trial_nets.txt ROUTE_OUT=$@ \
	    ROUTE_REPORT=trial_route_drc.rpt $(PNR_RUN) flow/spare_route.tcl > $(TRIAL_DIR)/trial_route.log 2>&1 \
	    || { tail -30 $(TRIAL_DIR)/trial_route.log; exit 1; }
	@grep -q "violation type" $(TRIAL_DIR)/reports/trial_route_drc.rpt 2>/dev/null \
	    && { echo "router markers on the touched nets: $(TRIAL_DIR)/reports/trial_route_drc.rpt"; rm $@; exit 1; } || true

$(TRIAL_DIR)/trial_wiring.tcl: $(TRIAL_DIR)/trial_scratch.def scripts/spare_ties.py
	$(PYTHON) scripts/spare_ties.py --scratch $< --nets $(TRIAL_DIR)/trial_nets.txt --tcl $@

$(TRIAL_DIR)/15_fill.odb: $(TRIAL_DIR)/trial_wiring.tcl flow/spare_trial_route.tcl
	FLOW_DIR=$(TRIAL_DIR) $(PNR_RUN) flow/spare_trial_route.tcl > $(TRIAL_DIR)/15_fill.log 2>&1 || { tail -30 $(TRIAL_DIR)/15_fill.log; exit 1; }

$(TRIAL_DIR)/final.odb: $(TRIAL_DIR)/15_fill.odb flow/final.tcl constraints/bru_func.sdc
	FLOW_DIR=$(TRIAL_DIR) $(PNR_RUN) flow/final.tcl > $(TRIAL_DIR)/final.log 2>&1 || { tail -30 $(TRIAL_DIR)/final.log; exit 1; }

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/final.odb flow/stream.py flow/stream_inputs.tcl flow/platform.tcl
	$(PYTHON_EXE) flow/stream.py --def $(TRIAL_DIR)/final.def $(STREAM_INPUTS) --out $@ > $(TRIAL_DIR)/stream.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/stream.log; exit 1; }

spares-trial: $(TRIAL_DIR)/final.gds

# slack of the touched paths before (the spare layout) and after (the trial) at both corners
spares-trial-paths: $(TRIAL_DIR)/final.odb flow/spare_trial_paths.tcl
	for corner in slow fast; do \
	  for side in before after; do \
	    dir=$$(test $$side = before && echo $(SPARE_DIR) || echo $(TRIAL_DIR)); \
	    FLOW_DIR=$$dir PATHS_CORNER=$$corner TRIAL_PICK=$(TRIAL_DIR)/pick.tcl PATHS_REPORT=$(TRIAL_DIR)/reports/paths_$${side}_$$corner.rpt \
	      $(PNR_RUN) flow/spare_trial_paths.tcl > $(TRIAL_DIR)/paths_$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(TRIAL_DIR)/paths_$${side}_$$corner.log; exit 1; }; \
	    echo "== $$side, $$corner"; cat $(TRIAL_DIR)/reports/paths_$${side}_$$corner.rpt; \
	  done; \
	done

spares-trial-signoff: $(TRIAL_DIR)/final.gds
	$(SIGNOFF) run signoff/bru_spares_trial.toml -D variant=$(VARIANT) \
	    -D trial_flop=$$(sed -n 's/^set trial_flop //p' $(TRIAL_DIR)/pick.tcl) -j $(SIGNOFF_RUN_JOBS) --only logic,timing,layout,decks \
	    --out $(BUILD)/signoff/bru-spares-trial-$(VARIANT) > $(BUILD)/signoff-trial-$(VARIANT).log 2>&1; rc=$$?; \
	    tail -5 $(BUILD)/signoff-trial-$(VARIANT).log; exit $$rc

# pin positions of both spare layouts, for the change order's record
.PHONY: spares-handoff-pins
spares-handoff-pins: scripts/compare_pins.py
	$(PYTHON) scripts/compare_pins.py $(SPARE_BUILD)/base/final.def $(SPARE_BUILD)/north/final.def --out runs/pins_base_north.rst
