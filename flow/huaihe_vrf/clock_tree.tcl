# Core clock tree of the top

namespace eval clock_tree {
    variable trunk_cell BUFx12_ASAP7_75t_L
    variable branch_cell BUFx12_ASAP7_75t_L
    variable tap_cell BUFx16f_ASAP7_75t_L
    variable pad_cell BUFx4_ASAP7_75t_L
    variable step 80.0
    variable branches {}
    variable tap_nets {}
}

proc clock_tree::um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_tree::box {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc clock_tree::centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc clock_tree::distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc clock_tree::centroid {sinks index} {
    return [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink $index}]] / [llength $sinks]}]
}

proc clock_tree::module {name} {
    regexp {^([^./]+)} $name -> first
    return $first
}

# Nearest point on a placement row
proc clock_tree::on_row {x y} {
    set best {}
    set distance 1e9
    foreach row [[ord::get_db_block] getRows] {
        lassign [box [$row getBBox]] x0 y0 x1 y1
        set rx [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
        set ry [expr {($y0 + $y1) / 2}]
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [list $rx $ry]
        }
    }
    return $best
}

# Points along a route
proc clock_tree::along {points step} {
    set result {}
    set carried 0.0
    lassign [lindex $points 0] px py
    foreach point [lrange $points 1 end] {
        lassign $point qx qy
        set length [expr {abs($qx - $px) + abs($qy - $py)}]
        set at [expr {$step - $carried}]
        while {$at < $length - 1.0} {
            set f [expr {$at / $length}]
            lappend result [list [expr {$px + $f * ($qx - $px)}] [expr {$py + $f * ($qy - $py)}]]
            set at [expr {$at + $step}]
        }
        set carried [expr {$length - ($at - $step)}]
        set px $qx
        set py $qy
    }
    lappend result [lindex $points end]
    return $result
}

