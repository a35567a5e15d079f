# After the clock tree: balance, constraints again, setup and hold repair

unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]

# The builder's tree for ring_clk reaches the partitions' pins over long
# wires (150 ps of slew at TT), which their views' internal delay does not
# allow for.
foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk"} {
        clock_tree::pin_buffers [get_name $clock] BUFx4_ASAP7_75t_L
    }
}

# branch balance
#
# Every branch of clk is padded up to the latest one, which is a
# partition's clock pin with the partition's own insertion delay added.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree::report built
clock_tree::balance 12e-12
clock_tree::report balanced

# The port budgets count from the mean clock arrival, which the tree now
# gives, so the constraints are read again. The flow has unset SDC_FILE by
# now, so the path comes under a name of its own.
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
# Every input port needs some 50 ps of hold at the fast corner: the 5%
# derates on the clock paths to the budgets' reference register and to the
# capturing one, with no reconvergence credit between the two. Hold repair
# alone may use the kit's delay cells, which the platform's list bars, and
# they are barred again after it.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set before [llength [get_cells -quiet -filter "ref_name =~ HB*" *]]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
puts "clock_tree: hold repair added [expr {[llength [get_cells -quiet -filter "ref_name =~ HB*" *]] - $before}] delay cells"

detailed_placement
check_placement -verbose
global_connect

# The estimate's parasitics let the clock report judge the tree before
# routing.
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts.estimate.spef
report_worst_slack -max
report_worst_slack -min
report_tns
