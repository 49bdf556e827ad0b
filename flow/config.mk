export PDK_ROOT ?= /opt/pdk
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = raritan_dmr
export DESIGN_NICKNAME = raritan_dmr
export PLATFORM = sky130hd
export WORK_HOME = $(FLOW_DIR)/orfs
export NUM_CORES = 8

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# sram views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF = $(FLOW_DIR)/views/$(SRAM).lef
SRAM_LIB = $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# synthesis
# ABC's speed script maps to 47,934 cells against 62,455 with the area script, for
# 0.14 ns less slack at placement and 4% less wire (run route-1)
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 13333
# keep the RTL's state encoding, since sign-off's rtl check cannot pair the walker's
# one-hot recoding with its two-bit state register (run synth-fsm)
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =

# routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
