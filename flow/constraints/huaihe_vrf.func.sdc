# huaihe_vrf, functional mode

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Functional mode: scan shift is off, so every register takes its D input.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc

source flow/constraints/huaihe_vrf.ports.sdc

# scan ports
#
# With scan_en low the scan inputs reach no timing check, so their shift
# budget times nothing here. A scan output still follows the last register
# of its chain. It carries no functional data, so it gets the budget of the
# other west-edge outputs, which leaves no endpoint unconstrained.
set scan_budget 2500
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max $scan_budget [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max 2000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]
