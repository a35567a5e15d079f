# Fewer M7 straps over the spine, after the power grid is built
#
# Every M7 strap stands on a column of stacked vias from the M2 rails,
# which blocks M3 and M5 beneath it as well. Over the spine that cost a
# fifth of the vertical tracks, where the load-return bus and the
# crossbar's inputs need all of them (global routing overflowed there by
# about a tenth). The spine's cells draw little current, so only every
# third strap pair stays there, with its vias. Their worst drop then rises
# from 6 to 11 mV, still below the slices'. The slices and the west column
# keep the full grid.

source $::env(TOP_PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::plan_spine spine_x0 - spine_x1
set spine_x0 [expr {round(($spine_x0 + 1.0) * $dbu)}]
set spine_x1 [expr {round(($spine_x1 - 1.0) * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]

# straps inside the spine, west to east, each a pair of one VDD and one VSS
set straps {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]
                && [$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} {
                lappend straps [list [$box xMin] $box]
            }
        }
    }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 6} {
    error "after_pdn: only [llength $straps] M7 straps over the spine"
}

set removed {}
for {set index 0} {$index < [llength $straps]} {incr index} {
    if {($index / 2) % 3 == 0} {
        continue
    }
    lappend removed [lindex $straps $index 1]
}

# Each removed strap goes with every shape of its column: the vias down to
# M2 and up to M8, and the landing pads between them.
set columns [lmap box $removed {list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]
set shapes 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
            if {$layer in {M1 M2 M8 M9}} {
                continue
            }
            foreach column $columns {
                lassign $column x0 x1 y0 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    odb::dbSBox_destroy $box
                    incr shapes
                    break
                }
            }
        }
    }
}
puts "after_pdn: [llength $removed] of [llength $straps] M7 straps over the spine removed, $shapes shapes in all"
