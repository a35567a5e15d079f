# huaihe_vrf, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en held high in shift mode
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common.sdc

source flow/constraints/huaihe_vrf.ports.sdc

# scan ports, sorted by clock in the port budgets
set scan_budget 2500
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max $scan_budget [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max $scan_budget [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]
