# Shared by every level and mode, in ps and fF. A mode file sources it after
# making its clocks and setting scan_en.

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clk and ring_clk crossings
#
# The two clocks are asynchronous and meet only in the toggle handshakes,
# where the destination samples the held word two synchronizer stages after
# the request. Bounding every crossing wire to one core cycle keeps the word
# settled before the request that samples it.

# Core to ring crossings: one core cycle, whatever the clock latencies.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core crossings: one core cycle, whatever the clock latencies.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring crossings: the clocks have no phase relation, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core crossings: the clocks have no phase relation, so no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
