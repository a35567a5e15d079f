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

# Scan chains: the top has 0 to 7, the mask partition 8 to 14 and the slices
# 15 to 46, eight each. The last chain of each level holds its ring-clock
# registers. The mode files give the budgets.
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
#
# Both resets are asynchronous at the pins and each feeds only its own
# two-flop synchronizer. A bound of one core cycle keeps their wires short.

# rst_n goes straight into its synchronizer: a bound on the wire only.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no phase relation to clk, so no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n goes straight into its synchronizer: a bound on the wire only.
set_max_delay 1111 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no phase relation to ring_clk, so no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
