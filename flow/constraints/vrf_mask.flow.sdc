# vrf_mask, implementation constraints for both modes

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

source flow/constraints/common.sdc

# Repair splits nets of more than 24 loads, because the scan enable tree
# otherwise keeps large leaves with a high routed slew.
set_max_fanout 24 [current_design]

source flow/constraints/vrf_mask.ports.sdc

# scan
#
# scan_en is left free, unlike in the sign-off modes, and the flow times the
# shift paths beside the functional ones and repairs their hold. Shift paths
# then get the functional period for setup, which a hop from one flop to the
# next meets easily. The scan ports get the budget of a port to the west
# strip, because the shift budget is longer than this period.
set_input_delay {*}$core -max $near [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -max $near $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ring -max $near [get_ports {scan_in[6]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -max $near $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max $near [get_ports {scan_out[6]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[6]}]
