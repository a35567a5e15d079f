# huaihe_vrf, functional mode

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# scan_en held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc

source flow/constraints/huaihe_vrf.ports.sdc

# scan ports
#
# The scan flops of the kit check SI whatever SE holds, and a scan output
# still follows the last register of its chain. The scan ports carry no data
# in this mode and get the budgets of the other west-edge ports.
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max 2000 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max 2000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]
