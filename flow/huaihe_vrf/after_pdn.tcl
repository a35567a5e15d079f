# Fewer M7 straps over the spine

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

# Only every third strap pair stays over the spine. Each M7 strap stands on
# a via column that blocks M3 and M5 as well, and the load-return bus and
# crossbar inputs need those tracks. The spine cells draw little current,
# and the slices and the west column keep the full grid.
set removed {}
for {set index 0} {$index < [llength $straps]} {incr index} {
    if {($index / 2) % 3 == 0} {
        continue
    }
    lappend removed [lindex $straps $index 1]
}

# Removed straps take their via columns down to M2 and up to M8, with the
# landing pads between them.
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
