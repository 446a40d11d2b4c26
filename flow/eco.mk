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

ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(NSU_ECO_WORK) \
  NUM_CORES=$(NSU_CORES) \
  DONT_USE_CELLS="$(NSU_DONT_USE)"

.PHONY: start check-start eco-patch eco-route eco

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
	  NSU_PATCH_DIR=$(NSU_PATCH_DIR) NSU_PATCH_ODB=$@.tmp
	set -o pipefail; python3 $(FLOW_ROOT)/scripts/eco_check.py --new $(NSU_RESULTS)/1_2_yosys.v \
	  --patched $(NSU_PATCH_DIR)/patched.v --liberty $(NSU_ECO_LIBERTY) | tee $(NSU_ECO_LOGS)/5_0_check.log
	mv $@.tmp $@
