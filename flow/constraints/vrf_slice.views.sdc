# vrf_slice, clocks for the timing views of the top level

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# The views serve the top's functional mode, where scan_en is held low, so
# the scan inputs get no arcs.
set_case_analysis 0 [get_ports scan_en]

# No driving cell, margin or derate: the top applies its own to the model's
# arcs, and a driving cell here would be counted into every one of them.
