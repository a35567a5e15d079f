# vrf_mask, functional mode

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Functional mode: scan shift is off, so every register takes its D input.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc

source flow/constraints/vrf_mask.ports.sdc
