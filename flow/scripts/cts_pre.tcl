# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, the average of its layers.
# The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# The builder would put the register-file macros on a tree of their own and
# balance it poorly against the flops' tree, so their clock pins leave the
# clock nets here and cts_post.tcl hangs them on the register tree.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend ::macro_clock_pins $iterm $net
                $iterm disconnect
            }
        }
    }
}
puts "cts_pre: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins off the clock nets"
