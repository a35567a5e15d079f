# vrf_slice, functional mode

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Functional mode: scan shift is off, so every register takes its D input.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc

# The register-file macro has a typical view only, so it takes a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

source flow/constraints/vrf_slice.ports.sdc
