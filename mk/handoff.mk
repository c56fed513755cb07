# the layout whose views are written: the flow's own, or another stage folder such as an ECO's
HANDOFF_FROM    ?= $(FLOW_BUILD)/$(VARIANT)
HANDOFF_DIR     ?= $(BUILD)/handoff/$(VARIANT)
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_SDC     := $(HANDOFF_WORK)/bru_func_views.sdc
HANDOFF_THREADS ?= 4
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/,bru_top.gds bru_top.v bru_top.lef bru_top_SS.lib bru_top_FF.lib \
                   bru_top_SS.spef bru_top_FF.spef bru_func_SS.sdc bru_func_FF.sdc bru_shift_SS.sdc bru_shift_FF.sdc)

.PHONY: handoff handoff-views handoff-readback handoff-pins

# the layout is finished first, with the flow's own settings
handoff: handoff-views $(HANDOFF_DIR)/readback.rpt

handoff-views: $(HANDOFF_FROM)/final.gds $(HANDOFF_FILES)

$(HANDOFF_DIR)/bru_top.gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the final stage writes the netlist beside its database
$(HANDOFF_DIR)/bru_top.v: $(HANDOFF_FROM)/final.v $(HANDOFF_FROM)/final.odb
	@mkdir -p $(@D)
	cp $< $@

# the functional constraints without their driving cells, for the timing views
$(HANDOFF_SDC): constraints/bru_func.sdc
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -q 'set_driving_cell' $@

# each corner in a session of its own, the slow one with the abstract
$(HANDOFF_DIR)/bru_top_SS.lib $(HANDOFF_DIR)/bru_top_SS.spef $(HANDOFF_DIR)/bru_top.lef &: \
  $(HANDOFF_FROM)/final.odb $(HANDOFF_SDC) flow/handoff.tcl $(FLOW_COMMON)
	$(call handoff_view_session,slow)

$(HANDOFF_DIR)/bru_top_FF.lib $(HANDOFF_DIR)/bru_top_FF.spef &: \
  $(HANDOFF_FROM)/final.odb $(HANDOFF_SDC) flow/handoff.tcl $(FLOW_COMMON)
	$(call handoff_view_session,fast)

define handoff_view_session
	HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC) \
	  FLOW_DIR=$(HANDOFF_FROM) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

# Each mode at each corner is timed on the final database with the project's constraints, which
# the session writes out as it holds them, with the port budgets' reference pins resolved. A fresh
# session then times it from the hand-off netlist, parasitics and constraints alone, and its port
# slacks must agree within 1 ps. A warning while it reads the constraints fails it too.
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift
HANDOFF_SLACKS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views_$(mode)_$(corner).slack))

define handoff_read
$(HANDOFF_WORK)/project_$(1)_$(2).slack $(HANDOFF_WORK)/bru_$(1)_$(3)_written.sdc &: $(HANDOFF_FROM)/final.odb \
  constraints/bru_$(1).sdc flow/handoff_read.tcl $(FLOW_COMMON) $(HANDOFF_DIR)/bru_top_$(3).spef
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE=project HANDOFF_DIR=$(HANDOFF_DIR) \
	  FLOW_DIR=$(HANDOFF_FROM) $$(PNR_RUN) flow/handoff_read.tcl > $(HANDOFF_WORK)/project_$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/project_$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/bru_$(1)_$(3).sdc: $(HANDOFF_WORK)/bru_$(1)_$(3)_written.sdc
	{ echo "# $(1) mode of bru_top at the $(2) corner ($(3)), $(VARIANT) floorplan"; \
	  echo "# written by make handoff (flow/handoff_read.tcl) from constraints/bru_$(1).sdc in a timing"; \
	  echo "# session of the final layout with its extracted parasitics; times in ps, loads in fF"; \
	  echo "# port budgets count from -reference_pin, the register clock pin nearest the mean clock arrival"; \
	  cat $$<; } > $$@
	@! grep -q -e 'at_mean_arrival' -e '^source' $$@

$(HANDOFF_WORK)/views_$(1)_$(2).slack: $(HANDOFF_WORK)/project_$(1)_$(2).slack flow/handoff_read.tcl $(FLOW_COMMON) \
  $(HANDOFF_DIR)/bru_top.v $(HANDOFF_DIR)/bru_top_$(3).spef $(HANDOFF_DIR)/bru_$(1)_$(3).sdc
	$$(call handoff_views_session,$(1),$(2))
endef

