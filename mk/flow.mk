FLOW_BUILD := $(BUILD)/flow
SYNTH_DIR  := $(FLOW_BUILD)/synth
FLOW_DIR   := $(FLOW_BUILD)/$(VARIANT)
NETLIST    := $(SYNTH_DIR)/bru_top.v
RTL_FILES  := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^ *+/d' rtl/files.f 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/platform.tcl

PYTHON_EXE ?= python3

export LANES VARIANT FLOW_DIR NETLIST SYNTH_DIR SYNTH_THREADS

include tools/flow.mk

.PHONY: synth floorplan scan-replace macro-place pin-place taps power-grid global-place scan-stitch placed \
        clock-tree global-route detail-route shift-repair func-repair fill route final gds layout macro-clocks flow-picture check-floorplan early \
        signoff check-layout flow-ci FORCE

# A stage's .sum holds the hash of its inputs' content and is rewritten only when that changes, so a
# stage is redone when an input's content changes, not when its date does.
define content_hash
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo "$(1)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
# FLOW_NETLIST lays out a netlist that its own rule makes, such as the patched RTL's
ifdef FLOW_NETLIST
NETLIST := $(FLOW_NETLIST)
else
$(SYNTH_DIR)/bru_top.sum: tools/synth.tcl flow/platform.tcl constraints/bru_func.sdc rtl/files.f $(RTL_FILES) FORCE
	$(call content_hash,LANES=$(LANES))

$(NETLIST): $(SYNTH_DIR)/bru_top.sum
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/unit_counts.txt
endif

synth: $(NETLIST)

# layout stages: database, script, inputs
define stage
$(FLOW_DIR)/$(1).sum: flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(call content_hash,VARIANT=$(VARIANT) LANES=$(LANES))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$$(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_scan_replace,scan_replace,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_macro_place,macro_place,$(FLOW_DIR)/2_scan_replace.odb))
$(eval $(call stage,4_pin_place,pin_place,$(FLOW_DIR)/3_macro_place.odb))
$(eval $(call stage,5_taps,taps,$(FLOW_DIR)/4_pin_place.odb))
$(eval $(call stage,6_power_grid,power_grid,$(FLOW_DIR)/5_taps.odb))
$(eval $(call stage,7_global_place,global_place,$(FLOW_DIR)/6_power_grid.odb constraints/bru_func.sdc))
$(eval $(call stage,8_scan_stitch,scan_stitch,$(FLOW_DIR)/7_global_place.odb))
$(eval $(call stage,9_placed,detail_place,$(FLOW_DIR)/8_scan_stitch.odb constraints/bru_func.sdc))
$(eval $(call stage,10_clock_tree,clock_tree,$(FLOW_DIR)/9_placed.odb constraints/bru_func.sdc))
$(eval $(call stage,11_global_route,global_route,$(FLOW_DIR)/10_clock_tree.odb constraints/bru_func.sdc))
$(eval $(call stage,12_detail_route,detail_route,$(FLOW_DIR)/11_global_route.odb constraints/bru_func.sdc))
$(eval $(call stage,13_shift_repair,shift_repair,$(FLOW_DIR)/12_detail_route.odb constraints/bru_shift.sdc))
$(eval $(call stage,14_func_repair,func_repair,$(FLOW_DIR)/13_shift_repair.odb constraints/bru_func.sdc))
$(eval $(call stage,15_fill,fill,$(FLOW_DIR)/14_func_repair.odb))
$(eval $(call stage,final,final,$(FLOW_DIR)/15_fill.odb constraints/bru_func.sdc))
$(eval $(call stage,final_shift,shift_report,$(FLOW_DIR)/final.odb constraints/bru_shift.sdc))

floorplan:    $(FLOW_DIR)/1_floorplan.odb
scan-replace: $(FLOW_DIR)/2_scan_replace.odb
macro-place:  $(FLOW_DIR)/3_macro_place.odb
pin-place:    $(FLOW_DIR)/4_pin_place.odb
taps:         $(FLOW_DIR)/5_taps.odb
power-grid:   $(FLOW_DIR)/6_power_grid.odb
global-place: $(FLOW_DIR)/7_global_place.odb
scan-stitch:  $(FLOW_DIR)/8_scan_stitch.odb
placed:       $(FLOW_DIR)/9_placed.odb
clock-tree:   $(FLOW_DIR)/10_clock_tree.odb
global-route: $(FLOW_DIR)/11_global_route.odb
detail-route: $(FLOW_DIR)/12_detail_route.odb
shift-repair: $(FLOW_DIR)/13_shift_repair.odb
func-repair:  $(FLOW_DIR)/14_func_repair.odb
fill:         $(FLOW_DIR)/15_fill.odb
route:        $(FLOW_DIR)/15_fill.odb
final:        $(FLOW_DIR)/final.odb

