# ==============================================================================
# eco.mk : functional ECO of release 1.1 on the release 1.0 layout
# ==============================================================================
# Release 1.0's sources are taken from its commit, and its own Makefile builds
# its final database, which the ECO starts from.
NSU_RELEASE_COMMIT := 94fdf4f47aa56c9589e9d430b4f6fb8792ff575c
NSU_START_DIR      := $(FLOW_ROOT)/build/release-1.0
NSU_START_SRC      := $(NSU_START_DIR)/src
NSU_START_RESULTS  := $(NSU_START_DIR)/nsu/results/asap7/nsu/base
NSU_START_ODB      := $(NSU_START_RESULTS)/6_final.odb
NSU_START_DIGESTS  := $(FLOW_ROOT)/flow/release_1_0.sha1

NSU_ECO_WORK       := $(FLOW_ROOT)/build/eco
NSU_ECO_RESULTS    := $(NSU_ECO_WORK)/results/asap7/nsu/base
NSU_ECO_LOGS       := $(NSU_ECO_WORK)/logs/asap7/nsu/base
NSU_ECO_REPORTS    := $(NSU_ECO_WORK)/reports/asap7/nsu/base
NSU_ECO_STAMPS     := $(NSU_ECO_WORK)/stamps

include $(FLOW_ROOT)/flow/config_eco.mk
include $(FLOW_ROOT)/flow/config_eco_route.mk

ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(NSU_ECO_WORK) \
  NUM_CORES=$(NSU_CORES) \
  DONT_USE_CELLS="$(NSU_DONT_USE)"

.PHONY: start check-start start-place check-start-place eco-patch eco-timing eco-route eco-finish eco frozen-table

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------
start: $(NSU_START_SRC)/.release
	$(MAKE) -C $(NSU_START_SRC) finish NSU_WORK=$(NSU_START_DIR)/nsu

$(NSU_START_SRC)/.release: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(NSU_RELEASE_COMMIT)" ]; then \
	  rm -rf $(NSU_START_SRC) && mkdir -p $(NSU_START_SRC) && \
	  git -C $(FLOW_ROOT) archive $(NSU_RELEASE_COMMIT) | tar -x -C $(NSU_START_SRC) && \
	  echo $(NSU_RELEASE_COMMIT) > $@ && echo "release 1.0 sources taken from $(NSU_RELEASE_COMMIT)"; \
	fi

# The placed, tree and final databases must carry release 1.0's digests.
check-start:
	cd $(NSU_START_RESULTS) && sha1sum -c $(NSU_START_DIGESTS)

# The fallback's [frozen] start (signoff/frozen_fallback.toml): release 1.0's
# flow to its placed database only, which must carry release 1.0's digest.
# Its ports, pin shapes, die and core equal those of release 1.0's final
# database (read on both in build/release-1.0), and it takes minutes where
# the final database takes hours.
start-place: $(NSU_START_SRC)/.release
	$(MAKE) -C $(NSU_START_SRC) place NSU_WORK=$(NSU_START_DIR)/nsu

check-start-place:
	grep ' 3_place.odb$$' $(NSU_START_DIGESTS) > $(NSU_START_DIR)/place.sha1
	test -s $(NSU_START_DIR)/place.sha1
	cd $(NSU_START_RESULTS) && sha1sum -c $(NSU_START_DIR)/place.sha1

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# The new RTL's netlist comes from the flow's own synthesis (build/nsu), and
# its difference from the start's netlist is applied to the start database.
NSU_PATCH_DIR    := $(NSU_ECO_WORK)/patch
NSU_PATCH_ODB    := $(NSU_ECO_RESULTS)/5_0_patch.odb
NSU_ECO_SYNTH    := $(NSU_RESULTS)/1_2_yosys_eco.v
NSU_ECO_PATCH_INPUTS = $(FLOW_ROOT)/scripts/eco_diff.py \
  $(addprefix $(FLOW_ROOT)/flow/,eco_patch.tcl setup.tcl scan.tcl scan_order.tcl) \
  $(NSU_RESULTS)/1_2_yosys.v $(NSU_START_RESULTS)/1_2_yosys.v $(NSU_START_RESULTS)/6_final.v \
  $(NSU_START_RESULTS)/nsu_scan_cts.json

# Cell functions come from the slow corner's Liberty of every flavour in use.
NSU_ECO_LIBERTY = $(foreach kind,AO OA SIMPLE INVBUF SEQ,$(foreach vt,R L SL, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_*.lib*))) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_DFFHQN*_SS_nldm_FAKE.lib)

eco-patch: $(NSU_PATCH_ODB)

