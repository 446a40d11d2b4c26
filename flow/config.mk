# ==============================================================================
# config.mk : implementation settings of nsu, by stage
# ==============================================================================
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

export NSU_FLOW_DIR = $(FLOW_DIR)

export PLATFORM    = asap7
export DESIGN_NAME = nsu

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The sources are those of design.json, in its order
NSU_RTL ?= $(addprefix $(ROOT_DIR)/,$(shell $(or $(PYTHON_EXE),python3) -c \
  "import json; print(' '.join(json.load(open('$(ROOT_DIR)/design.json'))['files']))"))
NSU_SDC ?= $(ROOT_DIR)/constraints/nsu_flow.sdc

export VERILOG_FILES = $(NSU_RTL)

# Trial syntheses may set the lane count, which the RTL otherwise fixes
ifneq ($(NSU_LANES),)
export VERILOG_TOP_PARAMS = LANES $(NSU_LANES)
endif
export SDC_FILE      = $(NSU_SDC)
export NSU_FLOW_SDC  = $(NSU_SDC)
export NSU_MODE_SDC_DIR = $(ROOT_DIR)/constraints

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT

NSU_MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach m,$(NSU_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(NSU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The macros ship one typical view, so it serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export NSU_CLOCK_GATE     = ICGx1_ASAP7_75t_R
export NSU_CLOCK_GATE_MIN_FLOPS = 4

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each stage's settings stand in a file of their own, so that a change reruns
# that stage and the ones after it only.
include $(FLOW_DIR)/config_floorplan.mk
include $(FLOW_DIR)/config_place.mk
include $(FLOW_DIR)/config_cts.mk
include $(FLOW_DIR)/config_route.mk
include $(FLOW_DIR)/config_finish.mk

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
