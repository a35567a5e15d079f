# vrf_slice after the clock tree: registers onto leaves, then cts_post.tcl

# A register that forms a cluster of its own is left on the branch net above
# the leaves, one buffer short of the others, and is clocked well before the
# mean. Each such register moves to the nearest leaf buffer of its branch.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend registers $iterm
        } elseif {[string match clkbuf_* [$inst getName]]} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    if {![llength $leaves]} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        set distance inf
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$d < $distance} {
                set distance $d
                set nearest $leaf
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts [format "slice_cts_post: %s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
            [$net getName] [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
        incr moved
    }
}
puts "slice_cts_post: $moved registers moved from branch nets to leaves"

source flow/scripts/cts_post.tcl
