# After the clock tree: constraints again, balance report, timing repair

# The port budgets count from the mean clock arrival, which the tree now
# gives, so the constraints are read again. The flow has unset SDC_FILE by
# now, so the path comes under a name of its own.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency at the top's registers beside the partitions' registers, whose
# share inside each partition comes from its Liberty view
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# Every input port needs some 50 ps of hold at the fast corner: the 5%
# derates on the 480 ps clock paths to the budgets' reference register and
# to the capturing one, with no reconvergence credit between the two. In
# BUFx2 that took 2,500 buffers at the load-return bus's entry alone, so
# hold repair may use the kit's delay cells, which the platform's list bars.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