define handoff_views_session
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE=views HANDOFF_DIR=$(HANDOFF_DIR) \
	  FLOW_DIR=$(HANDOFF_FROM) $(PNR_RUN) flow/handoff_read.tcl > $(HANDOFF_WORK)/views_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/views_$(1)_$(2).log; rm -f $(HANDOFF_WORK)/views_$(1)_$(2).slack; exit 1; }
	@! awk '/^handoff: reading /{on=1} /^handoff: read /{on=0} on && /WARNING|ERROR/' $(HANDOFF_WORK)/views_$(1)_$(2).log | grep . \
	  || { echo "warnings while the hand-off constraints were read"; rm -f $(HANDOFF_WORK)/views_$(1)_$(2).slack; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_read,$(mode),$(corner),$(if $(filter slow,$(corner)),SS,FF)))))

$(HANDOFF_WORK)/abstract.log: $(HANDOFF_SLACKS) flow/handoff_abstract.tcl $(HANDOFF_DIR)/bru_top.lef \
  $(HANDOFF_DIR)/bru_top_SS.lib $(HANDOFF_DIR)/bru_top_FF.lib
	$(handoff_abstract_session)

define handoff_abstract_session
	FLOW_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log.new 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/abstract.log.new; exit 1; }
	mv $(HANDOFF_WORK)/abstract.log.new $(HANDOFF_WORK)/abstract.log
endef

# the read-back sessions again on the views as they stand, whatever their dates
HANDOFF_READBACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-readback-$(mode)-$(corner)))

.PHONY: $(HANDOFF_READBACKS)

$(HANDOFF_READBACKS): handoff-readback-%:
	$(call handoff_views_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

handoff-readback: $(HANDOFF_READBACKS)
	$(handoff_abstract_session)

handoff-readback $(HANDOFF_READBACKS): PNR_THREADS = $(HANDOFF_THREADS)

# The fast view must lie below the slow one in every delay, transition, clock insertion and
# minimum period: a view written in a session that also held the slow corner can carry slow
# figures (the layout tool's kept the slow minimum periods) and hide misses at the top.
# handoff-corners runs the check again on the views as they stand.
.PHONY: handoff-corners

$(HANDOFF_WORK)/corners.rpt: scripts/check_view_corners.py $(HANDOFF_DIR)/bru_top_SS.lib $(HANDOFF_DIR)/bru_top_FF.lib
	$(handoff_corners_check)

handoff-corners:
	$(handoff_corners_check)

# both timing views written again from the layout, whatever the dates, and checked
.PHONY: handoff-views-again

handoff-views-again: $(HANDOFF_SDC)
	$(call handoff_view_session,slow)
	$(call handoff_view_session,fast)
	$(handoff_corners_check)

define handoff_corners_check
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/check_view_corners.py --slow $(HANDOFF_DIR)/bru_top_SS.lib --fast $(HANDOFF_DIR)/bru_top_FF.lib \
	  > $(HANDOFF_WORK)/corners.rpt.new || { cat $(HANDOFF_WORK)/corners.rpt.new; rm -f $(HANDOFF_WORK)/corners.rpt; exit 1; }
	mv $(HANDOFF_WORK)/corners.rpt.new $(HANDOFF_WORK)/corners.rpt
endef

# excerpts of every read-back session and of the views' corner check
$(HANDOFF_DIR)/readback.rpt: $(HANDOFF_WORK)/abstract.log $(HANDOFF_WORK)/corners.rpt
	{ for log in $(HANDOFF_WORK)/views_*.log $(HANDOFF_WORK)/abstract.log; do \
	    echo "== $$(basename $$log .log)"; grep -e '^handoff: ' -e 'unannotated' -e '^Error' $$log; done; \
	  echo "== corners"; cat $(HANDOFF_WORK)/corners.rpt; \
	  for report in $(HANDOFF_WORK)/reference_*.rpt $(HANDOFF_WORK)/insertion_*.rpt; do \
	    echo "== $$(basename $$report .rpt)"; cat $$report; done; } > $@
	cat $@

$(HANDOFF_FILES) $(HANDOFF_SLACKS) $(HANDOFF_SLACKS:$(HANDOFF_WORK)/views_%=$(HANDOFF_WORK)/project_%) $(HANDOFF_WORK)/abstract.log \
  handoff-views-again: PNR_THREADS = $(HANDOFF_THREADS)

# pin positions of both routed floorplans, for the change order's record
handoff-pins: scripts/compare_pins.py
	$(PYTHON) scripts/compare_pins.py $(BUILD)/flow/base/final.def $(BUILD)/flow/north/final.def --out runs/pins_base_north.rst
