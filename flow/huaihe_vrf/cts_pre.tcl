# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, the average of its
# layers. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Our own trunk and branches for clk, down to a tap for each register
# group. The builder then makes only the trees below the taps and below
# the clock gates, so the nets that it may buffer are passed to it in
# CTS_ARGS, which the flow reads after this script. ring_clk keeps the
# builder's own tree.
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_nets [clock_tree::build clk]
foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk"} {
        foreach source [get_property $clock sources] {
            set port [[ord::get_db_block] findBTerm [get_full_name $source]]
            lappend clock_nets [[$port getNet] getName]
        }
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]

# Clock buffers stay LVT. The builder's long-wire repair on ring_clk took
# SLVT buffers otherwise, so the other flavours are barred until the tree
# is built.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