# macro clock arrival and the macro gates' clock-gating checks at placement, after the tree and on the final database
MACRO_CLOCK_STAGES := 9_placed 10_clock_tree final
MACRO_CLOCK_REPORTS := $(foreach stage,$(MACRO_CLOCK_STAGES),$(foreach corner,slow fast,$(FLOW_DIR)/reports/macro_clocks_$(stage)_$(corner).rpt))

$(FLOW_DIR)/reports/macro_clocks_%.rpt: flow/macro_clocks.tcl $(FLOW_COMMON) constraints/bru_func.sdc FORCE
	@mkdir -p $(@D)
	stage=$$(echo $* | sed 's/_[a-z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	MACRO_CLOCKS_DB=$(FLOW_DIR)/$$stage.odb MACRO_CLOCKS_CORNER=$$corner MACRO_CLOCKS_REPORT=$@ \
	    $(PNR_RUN) flow/macro_clocks.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	@cat $@

macro-clocks: $(MACRO_CLOCK_REPORTS)

# GDS, merged by KLayout from the final DEF and the cells' layouts
STREAM_INPUTS = $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/stream_inputs.tcl)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream.py flow/stream_inputs.tcl flow/platform.tcl
	$(PYTHON_EXE) flow/stream.py --def $(FLOW_DIR)/final.def $(STREAM_INPUTS) --out $@ > $(FLOW_DIR)/stream.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/stream.log; exit 1; }

gds: $(FLOW_DIR)/final.gds
layout: gds $(FLOW_DIR)/final_shift.odb

# pictures of the placed and routed design, drawn by OpenROAD from the DEF
runs/bru_$(VARIANT)_routed.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads 2 -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

runs/bru_$(VARIANT)_placed.png: $(FLOW_DIR)/9_placed.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads 2 -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# floorplan picture without wiring, drawn by KLayout from the final DEF
runs/bru_$(VARIANT)_floorplan.png: $(FLOW_DIR)/final.odb flow/floorplan_picture.py flow/stream_inputs.tcl flow/platform.tcl
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(FLOW_DIR)/final.def --lef $(filter %.lef,$(STREAM_INPUTS)) --out $@ \
	    > $(FLOW_DIR)/floorplan_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan_picture.log; exit 1; }

flow-picture: runs/bru_$(VARIANT)_placed.png runs/bru_$(VARIANT)_routed.png runs/bru_$(VARIANT)_floorplan.png

check-floorplan: $(FLOW_DIR)/9_placed.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --settings flow/settings.tcl \
	    --variant $(VARIANT) --lanes $(LANES)

FLOW_SIGNOFF := signoff/bru.toml

early: $(FLOW_DIR)/9_placed.odb
	signoff run $(FLOW_SIGNOFF) -D variant=$(VARIANT) --early $(FLOW_DIR)/placed.def

# Full build of release 1.4 from a clean checkout: the patches of functional ECOs 1 and 2 applied
# to a copy of the frozen sources, synthesis of that RTL, a new layout of it in both floorplans by
# the release 1.1 flow, the spare stage on each, the hand-off views of each spare layout written
# and read back, the whole sign-off of each with signoff/bru_eco2.toml, and the project's own
# checks: equivalence of each spare netlist against the patched RTL, the scan shift simulation of
# each, and the spare, floorplan, outline, SLVT, hold-cell and layout-report checks.
# It runs in the checkout itself and refuses one with changes, so that its figures belong to one
# commit. Thread counts are pinned, so that a run reproduces the figures in runs/signoff.csv.
# RECORD names the floorplans whose figures the run writes to runs/signoff.csv (for example
# RECORD=north); the others are compared with it. RELEASE=1 runs both at the release bars. The
# planted faults of the sign-off configuration damage copies of the hand-off views and layouts.
# Releases 1.3, 1.2, 1.1 and 1.0 are rebuilt by the same target from their own commits. The two
# floorplans are signed off one after the other, each with eight cores, unless
# SIGNOFF_SIDE_BY_SIDE=1 is given.
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_SIDE_BY_SIDE ?=
RECORD ?=
RELEASE ?=

