# huaihe_vrf port budgets, the same in both modes

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# issue link, west edge
set issue_inputs [get_ports {iss_valid iss_uop*}]
set_input_delay {*}$core -max 500 $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max 450 [get_ports iss_ready]
set_output_delay {*}$core -min 0 [get_ports iss_ready]

# scalar result and completion, west edge
set result_outputs [get_ports {scl_* cmp_*}]
set_output_delay {*}$core -max 450 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# load-return bus, in on the south edge and out on the north edge
set_input_delay {*}$core -max 450 [get_ports ldi_*]
set_input_delay {*}$core -min 0 [get_ports ldi_*]
set_output_delay {*}$core -max 550 [get_ports ldo_*]
set_output_delay {*}$core -min 0 [get_ports ldo_*]

# configuration ring, west edge
set_input_delay {*}$ring -max 2000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan chains
#
# The top has chains 0 to 7, the mask partition 8 to 14 and the slices 15 to
# 46, eight each. The last chain of each level holds its ring_clk registers.
set ring_chains {7 14 22 30 38 46}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# resets

# rst_n feeds only a two-flop synchronizer. The wire is bounded to one core
# cycle to keep it short.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, because it is asynchronous to clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n feeds only a two-flop synchronizer. The wire is bounded to one
# core cycle to keep it short.
set_max_delay 1111 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n, because it is asynchronous to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]
