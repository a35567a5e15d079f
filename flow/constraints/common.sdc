# Shared by all levels and modes, in ps and fF

# margins, on the clocks that the mode file has made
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

# Core to ring bounded to one core cycle, because the held word must settle
# before the synchronized request samples it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core bounded to one core cycle, because the held word must settle
# before the synchronized request samples it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from core to ring, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from ring to core, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
