# ==============================================================================
# grt_pre.tcl : global route stage settings
# ==============================================================================
# Hold is repaired at the tree stage. At global route every hold buffer sends
# its nets through the router again, which took about 6 s an endpoint in run
# F4 (1,565 endpoints, most behind detoured clock leaves), so this stage
# repairs setup only and the hold misses of routing are left to an ECO on the
# routed database.
set ::env(HOLD_SLACK_MARGIN) -1000

# Setup is repaired here to a margin for what detailed routing takes off. Run
# F8's worst setup fell from +8.4 ps at global route to -44.8 ps on the routed
# database (a clock-gate enable, close_index[1] to _152011_/ENA), so this stage
# aims 40 ps above zero.
set ::env(SETUP_SLACK_MARGIN) 40
