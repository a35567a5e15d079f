# Scan chains of the top's own flops, after global placement and before pin
# placement
#
# SCAN_CHAINS gives each clock and its number of chains, in the order of the
# scan ports from scan_in[0]. The flops behind one clock gate stay together
# in a snake through their own rows, because a shift hop between two
# branches of the tree loses hold slack to the derates. A group that has
# flops both in the west column and in the spine is split in two, or its
# snake would cross the channel's mouth twice in every band of rows. The
# groups follow each other by distance, starting at the west edge where the
# scan ports are, and each clock's order is cut into chains of equal
# length. The scan ports above the top's own chains belong to the
# partitions and pass straight through, which is checked here.
# SCAN_CHAIN_FILE receives the order, from scan_in to scan_out.

source $::env(TOP_PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set longest 600
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]

proc flop_centre {inst} {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake through bands of rows, each flop given as {inst x y}
proc snake {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# scan flops by clock, grouped by the gate or port that drives their clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}
lassign $::plan_spine spine_x0 - spine_x1
set spine_x0 [expr {round($spine_x0 * $dbu)}]
set spine_x1 [expr {round($spine_x1 * $dbu)}]
set clock_of {}
set domains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    set groups {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {![dict exists $scan_flops $name]} {
            continue
        }
        if {[dict exists $clock_of $name]} {
            error "scan_stitch: $name is clocked by [dict get $clock_of $name] and $clock"
        }
        dict set clock_of $name $clock
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        set gate [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        set flop [flop_centre $inst]
        set side [expr {[lindex $flop 1] >= $spine_x0 && [lindex $flop 1] <= $spine_x1 ? "spine" : "west"}]
        dict lappend groups [list $gate $side] $flop
    }
    dict set domains $clock $groups
}
if {[dict size $clock_of] != [dict size $scan_flops]} {
    error "scan_stitch: [expr {[dict size $scan_flops] - [dict size $clock_of]}] scan flops have no clock of SCAN_CHAINS"
}

# chain order
set die [$block getDieArea]
set entry [list west [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]]
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    set snakes [lmap group [dict values [dict get $domains $clock]] {snake $group $band}]
    set order {}
    set here $entry
    while {[llength $snakes]} {
        set best 0
        set best_distance inf
        set reverse 0
        for {set i 0} {$i < [llength $snakes]} {incr i} {
            foreach end {0 end} {
                set d [distance $here [lindex $snakes $i $end]]
                if {$d < $best_distance} {
                    set best $i
                    set best_distance $d
                    set reverse [expr {$end eq "end"}]
                }
            }
        }
        set next [lindex $snakes $best]
        if {$reverse} {
            set next [lreverse $next]
        }
        lappend order {*}[lmap flop $next {lindex $flop 0}]
        set here [lindex $next end]
        set snakes [lreplace $snakes $best $best]
    }
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [list $clock [lrange $order $first $last]]
    }
}

# Each synchronizer's second stage follows its first stage straight, so no
# chain ends on a first stage and the shift hop into a second stage stays
# within one synchronizer.
set second_stage {}
foreach name [dict keys $clock_of] {
    if {![regexp {^(.*)\.meta\$} $name -> prefix]} {
        continue
    }
    set found 0
    foreach other [dict keys $clock_of] {
        if {$other ne $name && [string first "$prefix." $other] == 0} {
            dict set second_stage [dict get $scan_flops $name] [dict get $scan_flops $other]
            incr found
        }
    }
    if {$found != 1} {
        error "scan_stitch: synchronizer $prefix has $found second stages"
    }
}
set followers [dict values $second_stage]
set ordered {}
foreach chain $chains {
    lassign $chain clock order
    set kept {}
    foreach inst $order {
        if {$inst in $followers} {
            continue
        }
        lappend kept $inst
        if {[dict exists $second_stage $inst]} {
            lappend kept [dict get $second_stage $inst]
        }
    }
    lappend ordered [list $clock $kept]
}

# connections
set index 0
set written {}
foreach chain $ordered {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no scan ports for chain $index"
    }
    if {[llength $order] > $longest} {
        error "scan_stitch: chain $index holds [llength $order] flops, more than $longest"
    }
    if {[dict exists $second_stage [lindex $order end]]} {
        error "scan_stitch: chain $index ends on a synchronizer's first stage"
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getId]"]
            $output connect $net
        }
    }

    # The RTL ties the top's scan outputs low. The tie cell goes once no
    # other output uses it, with any buffer between, and the last flop
    # drives the port.
    set tied [$scan_out getNet]
    $scan_out disconnect
    while {$tied ne "NULL"} {
        set loads [llength [lsearch -all -exact [lmap iterm [$tied getITerms] {$iterm getIoType}] INPUT]]
        if {$loads || [llength [$tied getBTerms]]} {
            break
        }
        set driver [$tied getFirstOutput]
        set next NULL
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$cell findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                error "scan_stitch: scan_out\[$index\] is driven by [$cell getName] ($master), not a tie cell"
            }
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $tied
        set tied $next
    }
    $scan_out connect $net

    set names [lmap inst $order {format {"%s"} [string map {\\ {}} [$inst getName]]}]
    lappend written [format "    {\"chain\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\n     \"flops\": \[\n      %s\n     \]}" \
        $index $clock $index $index [join $names ",\n      "]]
    set box [[lindex $order 0] getBBox]
    puts [format "scan_stitch: chain %d on %s, %d flops, first at (%.1f, %.1f)" $index $clock [llength $order] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr index
}

# pass-through ports: each joins the same port of one partition
set through 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> side bit] || $bit < $index} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: [$bterm getName] is not connected"
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match "scan_$side\\\[*" [[$iterm getMTerm] getName]]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $pins] != 1 || [llength [$net getITerms]] != 1} {
        error "scan_stitch: [$bterm getName] does not pass straight to one partition pin ($pins)"
    }
    incr through
}
set scan_inputs [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
if {$through != 2 * ($scan_inputs - $index)} {
    error "scan_stitch: $through pass-through scan ports for [expr {$scan_inputs - $index}] partition chains"
}
puts "scan_stitch: $through scan ports pass through to the partitions"

file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "{\"design\": \"[$block getName]\", \"cell_output\": \"QN\", \"chains\": \[\n[join $written ",\n"]\n\]}"
close $out
