# ==============================================================================
# flow.mk : make targets of the nsu implementation flow
# ==============================================================================
FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NSU_WORK    ?= $(FLOW_ROOT)/build/nsu
NSU_CORES   ?= 8
NSU_RESULTS  = $(NSU_WORK)/results/asap7/nsu/base
NSU_REPORTS  = $(NSU_WORK)/reports/asap7/nsu/base
NSU_PLACED   = $(NSU_RESULTS)/3_place.odb
NSU_MODES    = func mbist shift capture

NSU_RTL_FILES  = $(or $(NSU_RTL),$(FLOW_ROOT)/design.json $(wildcard $(FLOW_ROOT)/rtl/*.sv))
NSU_SDC_FILES  = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
NSU_FLOOR_TCL  = $(addprefix $(FLOW_ROOT)/flow/,setup.tcl outline.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl)

# The platform sets DONT_USE_CELLS with a plain assignment, so the list goes on
# the command line. DFFHQx4 has no scan twin.
NSU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(NSU_WORK) \
  NUM_CORES=$(NSU_CORES) \
  DONT_USE_CELLS="$(NSU_DONT_USE)"

NSU_RUN = $(ORFS) run

.PHONY: synth floorplan place check check-floorplan timing image placed-odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each stage starts again when its own scripts change, and ORFS carries the
# change into the stages after it.
synth: $(NSU_RESULTS)/1_synth.odb
floorplan: $(NSU_RESULTS)/2_floorplan.odb
place: $(NSU_PLACED) $(NSU_REPORTS)/nsu_check.ok

$(NSU_RESULTS)/1_synth.odb: $(NSU_RTL_FILES) $(FLOW_ROOT)/flow/synth.tcl \
    $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/nsu_flow.sdc
	$(ORFS) clean_synth
	$(ORFS) synth

$(NSU_RESULTS)/2_floorplan.odb: $(NSU_RESULTS)/1_synth.odb $(NSU_FLOOR_TCL)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# Placement ends with legalization, because the global placer does not keep
# cells out of the notch.
$(NSU_PLACED): $(NSU_RESULTS)/2_floorplan.odb $(FLOW_ROOT)/flow/place.tcl
	$(ORFS) clean_place
	$(ORFS) place

placed-odb:
	@echo $(NSU_PLACED)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The flow's constraints carry the layout checks, and every mode's constraints
# are read alone.
check: $(NSU_REPORTS)/nsu_check.ok

$(NSU_REPORTS)/nsu_check.ok: $(NSU_PLACED) $(NSU_SDC_FILES) $(FLOW_ROOT)/flow/check.tcl
	rm -f $@
	mkdir -p $(NSU_REPORTS)/check
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/check.tcl RUN_LOG_NAME_STEM=check_flow NSU_ODB=$(NSU_PLACED) \
	  NSU_CHECK_SDC=$(FLOW_ROOT)/constraints/nsu_flow.sdc NSU_CHECK_LAYOUT=1 \
	  NSU_CHECK_DIR=$(NSU_REPORTS)/check
	for mode in $(NSU_MODES); do \
	  $(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/check.tcl RUN_LOG_NAME_STEM=check_$$mode NSU_ODB=$(NSU_PLACED) \
	    NSU_CHECK_SDC=$(FLOW_ROOT)/constraints/nsu_$$mode.sdc NSU_CHECK_LAYOUT=0 \
	    NSU_CHECK_DIR=$(NSU_REPORTS)/check || exit 1; \
	done
	touch $@

check-floorplan: $(NSU_PLACED)
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  NSU_STAGE=floorplan NSU_ODB=$(NSU_RESULTS)/2_floorplan.odb NSU_CONFIG=$(FLOW_ROOT)/flow/config.mk
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
	  NSU_STAGE=placed NSU_ODB=$(NSU_PLACED) NSU_CONFIG=$(FLOW_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
timing: $(NSU_PLACED)
	for mode in $(NSU_MODES); do \
	  $(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$$mode NSU_MODE=$$mode \
	    NSU_ODB=$(NSU_PLACED) NSU_TIMING_DIR=$(NSU_REPORTS)/timing || exit 1; \
	done
	cat $(NSU_REPORTS)/timing/*.summary

image: $(NSU_PLACED)
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image \
	  NSU_ODB=$(NSU_PLACED) NSU_DEF=$(NSU_REPORTS)/nsu_placed.def
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/image.py $(NSU_REPORTS)/nsu_placed.def $(NSU_REPORTS)/nsu_placed.png
