# ==============================================================================
# flow.mk : make targets of the nsu implementation flow
# ==============================================================================
FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NSU_WORK    ?= $(FLOW_ROOT)/build/nsu
# Runs repeat exactly at a fixed thread count. Runs F10 and F13 were built at
# 13 threads: the detailed route then took 2 h 9 min with 39.7 GB at its peak
# (F10), which leaves no room for a second heavy job on this machine.
NSU_CORES   ?= 13
NSU_RESULTS  = $(NSU_WORK)/results/asap7/nsu/base
NSU_REPORTS  = $(NSU_WORK)/reports/asap7/nsu/base
NSU_PLACED   = $(NSU_RESULTS)/3_place.odb
# The signed-off database: release 1.1's is the full flow's (the fallback);
# the ECO's (eco.mk) would set NSU_FINAL_RESULTS to build/eco's results.
NSU_FINAL_RESULTS ?= $(NSU_RESULTS)
NSU_MODES    = func mbist shift capture

NSU_SDC_FILES  = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
NSU_STAMPS     = $(NSU_WORK)/stamps

# The platform sets DONT_USE_CELLS with a plain assignment, so the list goes on
# the command line. DFFHQx4 has no scan twin.
NSU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(NSU_WORK) \
  NUM_CORES=$(NSU_CORES) \
  DONT_USE_CELLS="$(NSU_DONT_USE)"

NSU_RUN = $(ORFS) run

.PHONY: synth floorplan place cts route finish check check-floorplan check-final timing image picture placed-odb \
  sources views FORCE

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------
# A stage starts again when the content of its own inputs changes, not their
# dates, because a fresh checkout gives every file a new date while build/
# keeps its results. Each stamp holds the digest of a stage's inputs and is
# rewritten only when the digest changes. The stages call ORFS's do- targets,
# which check no dates of their own.
NSU_SYNTH_INPUTS = $(FLOW_ROOT)/design.json \
  $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json;print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))")) \
  $(FLOW_ROOT)/flow/synth.tcl $(FLOW_ROOT)/flow/config.mk
NSU_FLOOR_INPUTS = $(FLOW_ROOT)/constraints/nsu_flow.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,config_floorplan.mk setup.tcl outline.tcl floorplan.tcl pins.tcl \
  macros.tcl pdn.tcl scan.tcl)
NSU_PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,config_place.mk place.tcl scan.tcl scan_stitch.tcl)
NSU_CTS_INPUTS   = $(addprefix $(FLOW_ROOT)/flow/,config_cts.mk setup.tcl cts_pre.tcl cts_post.tcl scan.tcl \
  scan_order.tcl)
NSU_ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,config_route.mk setup.tcl grt_pre.tcl eco_procs.tcl eco_clock_slew.tcl eco_port_arrivals.tcl drift_margins.txt port_hold_margins.txt) $(FLOW_ROOT)/constraints/nsu_func.sdc
NSU_FINISH_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,config_finish.mk setup.tcl eco.tcl eco_procs.tcl eco_extract.tcl eco_clock_slew.tcl eco_port_arrivals.tcl eco_alone.tcl final_pre.tcl) $(addprefix $(FLOW_ROOT)/constraints/,nsu_func.sdc nsu_flow.sdc)

$(NSU_STAMPS)/%.digest: FORCE
	@mkdir -p $(NSU_STAMPS)
	@cat $(NSU_$(shell echo $* | tr a-z A-Z)_INPUTS) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth: $(NSU_RESULTS)/1_synth.odb
floorplan: $(NSU_RESULTS)/2_floorplan.odb
place: $(NSU_PLACED) $(NSU_REPORTS)/nsu_check.ok
cts: $(NSU_RESULTS)/4_cts.odb
route: $(NSU_RESULTS)/5_route.odb
finish: $(NSU_RESULTS)/6_final.gds

$(NSU_RESULTS)/1_synth.odb: $(NSU_STAMPS)/synth.digest
	$(ORFS) clean_synth
	$(ORFS) synth

