# ==============================================================================
# m95.sed : sign-off mutant 95, start-delay compare inverted
# ==============================================================================
4s/^module nsu_router_rx$/module nsu_router_rx_mutant/
84s/if (delay_count == 4'(StartDelay - 1)) begin/if (!(delay_count == 4'(StartDelay - 1))) begin/