signoff:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "make signoff: the checkout has changes"; git status --short; exit 1; }
	@mkdir -p $(BUILD) && git rev-parse HEAD > $(BUILD)/signoff-commit.txt
	rm -rf $(BUILD)/eco1 $(BUILD)/eco2
	$(MAKE) LANES=$(LANES) eco2-src
	$(MAKE) LANES=$(LANES) eco2-synth
	$(MAKE) -j 2 LANES=$(LANES) signoff-build-base signoff-build-north
	$(MAKE) -j 2 LANES=$(LANES) signoff-own-base signoff-own-north
	$(MAKE) $(if $(SIGNOFF_SIDE_BY_SIDE),-j 2,-j 1) LANES=$(LANES) signoff-run-north signoff-run-base
	$(MAKE) LANES=$(LANES) eco2-check-layout
	@echo "make signoff: both floorplans signed off from commit $$(cat $(BUILD)/signoff-commit.txt)"

# one floorplan's layout, spare stage and hand-off views, the two floorplans side by side
signoff-build-%:
	$(MAKE) LANES=$(LANES) VARIANT=$* eco2-layout > $(BUILD)/layout-$*.log 2>&1 || { tail -30 $(BUILD)/layout-$*.log; exit 1; }
	$(MAKE) LANES=$(LANES) VARIANT=$* eco2-spares > $(BUILD)/spares-layout-$*.log 2>&1 || { tail -30 $(BUILD)/spares-layout-$*.log; exit 1; }
	@cat $(BUILD)/eco2/spares/$*/plan.log
	$(MAKE) LANES=$(LANES) VARIANT=$* eco2-spares-handoff > $(BUILD)/handoff-$*.log 2>&1 || { tail -30 $(BUILD)/handoff-$*.log; exit 1; }
	@tail -3 $(BUILD)/handoff-$*.log

# The sign-off runs the planted faults' make commands itself: make's job-server settings are taken
# out of its environment, so that those commands neither wait on this make's job tokens nor run
# their goals in parallel.
signoff-run-%:
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(SIGNOFF) run signoff/bru_eco2.toml -D variant=$* -j $(SIGNOFF_RUN_JOBS) $(if $(filter $*,$(RECORD)),--record) $(if $(RELEASE),--release) \
	    --out $(BUILD)/signoff/bru-eco2-$* > $(BUILD)/signoff-$*.log 2>&1; rc=$$?; tail -5 $(BUILD)/signoff-$*.log; exit $$rc

# equivalence and scan shift of one spare layout
signoff-own-%:
	$(MAKE) LANES=$(LANES) VARIANT=$* eco2-spares-equiv > $(BUILD)/spares-equiv-$*.log 2>&1 || { tail -30 $(BUILD)/spares-equiv-$*.log; exit 1; }
	@tail -3 $(BUILD)/spares-equiv-$*.log
	$(MAKE) LANES=$(LANES) VARIANT=$* eco2-spares-scan-shift > $(BUILD)/spares-scan-$*.log 2>&1 || { tail -30 $(BUILD)/spares-scan-$*.log; exit 1; }
	@tail -4 $(BUILD)/spares-scan-$*.log

# the project's own checks of both routed layouts; no more hold cells than release 1.0's signed-off
# layouts had (run release-3)
HOLD_CELLS_base  := 6794
HOLD_CELLS_north := 6347

check-layout:
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/base/final.def --settings flow/settings.tcl --variant base --lanes $(LANES)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/north/final.def --settings flow/settings.tcl --variant north --lanes $(LANES)
	$(PYTHON) scripts/check_outline.py --def $(FLOW_BUILD)/base/final.def --variant base
	$(PYTHON) scripts/check_outline.py --def $(FLOW_BUILD)/north/final.def --variant north
	$(PYTHON) scripts/check_outline.py --compare $(FLOW_BUILD)/base/final.def $(FLOW_BUILD)/north/final.def
	$(PYTHON) scripts/check_slvt.py $(FLOW_BUILD)/base/final.def $(FLOW_BUILD)/north/final.def
	$(PYTHON) scripts/check_hold_cells.py --netlist $(FLOW_BUILD)/base/final.v --limit $(HOLD_CELLS_base)
	$(PYTHON) scripts/check_hold_cells.py --netlist $(FLOW_BUILD)/north/final.v --limit $(HOLD_CELLS_north)

# CI: the flow at full size through detailed routing
flow-ci:
	$(MAKE) LANES=$(LANES) VARIANT=base detail-route