# Buffer after a driver
proc clock_tree::buffer {net cell point name {loads {}}} {
    lassign [on_row {*}$point] x y
    set args [list -net $net -buffer_cell $cell -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    if {[llength $loads]} {
        lappend args -load_pins [lmap pin $loads {sta::find_pin $pin}]
    }
    set inst [get_full_name [insert_buffer {*}$args]]
    set output [[[ord::get_db_block] findInst $inst] findITerm Y]
    return [list $inst [[$output getNet] getName]]
}

proc clock_tree::chain {net points cell name {loads {}} {last {}}} {
    set index 0
    set insts {}
    foreach point $points {
        if {$last ne "" && $index == [llength $points] - 1} {
            set cell $last
        }
        lassign [buffer $net $cell $point ${name}_$index $loads] inst net
        lappend insts $inst
        set loads {}
        incr index
    }
    return [list $insts $net]
}

proc clock_tree::build {clock_port} {
    variable trunk_cell
    variable branch_cell
    variable tap_cell
    variable step
    variable branches
    variable tap_nets
    set block [ord::get_db_block]

    # die, partitions and channels
    set die [box [$block getDieArea]]
    set slices {}
    set masks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "vrf_slice"} {
            lappend slices $inst
        } elseif {$master eq "vrf_mask"} {
            lappend masks $inst
        }
    }
    if {[llength $slices] != 4 || [llength $masks] != 1} {
        error "clock_tree: expected four slices and one mask partition, found [llength $slices] and [llength $masks]"
    }
    set mask [lindex $masks 0]
    set mask_box [box [$mask getBBox]]
    set xs [lmap inst $slices {lindex [centre [box [$inst getBBox]]] 0}]
    set ys [lmap inst $slices {lindex [centre [box [$inst getBBox]]] 1}]
    set mid_x [expr {[tcl::mathop::+ {*}$xs] / 4}]
    set mid_y [expr {[tcl::mathop::+ {*}$ys] / 4}]
    set west_edge 1e9
    set west_inner 0
    set east_inner 1e9
    set south_inner 0
    set north_inner 1e9
    foreach inst $slices {
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        if {($x0 + $x1) / 2 < $mid_x} {
            set west_inner [expr {max($west_inner, $x1)}]
            set west_edge [expr {min($west_edge, $x0)}]
        } else {
            set east_inner [expr {min($east_inner, $x0)}]
        }
        if {($y0 + $y1) / 2 < $mid_y} {
            set south_inner [expr {max($south_inner, $y1)}]
        } else {
            set north_inner [expr {min($north_inner, $y0)}]
        }
    }
    set spine_x [expr {($west_inner + $east_inner) / 2}]
    set channel_y [expr {($south_inner + $north_inner) / 2}]
    set gap_x [expr {([lindex $mask_box 2] + $west_edge) / 2}]
    set hub [list $spine_x $channel_y]
    puts [format "clock_tree: die %.1f x %.1f um, spine at x %.1f, channel at y %.1f, gap at x %.1f" \
        [lindex $die 2] [lindex $die 3] $spine_x $channel_y $gap_x]

    # trunk from the port round the mask partition to the hub
    set port [$block findBTerm $clock_port]
    lassign [centre [box [[lindex [$port getBPins] 0] getBBox]]] port_x port_y
    set root [[$port getNet] getName]
    lassign $mask_box mx0 my0 mx1 my1
    set strip_x [expr {$port_x + 3.0}]
    set pass_y $port_y
    if {$port_y > $my0 - 3.0 && $port_y < $my1 + 3.0} {
        set pass_y [expr {abs($port_y - $my1) < abs($port_y - $my0) ? $my1 + 3.0 : $my0 - 3.0}]
    }
    set route [list [list $strip_x $port_y] [list $strip_x $pass_y] [list $gap_x $pass_y] \
        [list $gap_x $channel_y] $hub]
    # The last trunk buffer stops short of the hub, where the first branch
    # buffers stand.
    set points [concat [list [lindex $route 0]] [lrange [along $route $step] 0 end-1]]
    lassign [chain $root $points $trunk_cell clk_trunk] trunk hub_net
    puts [format "clock_tree: trunk of %d buffers from (%.1f, %.1f) to the hub" [llength $trunk] $port_x $port_y]

    # sinks of the hub by branch
    set groups [dict create]
    set share_pins [dict create]
    set gated {}
    set gated_nets {}
    set strip {}
    foreach iterm [[$block findNet $hub_net] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set gated [module [$inst getName]] 1
        }
    }
    foreach iterm [[$block findNet $hub_net] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [centre [box [$iterm getBBox]]] x y
        if {$master eq "vrf_slice"} {
            set group [expr {$x < $mid_x ? "slices_west" : "slices_east"}]
        } elseif {$master eq "vrf_mask"} {
            set group mask
        } elseif {[string match ICG* $master]} {
            set gated_net [[[$inst findITerm GCLK] getNet] getName]
            lappend gated_nets $gated_net
            set group [string map {/ _} $gated_net]
        } elseif {[dict exists $gated [module $name]]} {
            set group [module $name]
        } elseif {$x < $mx0} {
            set group [expr {$y < ($my0 + $my1) / 2 ? "strip_column_south" : "strip_column_north"}]
        } elseif {$y >= $my1} {
            set group strip_north
        } elseif {$y <= $my0} {
            set group strip_south
        } else {
            set group strip_gap
        }
        dict lappend groups $group [list [$iterm getName] $x $y]
    }
    # Shared branches
    #
    # Groups share branches to keep nets and buffers out of the west mouth of
    # the channel and the hub, where global routing overflows. The west groups
    # share one up to the west slice pins, and the spine groups share one
    # north and one south of the hub. The mask partition is the latest sink
    # and keeps a branch to itself.
    set west_limit [expr {($west_edge + $west_inner) / 2}]
    set west_x $gap_x
    dict for {group sinks} $groups {
        if {$group eq "slices_west"} {
            set west_x [expr {max($gap_x, [centroid $sinks 1])}]
        }
    }
    set shared [dict create \
        west [list $west_x $channel_y] \
        spine_north [list $spine_x [expr {$channel_y + 25.0}]] \
        spine_south [list $spine_x [expr {$channel_y - 25.0}]]]
    set members [dict create]
    dict for {group sinks} $groups {
        set sx [centroid $sinks 1]
        set sy [centroid $sinks 2]
        if {$group eq "mask" || $group eq "slices_east"} {
            continue
        } elseif {$sx < $west_limit} {
            set share west
        } elseif {$sy >= $channel_y} {
            set share spine_north
        } else {
            set share spine_south
        }
        dict set members $group $share
        dict lappend share_pins $share {*}[lmap sink $sinks {lindex $sink 0}]
    }
    set share_nets [dict create]
    dict for {share end} $shared {
        if {![dict exists $share_pins $share]} {
            continue
        }
        set points [concat [list $hub] [lrange [along [list $hub $end] $step] 0 end-1]]
        lassign [chain $hub_net $points $branch_cell clk_$share [dict get $share_pins $share]] insts net
        dict set share_nets $share $net
        puts [format "clock_tree: shared branch %s of %d buffers, %d sinks" $share [llength $insts] \
            [llength [dict get $share_pins $share]]]
    }

    # a branch and a tap for each group
    set branches {}
    set tap_nets {}
    dict for {group sinks} $groups {
        set pins [lmap sink $sinks {lindex $sink 0}]
        set sx [centroid $sinks 1]
        set sy [centroid $sinks 2]
        if {$group eq "mask"} {
            set sx [expr {$sx < $mx0 + 1.0 ? $sx - 2.0 : $sx + 2.0}]
        }
        if {[dict exists $members $group]} {
            set share [dict get $members $group]
            set source [dict get $share_nets $share]
            set start [list [dict get $shared $share]]
        } else {
            set source $hub_net
            set start [list $hub]
        }
        if {[string match slices_* $group]} {
            set route [concat $start [list [list $sx $channel_y]]]
        } elseif {$sx < $mx0 && $sy > $my0 - 1.0 && $sy < $my1 + 1.0} {
            # West column behind the mask partition, round its nearer corner
            set corner_y [expr {abs($sy - $my1) < abs($sy - $my0) ? $my1 + 3.0 : $my0 - 3.0}]
            set route [concat $start [list [list $gap_x [lindex $start 0 1]] [list $gap_x $corner_y] \
                [list $sx $corner_y] [list $sx $sy]]]
        } elseif {$sx < $west_limit} {
            set route [concat $start [list [list $gap_x [lindex $start 0 1]] [list $gap_x $sy] [list $sx $sy]]]
        } else {
            set route [concat $start [list [list $spine_x $sy] [list $sx $sy]]]
        }
        set points [concat [list [lindex $route 0]] [along $route $step]]
        if {[llength $points] > 1 && [distance {*}[lrange $points end-1 end]] < 5.0} {
            set points [lreplace $points end-1 end-1]
        }
        # Taps use a size the builder does not use, because it skips a net
        # that one of its own buffers drives (CTS-0105).
        lassign [chain $source $points $branch_cell clk_$group $pins $tap_cell] insts tap
        dict set branches $group [dict create pins $pins buffers $insts tap $tap tap_buffer [lindex $insts end]]
        if {[llength $pins] > 2} {
            lappend tap_nets $tap
        }
        puts [format "clock_tree: branch %-28s %4d sinks, %d buffers, tap (%.1f, %.1f)" \
            $group [llength $pins] [llength $insts] {*}[lindex $points end]]
    }

    # Gated nets
    #
    # The middle station gate has registers on both sides of the channel. It
    # drives a chain to each side that ends in a tap, and each side is
    # balanced as a branch, because one builder tree below it leaves a wide
    # spread of latencies.
    set leaf_nets {}
    foreach gated_net $gated_nets {
        set net [$block findNet $gated_net]
        set halves [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [centre [box [$iterm getBBox]]] x y
            dict lappend halves [expr {$y >= $channel_y ? "north" : "south"}] [list [$iterm getName] $x $y]
        }
        if {[dict size $halves] < 2} {
            lappend leaf_nets $gated_net
            continue
        }
        lassign [centre [box [[[$net getFirstOutput] getInst] getBBox]]] gx gy
        set group [string map {/ _} $gated_net]
        dict unset branches $group
        dict for {half sinks} $halves {
            set sx [centroid $sinks 1]
            set sy [centroid $sinks 2]
            set route [list [list $gx $gy] [list $spine_x $gy] [list $spine_x $sy] [list $sx $sy]]
            set pins [lmap sink $sinks {lindex $sink 0}]
            lassign [chain $gated_net [along $route $step] $branch_cell clk_${group}_$half $pins $tap_cell] insts tap
            dict set branches ${group}_$half [dict create pins $pins buffers $insts tap $tap tap_buffer [lindex $insts end]]
            lappend leaf_nets $tap
            puts [format "clock_tree: gate %s, %s side %4d sinks, %d buffers" $gated_net $half [llength $pins] [llength $insts]]
        }
    }
    return [concat $tap_nets $leaf_nets]
}

