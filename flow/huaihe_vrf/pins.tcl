# Pin sides of huaihe_vrf

source $::env(TOP_PLAN_TCL)

lassign $::plan_spine spine_x0 spine_y0 spine_x1 spine_y1

# West edge: issue, scalar and completion links, ring, clocks, resets, scan
set west [get_ports {iss_* scl_* cmp_* ring_* clk rst_n scan_*}]
set_io_pin_constraint -region left:* -pin_names $west

# Load-return bus under the spine, in on the south edge and out on the north
# edge, on M5 and M7
set span "[format %.3f $spine_x0]-[format %.3f $spine_x1]"
set_io_pin_constraint -region bottom:$span -pin_names [get_ports ldi_*]
set_io_pin_constraint -region top:$span -pin_names [get_ports ldo_*]

set constrained [expr { [llength $west] + [llength [get_ports {ldi_* ldo_*}]] }]
set total [llength [concat [all_inputs] [all_outputs]]]
if { $constrained != $total } {
  error "pin sides cover $constrained of $total ports"
}
