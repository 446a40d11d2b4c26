# =============================================================================
# Makefile : builds, checks and signs off the neighbor-search unit
# =============================================================================
SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      := build
CONFIG     := signoff/nsu.toml

.PHONY: all lint bench model ci signoff clean

# Release 1.1 follows the issue's fallback: the full flow of the new RTL with
# release 1.0's floorplan, pin, grid and tree scripts (make finish, run F16),
# since the functional ECO on release 1.0's layout (make eco, flow/eco.mk)
# does not route (runs/eco_1_1.rst, sections 3 and 7).
all: finish

# -----------------------------------------------------------------------------
# RTL checks
# -----------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint: $(SIM_CELLS)
	verilator --lint-only -Wall -Wno-fatal --top-module nsu $(RTL_FILES) $(wildcard models/*.v) $(SIM_CELLS)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C model model

# -----------------------------------------------------------------------------
# Implementation flow
# -----------------------------------------------------------------------------
NSU_FINAL_RESULTS ?= $(ROOT)/build/nsu/results/asap7/nsu/base
SIM_RESULTS       ?= build/nsu/results/asap7/nsu/base
-include flow/flow.mk
-include scripts/project.mk
-include flow/eco.mk

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------
ci:
	bash scripts/ci_checks.sh

# Every stage to GDS, the hand-off views, the whole sign-off in both workloads
# and the project's own scripts on the final netlist. It takes hours.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/nsu $(BUILD)/signoff
