# vrf_slice after global routing: setup once more

# The router's first pass took one clock branch on a detour that the
# incremental pass after repair straightened, so the port registers on its
# leaves read 75 ps later during hold repair than afterwards. Their inputs
# were then padded for the detour, which left two byte-enable registers
# 2 ps short of setup. A setup pass with the settled clock takes that back
# by sizing and threshold swaps only, so no hold buffer is removed.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -sequence vt_swap,sizeup,swap -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
