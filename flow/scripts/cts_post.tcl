# After the clock tree

set block [ord::get_db_block]

# The net at the root of a clock buffer's input, or NULL behind a clock gate
proc clock_root {inst} {
    set net [[$inst findITerm A] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Macro clock buffers
#
# Each macro gets a strong buffer at leaf depth, fed by the net that feeds
# the nearest leaf buffer of its clock, to clock it with the flops around
# it. Leaves that drive clock gates sit two levels higher and about 100 ps
# early, and are not used. The two macro clock pins load a net as much as a
# hundred flops do.
set macro_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set flops 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves [list $inst [clock_root $inst]]
    }
}
set macros {}
foreach {iterm net} $::macro_clock_pins {
    dict lappend macros [$iterm getInst] $iterm $net
}
dict for {macro pins} $macros {
    lassign $pins first root
    lassign [$first getAvgXY] found x y
    set nearest ""
    set distance inf
    foreach leaf $leaves {
        lassign $leaf inst leaf_root
        if {$leaf_root ne $root} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        error "cts_post: no leaf buffer of [$root getName] for [$macro getName]"
    }

    set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block $macro_clock_buffer clkbuf_macro_$name]
    set leaf_net [odb::dbNet_create $block clknet_macro_$name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf_net
    foreach {iterm net} $pins {
        $iterm connect $leaf_net
    }
    # The buffer sits beside the leaf, and its own net carries the clock to
    # the macro. It keeps 2 um off the macro side, because the row ends there
    # reach an M5 strap from one side only and the buffer would add drop.
    lassign [$nearest getLocation] leaf_x leaf_y
    set box [$macro getBBox]
    set away [expr {$leaf_x > ([$box xMin] + [$box xMax]) / 2 ? 2000 : -2000}]
    $buffer setLocation [expr {$leaf_x + $away}] $leaf_y
    $buffer setPlacementStatus PLACED
}
puts "cts_post: [dict size $macros] macros on the register tree"

# Constraints again, because the port budgets count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
