# vrf_mask, implementation constraints for both modes

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

source flow/constraints/common.sdc

# Repair splits every net of more than 24 loads. Without a limit the scan
# enable tree kept leaves of 75 flops, whose routed slew passed 320 ps.
set_max_fanout 24 [current_design]

source flow/constraints/vrf_mask.ports.sdc

# scan
#
# Unlike the sign-off modes, scan_en is left free, so the flow times every
# shift path beside the functional ones and repairs its hold. Shift paths
# then have the functional period for setup, which costs nothing on a hop
# from one flop to the next. The scan ports get the budget of a port to the
# west strip, because the shift budget is longer than this period.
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