# Clock sinks below a net, without the builder's dummy loads
proc clock_tree::sinks {net_name} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [$block findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend output [$other getNet]
                }
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|ICG|INV)} $master]} {
                lappend found [$iterm getName]
            } elseif {[llength $output] == 1} {
                lappend nets [lindex $output 0]
            }
        }
    }
    return $found
}

# Partition insertion delay at SS, midway between shortest and longest path
proc clock_tree::internal {master port} {
    foreach path $::env(SLOW_LIB_FILES) {
        if {[file extension $path] eq ".gz" || ![file isfile $path]} {
            continue
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![regexp "cell *\\(\"?$master\"?\\)" $text]} {
            continue
        }
        set start [string first "pin(\"$port\")" $text]
        if {$start < 0} {
            set start [string first "pin($port)" $text]
        }
        set text [string range $text $start end]
        set values {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set pattern [string map [list KIND $kind] {KIND;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)"}]
            if {![regexp $pattern $text -> value]} {
                error "clock_tree: no $kind for $master/$port in $path"
            }
            lappend values $value
        }
        return [expr {[tcl::mathop::+ {*}$values] / 2e12}]
    }
    error "clock_tree: no slow Liberty view of $master"
}

proc clock_tree::arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "clock_tree: no clock arrival at $pin_name"
    }
    set time [$path arrival]
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        set time [expr {$time + [internal [$master getName] [[$iterm getMTerm] getName]]}]
    }
    return $time
}

