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
MBIST_FAULT  ?= $(shell cat tests/cases/mbist_fault.args)
MBIST_ARGS   ?=
RESET_ARGS   ?=
SCAN_SEED    ?= 1
SLVT_LIMIT    = 32

.PHONY: project-checks scan-sim stagger-sim mbist-sim reset-sim slvt-share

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
# The second run takes the macro models with a stuck-at cell, and exactly one
# instance must report that it holds the fault.
mbist-sim: $(SIM_CELLS)
	bash scripts/netsim.sh $(SIM_DIR)/mbist-sim mbist_tb $(NETLIST) $(SIM_CELLS) \
	  "$(SIM_MODELS)" tests/mbist_tb.sv $(MBIST_ARGS)
	bash scripts/netsim.sh $(SIM_DIR)/mbist-fault mbist_tb $(NETLIST) $(SIM_CELLS) \
	  "$(FAULT_MODELS)" tests/mbist_tb.sv $(MBIST_FAULT)
	@injected=$$(grep -c '^stuck-at injected' $(SIM_DIR)/mbist-fault/sim.log); \
	if [ "$$injected" -ne 1 ]; then \
	  echo "mbist-sim: $$injected macros hold the fault, expected 1"; exit 1; \
	fi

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
