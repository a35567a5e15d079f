# vrf_slice after global routing: setup once more

# Setup repair with the settled clock tree, because hold repair can pad port
# inputs for a clock detour that the incremental pass later straightens.
# Sizing and threshold swaps only, to keep the hold buffers.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -sequence vt_swap,sizeup,swap -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
