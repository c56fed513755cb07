BUILD   ?= build
PYTHON  ?= python3
LANES   ?= 1
VARIANT ?= base

# the kit's cell models, for the cells that the RTL instantiates, and stand-ins for the flavours
# that the kit models don't cover
FLOW_HOME ?= /opt/orfs/flow
KIT_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v) \
                   tests/cells/bru_cell_flavours.v

.PHONY: all test
all: test

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
