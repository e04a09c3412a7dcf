PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# SOURCES
# The file list is the design description's, read in its order.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(DESIGN_NAME).json))
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
# Synthesis maps at the slow corner. LVT comes first, so flops, tie cells and
# clock gates are LVT and SLVT is left to the combinational paths.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# MAPPING
# The stock adder map (FAx1, HAxp5) is left out, and ABC runs the flow's area
# script, which maps against the clock period and then buffers and sizes. On
# the lane each gave shorter paths than the defaults, as the run record shows.
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1066.7
export ABC_AREA ?= 1
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
