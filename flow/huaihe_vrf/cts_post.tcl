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

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
