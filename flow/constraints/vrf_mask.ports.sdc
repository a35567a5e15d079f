# vrf_mask port budgets, the same in both modes

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Budgets, the part of the cycle spent outside the partition
#
# The west strip lies beside the partition, a register and a short route.
set near 300
# Slice ports cross the whole channel in a wire cycle, leaving 281 ps inside.
set channel 800
# The ring gives each of two neighbouring nodes 2000 ps of its 5000 ps cycle.
set ring_budget 3000

# scheduler and reset tree from the west strip
set near_inputs [get_ports {rst_n hs_rst_n mk_* kill}]
set_input_delay {*}$core -max $near $near_inputs
set_input_delay {*}$core -min 0 $near_inputs

# scalar result and control copy status to the west strip
set near_outputs [get_ports {scl_value* ring_loaded}]
set_output_delay {*}$core -max $near $near_outputs
set_output_delay {*}$core -min 0 $near_outputs

# compare bits from the slices
set_input_delay {*}$core -max $channel [get_ports cmp_in*]
set_input_delay {*}$core -min 0 [get_ports cmp_in*]

# byte enables to the slices
set_output_delay {*}$core -max $channel [get_ports be*]
set_output_delay {*}$core -min 0 [get_ports be*]

# configuration ring
set ring_inputs [get_ports {ring_in* ring_rst_n ring_hs_rst_n}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]
