# ==============================================================================
# h6.mk : directed RTL cases of hazard rule H6
# ==============================================================================
H6_DIR     ?= build/h6
H6_CASES   ?= depart-candidate depart-center departed-dirty incell-offsets \
              reference-prompt reference-held move-stream bank-stream overlap \
              same-cell-release center-move hold-boundary grid-edge
H6_TIMEOUT ?= 600

# Known misses of the frozen RTL (Oarfish-NSU Design Review, section 5, rows
# V5 and V8). These must fail, and the target stops if one of them passes.
H6_KNOWN   ?= reference-held bank-stream

H6_RTL     := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
H6_SOURCES := $(H6_RTL) $(wildcard models/*.v) tb/nsu_model.sv tb/nsu_tb.sv tb/nsu_tb_cases.svh \
              tests/h6/h6_cases.svh

.PHONY: h6-cases

# ------------------------------------------------------------------------------
# Testbench copy
# ------------------------------------------------------------------------------
# The cases are spliced into a copy of the sign-off testbench, so that the
# testbench itself and its list of tests stay as they are. The copy is
# refused unless both splices landed exactly once.
$(H6_DIR)/nsu_tb.sv: tb/nsu_tb.sv
	mkdir -p $(H6_DIR)
	sed -e '/^ *`include "nsu_tb_cases.svh"/a\  `include "h6_cases.svh"' \
	    -e '/^ *default: *fail(\$$sformatf("unknown test/i\      "h6":       run_h6();' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" -eq 2
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------
# The C++ is compiled at -O0. At -O1 the largest generated file takes about
# an hour to compile, against about two minutes at -O0, and the cases run
# for seconds either way.
$(H6_DIR)/simv: $(H6_DIR)/nsu_tb.sv $(H6_SOURCES) $(SIM_CELLS)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module nsu_tb --timescale 1ns/1ps -Itb -Itests/h6 \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(H6_DIR)/obj -o $(abspath $@) \
	  tb/nsu_model.sv $(H6_DIR)/nsu_tb.sv $(H6_RTL) $(wildcard models/*.v) $(SIM_CELLS) \
	  > $(H6_DIR)/build.log 2>&1 || { tail -20 $(H6_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
h6-cases: $(H6_DIR)/simv
	bash tests/h6/run_cases.sh $(H6_DIR) "$(H6_CASES)" "$(H6_KNOWN)" $(H6_TIMEOUT)
