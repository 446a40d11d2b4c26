# ==============================================================================
# c95.sed : control mutant, port_open stuck at 1 in the grant
# ==============================================================================
4s/^module nsu_router_rx$/module nsu_router_rx_mutant/
72s/grant = started & port_open & /grant = started \& 1'b1 \& /