# Synthesis only takes the period from the constraints, so the floorplan
# takes the current file, and a change of constraints starts there.
$(NSU_RESULTS)/2_floorplan.odb: $(NSU_RESULTS)/1_synth.odb $(NSU_STAMPS)/floor.digest
	$(ORFS) clean_floorplan
	cp $(FLOW_ROOT)/constraints/nsu_flow.sdc $(NSU_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

# Placement ends with legalization, because the global placer does not keep
# cells out of the notch. Scan chains are stitched after global placement.
$(NSU_PLACED): $(NSU_RESULTS)/2_floorplan.odb $(NSU_STAMPS)/place.digest
	$(ORFS) clean_place
	$(ORFS) do-place

$(NSU_RESULTS)/4_cts.odb: $(NSU_PLACED) $(NSU_STAMPS)/cts.digest
	$(ORFS) clean_cts
	$(ORFS) do-cts

$(NSU_RESULTS)/5_route.odb: $(NSU_RESULTS)/4_cts.odb $(NSU_STAMPS)/route.digest
	$(ORFS) clean_route
	$(ORFS) do-route

$(NSU_RESULTS)/6_final.gds: $(NSU_RESULTS)/5_route.odb $(NSU_STAMPS)/finish.digest
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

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

check-final: $(NSU_FINAL_RESULTS)/6_final.gds
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  NSU_STAGE=placed NSU_ODB=$(NSU_FINAL_RESULTS)/6_final.odb NSU_CONFIG=$(FLOW_ROOT)/flow/config.mk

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

# The routed layout picture is committed under runs/.
picture: $(NSU_FINAL_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/picture.py $< $(FLOW_ROOT)/runs/routed.png

# ------------------------------------------------------------------------------
# Sign-off inputs and hand-off views
# ------------------------------------------------------------------------------
# The supply sources under the bump pads follow the routed grid, and the
# result is committed as signoff/bumps.toml.
NSU_FINAL = $(NSU_FINAL_RESULTS)/6_final.odb
NSU_VIEWS = $(FLOW_ROOT)/build/views

sources: $(NSU_FINAL_RESULTS)/6_final.gds
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps NSU_ODB=$(NSU_FINAL) \
	  NSU_SOURCES=$(FLOW_ROOT)/signoff/bumps.toml
	git -C $(FLOW_ROOT) diff --exit-code -- signoff/bumps.toml

# The mode constraints come first, because the timing models are written from
# the functional one. The slow model is checked on a few port paths against
# the database, each port alone against its clock: the integrator, router,
# list and AHB-Lite ports in both directions. The kit's extraction rules hold
# one corner, so the slow and fast parasitics are the same extraction.
NSU_VIEW_PORTS = upd_valid clk upd_ready clk arr_valid clk dep_valid clk \
  lst_req_valid clk lst_rsp_valid clk ahb_hwrite fab_clk ahb_hreadyout fab_clk
NSU_VIEW_SLACKS = $(NSU_REPORTS)/views_ports_slow.txt

views: $(NSU_FINAL_RESULTS)/6_final.gds
	rm -rf $(NSU_VIEWS)
	mkdir -p $(NSU_VIEWS)
	for mode in $(NSU_MODES); do \
	  $(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode NSU_MODE=$$mode \
	    NSU_ODB=$(NSU_FINAL) NSU_SPEF=$(NSU_FINAL_RESULTS)/6_final.spef NSU_VIEWS=$(NSU_VIEWS) || exit 1; \
	done
	for corner in slow fast; do \
	  $(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner NSU_CORNER=$$corner \
	    NSU_ODB=$(NSU_FINAL) NSU_SPEF=$(NSU_FINAL_RESULTS)/6_final.spef NSU_VIEWS=$(NSU_VIEWS) || exit 1; \
	done
	cp $(NSU_FINAL_RESULTS)/6_final.gds $(NSU_VIEWS)/nsu.gds
	cp $(NSU_FINAL_RESULTS)/6_final.spef $(NSU_VIEWS)/nsu_slow.spef
	cp $(NSU_FINAL_RESULTS)/6_final.spef $(NSU_VIEWS)/nsu_fast.spef
	ls -l $(NSU_VIEWS)
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views_ports.tcl RUN_LOG_NAME_STEM=views_ports \
	  NSU_ODB=$(NSU_FINAL) NSU_SPEF=$(NSU_FINAL_RESULTS)/6_final.spef \
	  NSU_CHECK_PORTS="$(NSU_VIEW_PORTS)" NSU_PORT_SLACKS=$(NSU_VIEW_SLACKS)
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views_check.tcl RUN_LOG_NAME_STEM=views_check NSU_CORNER=slow \
	  NSU_VIEWS=$(NSU_VIEWS) NSU_CHECK_PORTS="$(NSU_VIEW_PORTS)" NSU_PORT_SLACKS=$(NSU_VIEW_SLACKS) \
	  NSU_CHECK_TOLERANCE=5 NSU_CHECK_REPORT=$(NSU_REPORTS)/views_check.txt
