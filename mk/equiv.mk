EQUIV_BUILD    ?= $(BUILD)/ci/equiv
EQUIV_TOP      := bru_top
EQUIV_SOURCES  := rtl/files.f
EQUIV_PLATFORM := flow/platform.tcl
EQUIV_CLOCKS   := clk_core clk_apb

# functional mode: scan_en held low, and scan_out, tied low in the RTL and driven by the chains in
# the layout, left out of both designs
EQUIV_HELD    := scan_en=0
EQUIV_REMOVED := scan_out

# the last netlist that the layout flow writes, and the stages that synthesis keeps for the proof
EQUIV_FLOW_STEP ?= final
EQUIV_NETLIST   ?= $(BUILD)/flow/$(VARIANT)/final.v
EQUIV_STAGES    ?= $(BUILD)/flow/synth/stages

include tools/equiv.mk

.PHONY: equiv equiv-synth

# layout netlist against the RTL
equiv: $(EQUIV_FLOW_STEP)
	$(call equiv_prove,$(EQUIV_NETLIST),$(EQUIV_BUILD)/$(VARIANT),$(EQUIV_STAGES))

# synthesized netlist against the RTL
equiv-synth: synth
	$(call equiv_prove,$(NETLIST),$(EQUIV_BUILD)/synth,$(EQUIV_STAGES))
