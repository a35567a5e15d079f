# huaihe_vrf, implementation constraints for both modes

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

source flow/constraints/common.sdc

source flow/constraints/huaihe_vrf.ports.sdc

# scan
#
# scan_en is left free, unlike in the sign-off modes, and the flow times the
# shift paths beside the functional ones and repairs their hold. Shift paths
# then get the functional period for setup, which a hop from one flop to the
# next meets easily. The scan inputs get the budget of the issue link on the
# same edge, because the shift budget is longer than this period. Scan
# outputs get their functional budgets.
set scan_budget 500
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max $scan_budget [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max 2000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# No timing from scan_en, because it changes only between shift and capture
# with the clocks slow, and both sign-off modes hold it constant. Timed, its
# paths into some 4,000 SE pins would be padded with hold buffers.
set_input_delay {*}$core 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]
