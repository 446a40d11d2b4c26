# ==============================================================================
# formal.mk : equivalence proofs of the surviving sign-off mutants
# ==============================================================================
BUILD      ?= build
FORMAL_DIR := $(BUILD)/formal

.PHONY: formal formal-m95 formal-m102 formal-c95 formal-c102

formal: formal-m95 formal-m102 formal-c95 formal-c102

# Writes the renamed original and the mutated copy of one module into a run
# folder, and stops unless the mutation changed exactly one line besides the
# module name.
define formal_sources
	rm -rf $(FORMAL_DIR)/$(2)
	mkdir -p $(FORMAL_DIR)/$(2)/src
	sed -f formal/gold.sed rtl/$(1).sv > $(FORMAL_DIR)/$(2)/src/$(1)_gold.sv
	sed -f formal/$(2).sed rtl/$(1).sv > $(FORMAL_DIR)/$(2)/src/$(1)_mutant.sv
	test "$$(diff rtl/$(1).sv $(FORMAL_DIR)/$(2)/src/$(1)_mutant.sv | grep -c '^>')" -eq 2
endef

# ------------------------------------------------------------------------------
# Arrival buffer, mutant 95 and its control
# ------------------------------------------------------------------------------
# Inside nsu_core_link the mutant must pass and the control must fail. Alone,
# with port_open free, the mutant must fail as well.
formal-m95:
	$(call formal_sources,nsu_router_rx,m95)
	FORMAL_SRC=$(abspath $(FORMAL_DIR)/m95/src) sby -f -d $(FORMAL_DIR)/m95/context formal/router_rx.sby context
	grep -q '^PASS' $(FORMAL_DIR)/m95/context/status
	FORMAL_SRC=$(abspath $(FORMAL_DIR)/m95/src) sby -f -d $(FORMAL_DIR)/m95/module formal/router_rx.sby module; test $$? -eq 2
	grep -q '^FAIL' $(FORMAL_DIR)/m95/module/status

formal-c95:
	$(call formal_sources,nsu_router_rx,c95)
	FORMAL_SRC=$(abspath $(FORMAL_DIR)/c95/src) sby -f -d $(FORMAL_DIR)/c95/context formal/router_rx.sby context; test $$? -eq 2
	grep -q '^FAIL' $(FORMAL_DIR)/c95/context/status

# ------------------------------------------------------------------------------
# Link arbiter, mutant 102 and its control
# ------------------------------------------------------------------------------
formal-m102:
	$(call formal_sources,nsu_link_arbiter,m102)
	FORMAL_SRC=$(abspath $(FORMAL_DIR)/m102/src) yosys -q -l $(FORMAL_DIR)/m102/equiv.log \
	  -c formal/link_arbiter_equiv.tcl > /dev/null
	grep -q 'Equivalence successfully proven' $(FORMAL_DIR)/m102/equiv.log

formal-c102:
	$(call formal_sources,nsu_link_arbiter,c102)
	FORMAL_SRC=$(abspath $(FORMAL_DIR)/c102/src) yosys -q -l $(FORMAL_DIR)/c102/equiv.log \
	  -c formal/link_arbiter_equiv.tcl > /dev/null; test $$? -eq 1
	grep -q 'unproven \$$equiv cells in .equiv_status -assert' $(FORMAL_DIR)/c102/equiv.log
