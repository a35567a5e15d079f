# vrf_slice spine pins, after the pin placer and ahead of global placement

# The pin placer packs pins on every second track next to the logic they
# serve, and with the whole east edge open to them it still put 52 spine
# pins in 5 um. The spine pins are dealt out evenly instead, over the M4
# tracks of the core's height in the order of their cells' height, so the
# top's spine meets them at half that density or less.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set spine {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(perm_|ld_data|perr$)} [$bterm getName]]} continue
    set sum 0.0
    set count 0
    foreach iterm [[$bterm getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set sum [expr {$sum + $y}]
        incr count
    }
    if {!$count} {
        error "slice_pins: spine pin [$bterm getName] reaches no cell"
    }
    lappend spine [list [$bterm getName] [expr {$sum / $count}]]
}
set spine [lsort -real -index 1 $spine]

set layer [[ord::get_db_tech] findLayer M4]
set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y >= [$core yMin] && $y <= [$core yMax]} {
        lappend tracks $y
    }
}
if {[llength $tracks] < 2 * [llength $spine]} {
    error "slice_pins: [llength $spine] spine pins on [llength $tracks] M4 tracks"
}

set dbu [$block getDbUnitsPerMicron]
set x [expr {[$die xMax] / double($dbu)}]
set step [expr {double([llength $tracks] - 1) / ([llength $spine] - 1)}]
set index 0
foreach pin $spine {
    set y [lindex $tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name [lindex $pin 0] -layer M4 -location [list $x [expr {$y / double($dbu)}]] \
        -force_to_die_boundary
    incr index
}
puts "slice_pins: [llength $spine] spine pins on M4, one in [format %.1f $step] tracks"