# Branch latencies with partition insertion delay
proc clock_tree::latencies {} {
    variable branches
    sta::find_timing
    set result {}
    dict for {group branch} $branches {
        set times [lmap pin [sinks [dict get $branch tap]] {arrival $pin}]
        dict set result $group [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    return $result
}

proc clock_tree::report {title} {
    dict for {group figures} [latencies] {
        lassign $figures mean low high count
        puts [format "clock_tree: %s %-24s %4d sinks, mean %5.1f ps, %5.1f to %5.1f ps" \
            $title $group $count [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}]]
    }
}

# Branch balance
#
# Pads go just ahead of the tap buffer of each branch. The first pad of a
# branch measures the delay that one pad adds there.
proc clock_tree::balance {tolerance} {
    variable branches
    variable pad_cell
    set block [ord::get_db_block]
    set figures [latencies]
    set target 0
    dict for {group figure} $figures {
        set target [expr {max($target, [lindex $figure 0])}]
    }
    set worth [dict create]
    set pending [dict create]
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        dict for {group figure} $figures {
            set short [expr {$target - [lindex $figure 0]}]
            if {$short <= $tolerance} {
                continue
            }
            if {![dict exists $worth $group]} {
                set count 1
            } else {
                set count [expr {max(1, int($short / [dict get $worth $group]))}]
            }
            set tap_buffer [$block findInst [dict get $branches $group tap_buffer]]
            set input [[[$tap_buffer findITerm A] getNet] getName]
            set location [lmap value [$tap_buffer getLocation] {um $value}]
            # The pad takes the tap alone, because the net ahead of a tap can
            # also feed another branch (as the output of a split gate does).
            for {set index 0} {$index < $count} {incr index} {
                set tap_pin [[$tap_buffer findITerm A] getName]
                set input [[[$tap_buffer findITerm A] getNet] getName]
                set inst [lindex [buffer $input $pad_cell $location clk_${group}_pad [list $tap_pin]] 0]
                dict set branches $group buffers [concat [dict get $branches $group buffers] $inst]
                incr added
            }
            dict set pending $group [list [lindex $figure 0] $count]
            set changed 1
        }
        if {!$changed} {
            break
        }
        # Legalize stacked pads
        detailed_placement
        estimate_parasitics -placement
        set figures [latencies]
        dict for {group before} $pending {
            lassign $before time count
            if {![dict exists $worth $group]} {
                dict set worth $group [expr {max(5e-12, ([lindex [dict get $figures $group] 0] - $time) / $count)}]
            }
        }
        set pending [dict create]
    }
    puts [format "clock_tree: %d pad buffers, target %.1f ps" $added [expr {$target * 1e12}]]
}

