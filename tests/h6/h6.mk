# ==============================================================================
# h6.mk : directed RTL cases of the hazard rules and lists
# ==============================================================================
H6_DIR     ?= build/h6
H6_CASES   ?= depart-candidate depart-center departed-dirty incell-offsets \
              reference-prompt reference-held move-stream bank-stream overlap \
              same-cell-release center-move hold-boundary grid-edge \
              move-stream-dense move-stream-bank position-stream list-rate \
              overflow-settle overflow-room seed-release
H6_TIMEOUT ?= 600

# Known misses, which must fail. The target stops if one of them passes.
H6_KNOWN   ?=

H6_RTL     := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
H6_SOURCES := $(H6_RTL) $(wildcard models/*.v) tb/nsu_model.sv tb/nsu_tb.sv tb/nsu_tb_cases.svh tb/nsu_tb_h6.svh \
              tests/h6/h6_probes.svh

.PHONY: h6-cases

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------
# The sign-off testbench is built as it stands, with NSU_H6_PROBES defined to
# add the internal monitors and the four traced cases. Sign-off builds it
# without the define, so its runs read the ports only.
#
# The C++ is compiled at -O0. At -O1 the largest generated file takes about
# an hour to compile, against about two minutes at -O0, and the cases run
# for seconds either way.
$(H6_DIR)/simv: $(H6_SOURCES) $(SIM_CELLS)
	mkdir -p $(H6_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module nsu_tb --timescale 1ns/1ps -Itb -Itests/h6 +define+NSU_H6_PROBES \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(H6_DIR)/obj -o $(abspath $@) \
	  tb/nsu_model.sv tb/nsu_tb.sv $(H6_RTL) $(wildcard models/*.v) $(SIM_CELLS) \
	  > $(H6_DIR)/build.log 2>&1 || { tail -20 $(H6_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
h6-cases: $(H6_DIR)/simv
	bash tests/h6/run_cases.sh $(H6_DIR) "$(H6_CASES)" "$(H6_KNOWN)" $(H6_TIMEOUT)
