# vrf_slice port budgets, the same in both modes

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Budgets, the part of the cycle spent outside the slice
#
# A control port comes from a west strip register over about 250 um of channel.
set far 550
# Permute, load and parity ports cross about 100 um of spine in a wire cycle.
set spine 650
# Mask ports cross the whole channel in a wire cycle, leaving 281 ps inside.
set channel 800
# The ring gives each of two neighbouring nodes 2000 ps of its 5000 ps cycle.
set ring_budget 3000

# scheduler, reset tree and read commands from the west strip
set far_inputs [get_ports {rst_n hs_rst_n rd_en* rd_row* opr_* ex_* kill ld_take ld_wr ld_vd*}]
set_input_delay {*}$core -max $far $far_inputs
set_input_delay {*}$core -min 0 $far_inputs

# control copy status to the west strip
set_output_delay {*}$core -max $far [get_ports ring_loaded]
set_output_delay {*}$core -min 0 [get_ports ring_loaded]

# crossbar results and load taps from the spine
set spine_inputs [get_ports {perm_res* ld_data*}]
set_input_delay {*}$core -max $spine $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

# permute operands and parity flag to the spine
set spine_outputs [get_ports {perm_data* perm_idx* perr}]
set_output_delay {*}$core -max $spine $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# byte enables from the mask partition
set_input_delay {*}$core -max $channel [get_ports be*]
set_input_delay {*}$core -min 0 [get_ports be*]

# compare bits to the mask partition
set_output_delay {*}$core -max $channel [get_ports cmp_bits*]
set_output_delay {*}$core -min 0 [get_ports cmp_bits*]

# configuration ring and slice number, read by the ring node
set ring_inputs [get_ports {ring_in* ring_rst_n ring_hs_rst_n slice_id*}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]
