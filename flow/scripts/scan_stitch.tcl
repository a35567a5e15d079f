# Scan chains by location, before pin placement

set block [ord::get_db_block]
set max_length 600
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Snake through bands of rows
proc scan_snake {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# flops of each clock, grouped by the clock gate or port that drives them
#
# Flops behind one gate share most of their clock path and keep together,
# because a shift hop between two gate branches loses about 25 ps of hold
# to the derates.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}
set domains {}
set sorted {}
foreach {clock count} $::env(SCAN_CHAINS) {
    set groups {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $scan_flops [$inst getName]]} continue
        if {[dict exists $sorted [$inst getName]]} {
            error "scan_stitch: [$inst getName] is clocked by two clocks"
        }
        dict set sorted [$inst getName] $clock
        set source [[[$inst findITerm CLK] getNet] getFirstOutput]
        set gate [expr {$source eq "NULL" ? "" : [[$source getInst] getName]}]
        set box [$inst getBBox]
        dict lappend groups $gate [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set domains $clock $groups
}
if {[dict size $sorted] != [dict size $scan_flops]} {
    error "scan_stitch: [expr {[dict size $scan_flops] - [dict size $sorted]}] scan flops have no clock of SCAN_CHAINS"
}

# chain order
#
# Each group is entered at whichever end of its snake lies nearer the last
# flop, starting from the group nearest the die's origin.
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    set snakes [lmap group [dict values [dict get $domains $clock]] {scan_snake $group $band}]
    set order {}
    set here [list origin 0 0]
    while {[llength $snakes]} {
        set best 0
        set best_distance inf
        set reverse 0
        for {set i 0} {$i < [llength $snakes]} {incr i} {
            set snake [lindex $snakes $i]
            foreach end {0 1} {
                set d [scan_distance $here [lindex $snake [expr {$end ? "end" : 0}]]]
                if {$d < $best_distance} {
                    set best $i
                    set best_distance $d
                    set reverse $end
                }
            }
        }
        set snake [lindex $snakes $best]
        if {$reverse} {
            set snake [lreverse $snake]
        }
        lappend order {*}[lmap flop $snake {lindex $flop 0}]
        set here [lindex $snake end]
        set snakes [lreplace $snakes $best $best]
    }
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [list $clock [lrange $order $first $last]]
    }
}

# A synchronizer's first stage is followed straight by its second stage, so
# no chain ends on it and no other register samples it.
set second_stage {}
foreach name [dict keys $sorted] {
    if {![regexp {^(.*)\.meta\$} $name -> prefix]} continue
    foreach other [dict keys $sorted] {
        if {$other ne $name && [string first "$prefix." $other] == 0} {
            dict set second_stage [dict get $scan_flops $name] [dict get $scan_flops $other]
        }
    }
}
set followers [dict values $second_stage]
set stitched {}
foreach chain $chains {
    lassign $chain clock order
    set kept {}
    foreach inst $order {
        if {$inst in $followers} continue
        lappend kept $inst
        if {[dict exists $second_stage $inst]} {
            lappend kept [dict get $second_stage $inst]
        }
    }
    lappend stitched [list $clock $kept]
}

# connections
set index 0
set json_chains {}
foreach chain $stitched {
    lassign $chain clock order
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "scan_stitch: no scan ports for chain $index"
    }
    if {[llength $order] > $max_length} {
        utl::warn FLW 901 "scan chain $index holds [llength $order] flops, above the $max_length of the specification"
    }

    set net [$port_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getId]"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low. Its tie cell goes, with any buffer between,
    # and the last flop drives the port.
    set tied [$port_out getNet]
    $port_out disconnect
    while {$tied ne "NULL"} {
        set loads [llength [lsearch -all -exact [lmap iterm [$tied getITerms] {$iterm getIoType}] INPUT]]
        if {$loads || [llength [$tied getBTerms]]} break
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
    $port_out connect $net

    set names [lmap inst $order {format {"%s"} [string map {\\ {}} [$inst getName]]}]
    lappend json_chains [format "    {\"chain\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\n     \"flops\": \[\n      %s\n     \]}" \
        $index $clock $index $index [join $names ",\n      "]]
    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
    incr index
}
set inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in?*}]]
if {$index != $inputs} {
    error "scan_stitch: $index chains for $inputs scan inputs"
}

file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "{\"design\": \"[$block getName]\", \"cell_output\": \"QN\", \"chains\": \[\n[join $json_chains ",\n"]\n\]}"
close $out
