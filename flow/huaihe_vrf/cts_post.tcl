# After the clock tree

unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]

# Buffers at the partition pins of ring_clk, because the builder tree
# reaches them over long wires with a slew that the views do not allow for.
foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk"} {
        clock_tree::pin_buffers [get_name $clock] BUFx4_ASAP7_75t_L
    }
}

# branch balance
#
# The latest branch is a partition clock pin with the partition insertion
# delay added.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree::report built
clock_tree::balance 12e-12
clock_tree::report balanced

# Constraints again, because the port budgets count from the mean clock
# arrival of the built tree. The flow has unset SDC_FILE by now, and
# TOP_SDC carries the path.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latency and port skew
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
foreach clock [all_clocks] {
    clock_tree::port_skew [get_name $clock] [expr {0.05 * [get_property $clock period]}]
}

# setup repair
repair_timing_helper -setup
report_worst_slack -max

# hold repair
#
# Each input port needs some 50 ps of hold at the fast corner, because of
# the 5% derates on the clock paths to the reference register of the budgets
# and to the capturing one, without reconvergence credit. Only hold repair
# may use the delay cells.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set before [llength [get_cells -quiet -filter "ref_name =~ HB*" *]]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
puts "clock_tree: hold repair added [expr {[llength [get_cells -quiet -filter "ref_name =~ HB*" *]] - $before}] delay cells"

detailed_placement
check_placement -verbose
global_connect

# Estimated parasitics for the clock report
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts.estimate.spef
report_worst_slack -max
report_worst_slack -min
report_tns
