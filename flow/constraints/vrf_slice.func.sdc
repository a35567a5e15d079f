# vrf_slice, functional mode

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# scan_en held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc

# 10% derate on the register-file macro, because it has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

source flow/constraints/vrf_slice.ports.sdc

# scan ports, chain 7 on ring_clk
#
# The scan flop Liberty checks SI whatever SE holds, and a scan output
# still follows the last flop of its chain. Both are timed in this mode with
# the budget of a control port to the west strip.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $far $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ring -max $far [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $far $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max $far [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
