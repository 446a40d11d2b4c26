# ==============================================================================
# project.mk : netlist simulations and cell checks of the project
# ==============================================================================
SIM_DIR      ?= build/sims
SIM_RESULTS  ?= build/nsu/results/asap7/nsu/base
NETLIST      ?= $(SIM_RESULTS)/6_final.v
CHAINS       ?= $(SIM_RESULTS)/nsu_scan_cts.json
SIM_CELLS     = $(SIM_DIR)/cells/asap7_cells.v
SIM_MODELS   ?= $(wildcard models/*.v)
FAULT_MODELS  = $(wildcard tests/models/*.v)
MBIST_FAULTS ?= tests/cases/mbist_fault.args
MBIST_ARGS   ?=
RESET_ARGS   ?=
SCAN_SEED    ?= 1
SLVT_LIMIT    = 32

.PHONY: project-checks scan-sim stagger-sim mbist-sim reset-sim slvt-share ir-maps

project-checks: scan-sim stagger-sim mbist-sim reset-sim slvt-share

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
$(SIM_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $(dir $@)

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
scan-sim: $(SIM_CELLS)
	python3 scripts/scan_chains.py --chains $(CHAINS) --netlist $(NETLIST) --out $(SIM_DIR)/scan-sim
	bash scripts/netsim.sh $(SIM_DIR)/scan-sim scan_shift_tb $(NETLIST) $(SIM_CELLS) \
	  "$(SIM_MODELS)" tests/scan_shift_tb.sv +seed=$(SCAN_SEED)

stagger-sim: $(SIM_CELLS)
	python3 scripts/scan_chains.py --chains $(CHAINS) --netlist $(NETLIST) --out $(SIM_DIR)/stagger-sim
	bash scripts/netsim.sh $(SIM_DIR)/stagger-sim stagger_tb $(NETLIST) $(SIM_CELLS) \
	  "$(SIM_MODELS)" tests/stagger_tb.sv

# ------------------------------------------------------------------------------
# MBIST
# ------------------------------------------------------------------------------
# The fault runs take the macro models with a stuck-at cell, one line of
# MBIST_FAULTS each (one macro of every kind), and in each run exactly one
# instance must report that it holds the fault.
mbist-sim: $(SIM_CELLS)
	bash scripts/netsim.sh $(SIM_DIR)/mbist-sim mbist_tb $(NETLIST) $(SIM_CELLS) \
	  "$(SIM_MODELS)" tests/mbist_tb.sv $(MBIST_ARGS)
	@test -s $(MBIST_FAULTS) || { echo "mbist-sim: no fault in $(MBIST_FAULTS)"; exit 1; }
	@number=0; while read -r fault; do \
	  number=$$((number + 1)); \
	  bash scripts/netsim.sh $(SIM_DIR)/mbist-fault-$$number mbist_tb $(NETLIST) $(SIM_CELLS) \
	    "$(FAULT_MODELS)" tests/mbist_tb.sv $$fault < /dev/null || exit 1; \
	  injected=$$(grep -c '^stuck-at injected' $(SIM_DIR)/mbist-fault-$$number/sim.log); \
	  if [ "$$injected" -ne 1 ]; then \
	    echo "mbist-sim: fault $$number held by $$injected macros, expected 1"; exit 1; \
	  fi; \
	done < $(MBIST_FAULTS); \
	echo "mbist-sim: $$number fault runs, each reported by its own macro"

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
reset-sim: $(SIM_CELLS)
	bash scripts/netsim.sh $(SIM_DIR)/reset-sim reset_tb $(NETLIST) $(SIM_CELLS) \
	  "$(SIM_MODELS)" tests/reset_tb.sv $(RESET_ARGS)

# ------------------------------------------------------------------------------
# Threshold flavors
# ------------------------------------------------------------------------------
slvt-share:
	python3 scripts/slvt_share.py $(NETLIST) --limit $(SLVT_LIMIT)

# ------------------------------------------------------------------------------
# IR maps
# ------------------------------------------------------------------------------
# The pictures are committed under runs/, and IR_LAYOUT names the run whose
# GDS the sign-off runs took.
IR_DIR     ?= build/signoff
IR_DEF     ?= $(SIM_RESULTS)/6_final.def
IR_MAPS    ?= runs
IR_LAYOUT  ?= run F15's GDS

ir_map = $(PYTHON_EXE) scripts/ir_map.py $(IR_DIR)/$(1)/ir/$(2).voltage.csv $(IR_MAPS)/ir_$(3).png \
  --rail $(2) --workload "$(4)" --run "sign-off run $(1) on $(IR_LAYOUT)" --def $(IR_DEF) \
  --sources signoff/bumps.toml

ir-maps:
	mkdir -p $(IR_MAPS)
	$(call ir_map,nsu,VDD,vdd_rebuild,sustained rebuild)
	$(call ir_map,nsu,VSS,vss_rebuild,sustained rebuild)
	$(call ir_map,nsu-shift,VDD,vdd_shift,shift)
	$(call ir_map,nsu-shift,VSS,vss_shift,shift)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Takes the database after the tree or any later one. A routed database takes
# its SPEF in CLOCK_SPEF, otherwise the parasitics are estimated from placement.
CLOCK_ODB     ?= $(NSU_RESULTS)/4_cts.odb
CLOCK_SPEF    ?=
CLOCK_REACH   ?= 30
CLOCK_REPORT  ?= $(NSU_REPORTS)/clock_tree.rpt
CLOCK_DUMP    ?= $(NSU_REPORTS)/clock_tree.txt
CLOCK_PICTURE ?= $(NSU_REPORTS)/clock_tree.png
CLOCK_RUN     ?= $(notdir $(CLOCK_ODB))

.PHONY: check-clock-tree clock-tree-picture

CLOCK_CHECK = $(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
  NSU_ODB=$(abspath $(CLOCK_ODB)) NSU_SPEF=$(abspath $(CLOCK_SPEF)) NSU_CLOCK_REACH=$(CLOCK_REACH) \
  NSU_CLOCK_REPORT=$(abspath $(CLOCK_REPORT)) NSU_CLOCK_DUMP=$(abspath $(CLOCK_DUMP))

check-clock-tree: $(CLOCK_ODB)
	$(CLOCK_CHECK)

# Slack of the link bank address path, the requirements' known risk, on a
# database with its extraction (release 1.0's final database by default).
LINK_ODB  ?= $(FLOW_ROOT)/build/release-1.0/nsu/results/asap7/nsu/base/6_final.odb
LINK_SPEF ?= $(basename $(LINK_ODB)).spef
LINK_SDC  ?= $(basename $(LINK_ODB)).sdc

.PHONY: link-slack
link-slack: $(LINK_ODB)
	$(NSU_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/link_slack.tcl RUN_LOG_NAME_STEM=link_slack_$(notdir $(basename $(LINK_ODB))) \
	  NSU_LINK_ODB=$(abspath $(LINK_ODB)) NSU_LINK_SPEF=$(if $(wildcard $(LINK_SPEF)),$(abspath $(LINK_SPEF))) \
	  NSU_LINK_SDC=$(abspath $(LINK_SDC))
	python3 $(FLOW_ROOT)/scripts/link_depth.py $(NSU_RESULTS)/1_2_yosys.v

# The ECO patch's cells and widest nets over the L (runs/eco_1_1_patch.png).
ECO_PICTURE_ODB ?= $(FLOW_ROOT)/build/eco/results/asap7/nsu/base/5_0_timed.odb
ECO_PICTURE     ?= $(FLOW_ROOT)/build/eco/reports/asap7/nsu/base/eco_patch.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE_ODB)
	mkdir -p $(dir $(ECO_PICTURE))
	NSU_ODB=$(ECO_PICTURE_ODB) NSU_PATCH_DIR=$(FLOW_ROOT)/build/eco/patch NSU_ECO_DUMP=$(basename $(ECO_PICTURE)).txt \
	  openroad -exit -no_init -threads 1 -no_splash $(FLOW_ROOT)/scripts/eco_dump.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/eco_picture.py $(basename $(ECO_PICTURE)).txt $(ECO_PICTURE) \
	  --run "run E1 ($(notdir $(ECO_PICTURE_ODB)))"

# A failing tree is the one most worth drawing, so the check's status is
# ignored here.
clock-tree-picture: $(CLOCK_ODB)
	-$(CLOCK_CHECK)
	$(PYTHON_EXE) scripts/tree_picture.py $(CLOCK_DUMP) $(CLOCK_PICTURE) --run "$(CLOCK_RUN)"

# ------------------------------------------------------------------------------
# Equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------
-include formal/formal.mk
-include tests/h6/h6.mk
