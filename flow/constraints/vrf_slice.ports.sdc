# vrf_slice port budgets, the same in both modes

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port meets a register in the top or in the mask partition within one
# cycle, so a budget is the part of the 1111 ps cycle spent outside the
# slice. A control port comes from a register in the west strip over about
# 250 um of channel (550 ps). Permute operands and results, load taps and
# the parity flag cross a wire cycle to or from the die centre over about
# 100 um of spine (650 ps). Byte enables and compare bits cross a wire cycle
# to or from the mask partition, whose register sits at its pin, over the
# whole channel (800 ps, which leaves 281 ps inside). The ring gives each of
# two neighbouring nodes 2000 ps of its 5000 ps cycle and the route between
# them the rest.
set far 550
set spine 650
set channel 800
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

# configuration ring; only the ring node reads the slice number
set ring_inputs [get_ports {ring_in* ring_rst_n ring_hs_rst_n slice_id*}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]