$(NSU_PATCH_ODB): $(NSU_RESULTS)/1_synth.odb $(NSU_STAMPS)/eco_patch.digest
	mkdir -p $(NSU_PATCH_DIR) $(NSU_ECO_RESULTS) $(NSU_ECO_LOGS) $(NSU_ECO_REPORTS)
	set -o pipefail; python3 $(FLOW_ROOT)/scripts/eco_diff.py --new $(NSU_RESULTS)/1_2_yosys.v \
	  --start $(NSU_START_RESULTS)/6_final.v --liberty $(NSU_ECO_LIBERTY) \
	  --out $(NSU_PATCH_DIR)/patch.json --renamed $(NSU_ECO_SYNTH) \
	  --old $(NSU_START_RESULTS)/1_2_yosys.v | tee $(NSU_ECO_LOGS)/5_0_diff.log
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_0_patch \
	  NSU_START_ODB=$(NSU_START_ODB) NSU_PATCH_JSON=$(NSU_PATCH_DIR)/patch.json \
	  NSU_START_CHAINS=$(NSU_START_RESULTS)/nsu_scan_cts.json \
	  NSU_ECO_CHAINS=$(NSU_ECO_RESULTS)/nsu_scan_cts.json \
	  NSU_PATCH_DIR=$(NSU_PATCH_DIR) NSU_PATCH_ODB=$(NSU_ECO_RESULTS)/5_0_unchecked.odb
	set -o pipefail; python3 $(FLOW_ROOT)/scripts/eco_check.py --new $(NSU_RESULTS)/1_2_yosys.v \
	  --patched $(NSU_PATCH_DIR)/patched.v --liberty $(NSU_ECO_LIBERTY) | tee $(NSU_ECO_LOGS)/5_0_check.log
	mv $(NSU_ECO_RESULTS)/5_0_unchecked.odb $@

# ------------------------------------------------------------------------------
# Timing of the patch
# ------------------------------------------------------------------------------
# The patch's own cells are sized against the start's extraction and the
# placement estimate of the new nets, with every start cell held.
NSU_TIMED_ODB = $(NSU_ECO_RESULTS)/5_0_timed.odb
NSU_ECO_TIMING_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco_timing.tcl setup.tcl config_eco.mk) $(NSU_PATCH_ODB)

eco-timing: $(NSU_TIMED_ODB)

$(NSU_TIMED_ODB): $(NSU_PATCH_ODB) $(NSU_STAMPS)/eco_timing.digest
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_0_timing \
	  NSU_PATCH_ODB=$(NSU_PATCH_ODB) NSU_START_SDC=$(NSU_START_RESULTS)/6_final.sdc \
	  NSU_START_SPEF=$(NSU_START_RESULTS)/6_final.spef NSU_PATCH_DIR=$(NSU_PATCH_DIR) \
	  NSU_TIMED_ODB=$(NSU_ECO_RESULTS)/5_0_timing.odb
	mv $(NSU_ECO_RESULTS)/5_0_timing.odb $@

# ------------------------------------------------------------------------------
# Frozen table
# ------------------------------------------------------------------------------
# The start cells that the patch removes are listed for sign-off's frozen
# check; the committed table must be the one that the patch gives.
frozen-table: $(NSU_PATCH_ODB)
	python3 $(FLOW_ROOT)/scripts/frozen_table.py \
	  --start build/release-1.0/nsu/results/asap7/nsu/base/6_final.odb \
	  --removed $(NSU_PATCH_DIR)/removed.txt --out $(FLOW_ROOT)/signoff/frozen.toml
	git -C $(FLOW_ROOT) diff --exit-code -- signoff/frozen.toml

# ------------------------------------------------------------------------------
# Route of the patch
# ------------------------------------------------------------------------------
# Only the patch's nets are routed, inside a window around their guides; the
# finish stage then fills, extracts and runs the routed timing ECO as in the
# flow (eco.tcl), on the start's constraints.
NSU_ROUTED_ODB = $(NSU_ECO_RESULTS)/5_route.odb
NSU_ECO_ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco_route.tcl setup.tcl config_eco.mk config_eco_route.mk) \
  $(FLOW_ROOT)/flow/eco_check_drc.tcl $(addprefix $(FLOW_ROOT)/scripts/,eco_markers.py eco_guides.py) $(NSU_TIMED_ODB)
NSU_ECO_START_MARKERS = $(NSU_ECO_REPORTS)/5_2_start_markers.rpt
NSU_ECO_MARKERS_LEFT  = $(NSU_ECO_REPORTS)/5_2_markers_left.json

eco-route: $(NSU_ROUTED_ODB)

