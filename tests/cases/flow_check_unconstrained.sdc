# A vrf_slice constraint file with clocks but no port delays, which leaves
# every output unconstrained; the flow check must reject it.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
