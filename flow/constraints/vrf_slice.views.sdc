# vrf_slice, clocks for the timing views of the top level

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# scan_en held low, as in the functional mode of the top. The scan inputs
# get no arcs.
set_case_analysis 0 [get_ports scan_en]

# No driving cell, margin or derate here, because the top applies its own
# to the model arcs. A driving cell here would be counted into each arc.