$(NSU_ROUTED_ODB): $(NSU_TIMED_ODB) $(NSU_STAMPS)/eco_route.digest
	cp $(NSU_TIMED_ODB) $(NSU_ECO_RESULTS)/5_2_pass0.odb
	rm -f $(NSU_ECO_REPORTS)/5_2_route_*.rpt $(NSU_ECO_REPORTS)/5_2_extra_*.txt $(NSU_ECO_RESULTS)/5_2_eco.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_check_drc.tcl RUN_LOG_NAME_STEM=5_2_check \
	  NSU_CHECK_ODB=$(NSU_START_ODB) NSU_CHECK_RPT=$(NSU_ECO_START_MARKERS)
	test -f $(NSU_ECO_START_MARKERS)
	rm -f $(NSU_ECO_MARKERS_LEFT)
	set -e; for pass in $$(seq 1 $(NSU_ECO_ROUTE_PASSES)); do \
	  if [ $$pass -eq 1 ]; then \
	    window=die; \
	  else \
	    window=$$(python3 $(FLOW_ROOT)/scripts/eco_markers.py window $(NSU_ECO_MARKERS_LEFT) \
	      $(NSU_ECO_REPAIR_WINDOW) $(NSU_ECO_REPAIR_STEP) $$(cat $(NSU_ECO_REPORTS)/5_2_die.txt)); \
	  fi; \
	  echo "ECO route pass $$pass: window $$window"; \
	  if [ $$pass -gt 1 ]; then \
	    NSU_GUIDES_ODB=$(NSU_ECO_RESULTS)/5_2_pass0.odb NSU_GUIDES_WINDOW="$$window" \
	      NSU_GUIDES_OUT=$(NSU_ECO_REPORTS)/5_2_guides_$$pass.txt \
	      openroad -python -exit $(FLOW_ROOT)/scripts/eco_guides.py 2>&1 | tee $(NSU_ECO_LOGS)/5_2_guides_$$pass.log; \
	    grep -q "^eco_guides: " $(NSU_ECO_LOGS)/5_2_guides_$$pass.log; \
	  fi; \
	  for try in 1 2 3 4; do \
	    status=0; \
	    $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_$${pass}_$$try \
	      NSU_ECO_ROUTE_PASS=$$pass NSU_ECO_ROUTE_IN=$(NSU_ECO_RESULTS)/5_2_pass$$((pass - 1)).odb \
	      NSU_PATCH_DIR=$(NSU_PATCH_DIR) NSU_ECO_ROUTE_WINDOW="$$window" \
	      NSU_ECO_ROUTE_DIE=$(NSU_ECO_REPORTS)/5_2_die.txt NSU_ECO_RESTORE_GUIDES=$(NSU_ECO_REPORTS)/5_2_guides_$$pass.txt \
	      NSU_ECO_EXTRA_NETS=$(NSU_ECO_REPORTS)/5_2_extra_$$pass.txt \
	      NSU_ECO_ROUTE_DRC=$(NSU_ECO_REPORTS)/5_2_route_$$pass.rpt \
	      NSU_ROUTED_ODB=$(NSU_ECO_RESULTS)/5_2_pass$$pass.odb || status=$$?; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if ! grep -q "FLW-1047" $(NSU_ECO_LOGS)/5_2_route_$${pass}_$$try.log; then exit 1; fi; \
	    echo "ECO route pass $$pass try $$try: pins lost their access points, trying again"; \
	  done; \
	  test -f $(NSU_ECO_RESULTS)/5_2_pass$$pass.odb || { echo "ECO route pass $$pass: no routed database"; exit 1; }; \
	  grep -q "Number of violations" $(NSU_ECO_LOGS)/5_2_route_$${pass}_$$try.log; \
	  touch $(NSU_ECO_REPORTS)/5_2_route_$$pass.rpt; \
	  line=$$(python3 $(FLOW_ROOT)/scripts/eco_markers.py update $(NSU_ECO_REPORTS)/5_2_route_$$pass.rpt \
	    $(NSU_ECO_START_MARKERS) $(NSU_ECO_MARKERS_LEFT) "$$window"); \
	  echo "ECO route pass $$pass: $$line"; \
	  left=$$(echo "$$line" | sed -n 's/.* \([0-9]*\) left$$/\1/p'); \
	  test -n "$$left"; \
	  if [ "$$left" -eq 0 ]; then \
	    cp $(NSU_ECO_RESULTS)/5_2_pass$$pass.odb $(NSU_ECO_RESULTS)/5_2_eco.odb; break; \
	  fi; \
	done
	test -f $(NSU_ECO_RESULTS)/5_2_eco.odb || { echo "ECO route: markers left after $(NSU_ECO_ROUTE_PASSES) passes"; exit 1; }
	cp $(NSU_START_RESULTS)/5_route.sdc $(NSU_ECO_RESULTS)/5_route.sdc
	mv $(NSU_ECO_RESULTS)/5_2_eco.odb $@

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# The flow's own finish stage: fill, extraction in a session of its own, the
# routed timing ECO by threshold voltage (eco.tcl), the final report and GDS.
NSU_ECO_FINISH_INPUTS = $(NSU_FINISH_INPUTS) $(NSU_ROUTED_ODB)

eco-finish: $(NSU_ECO_RESULTS)/6_final.gds

$(NSU_ECO_RESULTS)/6_final.gds: $(NSU_ROUTED_ODB) $(NSU_STAMPS)/eco_finish.digest
	$(ORFS_ECO) clean_finish
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds

# The whole ECO from an empty build folder: release 1.0's database first,
# then the patch on it.
eco:
	$(MAKE) start
	$(MAKE) eco-finish