# Registers on port paths
#
# The clocks and scan_en are left out because both modes hold them constant.
proc clock_tree::port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk scan_en}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend backward $net
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen f[$net getId]]} {
            continue
        }
        dict set seen f[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend forward [$other getNet]
                }
            }
        }
    }
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen b[$net getId]]} {
            continue
        }
        dict set seen b[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    lappend backward [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# Register latency per corner
proc clock_tree::corner_latencies {pin clock} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] && $name eq $clock} {
                dict lappend times $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}
    }]
}

# Port register skew
#
# Measured about the mean latency of all registers of the clock, because the
# port budgets count from that mean.
proc clock_tree::port_skew {clock limit} {
    sta::find_timing
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        dict for {corner time} [corner_latencies $pin $clock] {
            dict set registers $corner [$inst getName] $time
        }
    }
    set ported [port_registers]
    set result 0
    dict for {corner times} $registers {
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set worst 0
        set worst_name ""
        set over 0
        set count 0
        foreach name $ported {
            if {![dict exists $times $name]} {
                continue
            }
            incr count
            set off [expr {abs([dict get $times $name] - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_name $name
            }
            if {$off > $limit} {
                incr over
            }
        }
        puts [format "clock_tree: %s %s port skew %.1f ps (limit %.1f), %s at %.1f, mean %.1f; %d of %d port registers over" \
            $clock $corner $worst $limit $worst_name [dict get $times $worst_name] $mean $over $count]
        set result [expr {max($result, $worst)}]
    }
    return $result
}

# Buffers at the partition clock pins
proc clock_tree::pin_buffers {clock cell} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach source [get_property [get_clocks $clock] sources] {
        set port [$block findBTerm [get_full_name $source]]
        foreach pin [sinks [[$port getNet] getName]] {
            set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict lappend groups [[$iterm getNet] getName] $iterm
            }
        }
    }
    # Pins of one net within 20 um of each other share a buffer.
    set count 0
    dict for {net iterms} $groups {
        set clusters {}
        foreach iterm $iterms {
            set point [centre [box [$iterm getBBox]]]
            set index 0
            set placed 0
            foreach cluster $clusters {
                if {[distance [lindex $cluster 0 1] $point] < 20.0} {
                    lset clusters $index [concat $cluster [list [list $iterm $point]]]
                    set placed 1
                    break
                }
                incr index
            }
            if {!$placed} {
                lappend clusters [list [list $iterm $point]]
            }
        }
        foreach cluster $clusters {
            set sinks [lmap member $cluster {list [[lindex $member 0] getName] {*}[lindex $member 1]}]
            set point [list [centroid $sinks 1] [centroid $sinks 2]]
            set net [[[lindex $cluster 0 0] getNet] getName]
            buffer $net $cell $point ${clock}_pins [lmap sink $sinks {lindex $sink 0}]
            incr count
        }
    }
    puts "clock_tree: $clock partition pins behind $count buffers"
}
