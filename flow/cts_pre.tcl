# ==============================================================================
# cts_pre.tcl : SRAM clock pins and clock wire estimate before the tree
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# before the registers, which costs hold buffers on every SRAM input. The
# SRAM clock pins leave their group clock net here and join the register
# trees once they are built.
foreach macro [nsu::macros *] {
  set clock [$macro findITerm clk]
  set net [$clock getNet]
  $clock disconnect
  utl::info FLW 920 "[$macro getName]/clk off [$net getName] for the tree"
}

# ------------------------------------------------------------------------------
# Fabric test clock
# ------------------------------------------------------------------------------
# With test_mode free, clk also reaches the fabric registers through the
# static test mux, and the tree builder then balances every core register
# against that path, which runs through two trees in a row. The mux arc from
# gclk[0] is cut while the trees are built, so that the fabric tree belongs to
# fab_clk alone. Once built, the mux input joins the root of gclk[0].
set_disable_timing -from A1 -to Y [get_cells u_test_clocks.u_fab_mux.u_mux]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, where the tree is routed
# on M5 and above at 19.
set_wire_rc -clock -layer M5
