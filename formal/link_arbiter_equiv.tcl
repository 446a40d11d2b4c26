# ==============================================================================
# link_arbiter_equiv.tcl : mutated link arbiter against the original
# ==============================================================================
set source $::env(FORMAL_SRC)

# ---- Both modules ------------------------------------------------------------
yosys read_slang rtl/nsu_pkg.sv rtl/nsu_link_select.sv \
  $source/nsu_link_arbiter_gold.sv $source/nsu_link_arbiter_mutant.sv \
  --top nsu_link_arbiter_gold --top nsu_link_arbiter_mutant
yosys setattr -mod -unset top
yosys proc
yosys flatten
yosys opt_clean
yosys rename nsu_link_arbiter_gold gold
yosys rename nsu_link_arbiter_mutant gate

# ---- Equivalence -------------------------------------------------------------
# Registers and nets are matched by name. equiv_simple looks one cycle back,
# which a mutant that only differs while the init sweep runs needs, since no
# walker read can be in flight in the cycle after a sweep cycle or a reset.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys equiv_induct
yosys equiv_status -assert
