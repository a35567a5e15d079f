# Bus plan as built, read from the top's routed database:
#   ODB=6_final.odb OUT=doc/bus_plan_built.rst openroad -exit -no_init scripts/bus_plan.tcl

proc fail {message} {
    puts "bus_plan: FAIL $message"
    exit 1
}

foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(ODB)]} {
    fail "no file $::env(ODB)"
}
if {[catch {exec git rev-parse --short HEAD} commit]} {
    fail "no commit: $commit"
}
if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " (with local changes)"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buses by the pins at their partition ends or the top's ports. A pattern
# with a slash names instance/pin, one without names ports. "to" pins are
# traced back to their driver and "from" pins forward to their loads.
# stations: traced back from the ports through every register to the
# ports at the other end. inputs: also the nets into the launch registers.
set buses {
    {name "load-return bus" bits 576 stations {ldo_*}}
    {name "load taps" bits 512 to {u_slice*/ld_data*}}
    {name "permute out" bits 576 from {u_slice*/perm_data* u_slice*/perm_idx*}}
    {name "permute back" bits 512 to {u_slice*/perm_res*}}
    {name "read commands, op start, kill" bits 132
        to {u_slice*/rd_en* u_slice*/rd_row* u_slice*/opr_cap* u_slice*/ex_use* u_slice*/ex_valid
            u_slice*/ex_wr u_slice*/kill}}
    {name "other op and load commands" bits 236 inputs 1
        to {u_slice*/opr_hit* u_slice*/opr_bank* u_slice*/ex_imm* u_slice*/ex_op* u_slice*/ex_vd*
            u_slice*/ex_ew* u_slice*/ld_take u_slice*/ld_wr u_slice*/ld_vd*}}
    {name "mask commands and kill" bits 29 to {u_mask/mk_* u_mask/kill}}
    {name "byte enables" bits 64 to {u_slice*/be*}}
    {name "compares" bits 64 from {u_slice*/cmp_bits*}}
    {name "parity flags" bits 4 from {u_slice*/perr}}
    {name "scalar value" bits 64 from {u_mask/scl_value*}}
    {name "configuration ring" bits 24 from {u_mask/ring_out* u_slice*/ring_out*} to {u_mask/ring_in*}}
}

# floorplan zones
proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_mask}
foreach name $partitions {
    set partition_box($name) [box_of $name]
}
lassign $partition_box(u_slice0) slice_x0 channel_y1 spine_x0 -
lassign $partition_box(u_slice2) - - - channel_y0
lassign $partition_box(u_slice1) spine_x1 - - -

# Wire within 1 um of a partition's edge reaches its pins and is not
# counted as over the partition.
set margin [expr {round(1.0 * $dbu)}]
set cuts_x [list $slice_x0 $spine_x0 $spine_x1]
set cuts_y [list $channel_y0 $channel_y1]
foreach name $partitions {
    lassign $partition_box($name) x0 y0 x1 y1
    set inner_box($name) [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
    lappend cuts_x [lindex $inner_box($name) 0] [lindex $inner_box($name) 2]
    lappend cuts_y [lindex $inner_box($name) 1] [lindex $inner_box($name) 3]
}

# Obstructions of the partitions' abstracts, as placed. Top wire inside a
# partition's outline runs on a layer that the partition leaves free or in
# the strip along its edge that its obstruction leaves open.
foreach name $partitions {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fail "$name is placed $orient"
    }
    lassign $partition_box($name) x0 y0
    foreach obstruction [$master getObstructions] {
        set xs [list [$obstruction xMin] [$obstruction xMax]]
        set ys [list [$obstruction yMin] [$obstruction yMax]]
        if {$orient in {MY R180}} {
            set xs [lmap x $xs {expr {[$master getWidth] - $x}}]
        }
        if {$orient in {MX R180}} {
            set ys [lmap y $ys {expr {[$master getHeight] - $y}}]
        }
        set box [list [expr {$x0 + [::tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [::tcl::mathfunc::min {*}$ys]}] \
            [expr {$x0 + [::tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [::tcl::mathfunc::max {*}$ys]}]]
        lappend obstruction_box($name,[[$obstruction getTechLayer] getName]) $box
        lappend cuts_x [lindex $box 0] [lindex $box 2]
        lappend cuts_y [lindex $box 1] [lindex $box 3]
    }
}

proc over_kind {name layer x y} {
    global obstruction_box
    if {![info exists obstruction_box($name,$layer)]} {
        return "over $name"
    }
    foreach box $obstruction_box($name,$layer) {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return "into the obstruction of $name"
        }
    }
    return "$name edge strip"
}

proc zone_of {x y} {
    global partitions inner_box slice_x0 spine_x0 spine_x1 channel_y0 channel_y1
    foreach name $partitions {
        lassign $inner_box($name) x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return "over $name"
        }
    }
    if {$x < $slice_x0} {
        return "west column"
    }
    if {$x >= $spine_x0 && $x <= $spine_x1} {
        if {$y > $channel_y1} {
            return "spine north"
        } elseif {$y < $channel_y0} {
            return "spine south"
        }
        return "spine centre"
    }
    if {$y >= $channel_y0 && $y <= $channel_y1} {
        return channel
    }
    return "edge strips"
}

# Partition pins are named by the side of the partition they sit on.
proc pin_place {iterm} {
    global partition_box spine_x0 spine_x1 channel_y0 channel_y1
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    lassign $partition_box([$inst getName]) x0 y0 x1 y1
    set side [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] \
        [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]] 0 0]
    set edge_x [expr {$side eq "west" ? $x0 : $x1}]
    set edge_y [expr {$side eq "south" ? $y0 : $y1}]
    set owner u_mask
    if {[string match u_slice* [$inst getName]]} {
        set owner slices
        if {$side in {east west} && ($edge_x == $spine_x0 || $edge_x == $spine_x1)} {
            set side spine
        } elseif {$side in {north south} && ($edge_y == $channel_y0 || $edge_y == $channel_y1)} {
            set side channel
        }
    }
    return "$owner, $side edge"
}

proc inst_group {inst} {
    regexp {^([^./]+)} [$inst getName] -> group
    if {![string match u_* $group]} {
        return top
    }
    return $group
}

proc inst_zone {inst} {
    set box [$inst getBBox]
    return [zone_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Where one end of a hop is: a port, a partition pin or a top cell
proc end_label {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        set box [$object getBBox]
        set die [[ord::get_db_block] getDieArea]
        if {[$box yMin] <= [$die yMin]} {
            return "ports, south edge"
        } elseif {[$box yMax] >= [$die yMax]} {
            return "ports, north edge"
        } elseif {[$box xMin] <= [$die xMin]} {
            return "ports, west edge"
        }
        return "ports, east edge"
    }
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} {
        return [pin_place $object]
    }
    set what logic
    if {[is_register $inst]} {
        set what registers
    }
    return "[inst_group $inst] $what, [string map {"over " ""} [inst_zone $inst]]"
}

proc end_group {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        return ports
    }
    return [inst_group [$object getInst]]
}

proc pattern_pins {pattern} {
    global block
    set pins {}
    if {[string first / $pattern] < 0} {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend pins [list port $bterm]
            }
        }
    } else {
        lassign [split $pattern /] inst_pattern pin_pattern
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || ![string match $inst_pattern [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
                    lappend pins [list pin $iterm]
                }
            }
        }
    }
    if {[llength $pins] == 0} {
        fail "pattern $pattern matches no pin"
    }
    return $pins
}

proc pin_name {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc pin_net {end} {
    set net [[lindex $end 1] getNet]
    if {$net eq "NULL"} {
        fail "[pin_name $end] is not connected"
    }
    return $net
}

# the signal pin of a repeater, Input or Output
proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no [string tolower $direction]"
}

# Back from a load through repeaters to the driver. Returns the driving
# end, the nets and the repeaters on the way.
proc trace_back {net} {
    set nets {}
    set cells {}
    while {1} {
        if {[llength $nets] > 64} {
            fail "[[lindex $nets 0] getName] loops through repeaters"
        }
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list [list port $bterm] $nets $cells]
                }
            }
            fail "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || ![is_repeater $inst]} {
            return [list [list pin $driver] $nets $cells]
        }
        lappend cells $inst
        set net [[signal_pin $inst Input] getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName] has no input net"
        }
    }
}

# Forward from a driver through repeaters to every load. Returns a list of
# paths, each the load's end, the nets and the repeaters from the driver.
proc trace_forward {net {nets {}} {cells {}}} {
    if {[llength $nets] > 64} {
        fail "[$net getName] loops through repeaters"
    }
    lappend nets $net
    set paths {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [is_repeater $inst]} {
            set next [[signal_pin $inst Output] getNet]
            if {$next ne "NULL"} {
                lappend paths {*}[trace_forward $next $nets [concat $cells [list $inst]]]
                continue
            }
        }
        lappend paths [list [list pin $iterm] $nets $cells]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend paths [list [list port $bterm] $nets $cells]
        }
    }
    if {[llength $paths] == 0} {
        fail "net [$net getName] has no load"
    }
    return $paths
}

# Routed length of a net by layer and by zone, from its wire
proc measure {net} {
    global measured cuts_x cuts_y
    set key [$net getName]
    if {[info exists measured($key)]} {
        return $measured($key)
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net $key has no routed wire"
    }
    set layers {}
    set zones {}
    set over {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set open 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH} {
            set open 0
            continue
        }
        # The detailed router writes every branch as a path of its own.
        if {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            fail "net $key has a junction or virtual wire, which this script does not read"
        }
        if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            continue
        }
        lassign [$decoder getPoint] x y
        if {$open && ($x != $last_x || $y != $last_y)} {
            set layer [[$decoder getLayer] getName]
            dict incr layers $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
            # split the segment at the zone boundaries
            if {$y == $last_y} {
                set low [expr {min($x, $last_x)}]
                set high [expr {max($x, $last_x)}]
                set cuts $cuts_x
            } else {
                set low [expr {min($y, $last_y)}]
                set high [expr {max($y, $last_y)}]
                set cuts $cuts_y
            }
            set points [list $low]
            foreach cut [lsort -integer $cuts] {
                if {$cut > $low && $cut < $high} {
                    lappend points $cut
                }
            }
            lappend points $high
            for {set i 1} {$i < [llength $points]} {incr i} {
                set a [lindex $points [expr {$i - 1}]]
                set b [lindex $points $i]
                set middle [expr {($a + $b) / 2.0}]
                if {$y == $last_y} {
                    set point [list $middle $y]
                } else {
                    set point [list $x $middle]
                }
                set zone [zone_of {*}$point]
                dict incr zones $zone [expr {$b - $a}]
                if {[string match over* $zone]} {
                    dict update over [over_kind [string range $zone 5 end] $layer {*}$point] place {
                        dict incr place $layer [expr {$b - $a}]
                    }
                }
            }
        }
        set last_x $x
        set last_y $y
        set open 1
    }
    if {[dict size $layers] == 0} {
        fail "net $key has no routed wire"
    }
    set measured($key) [list $layers $zones $over]
    return $measured($key)
}

proc net_length {net} {
    set total 0
    dict for {layer length} [lindex [measure $net] 0] {
        incr total $length
    }
    return $total
}

# text helpers
proc thousands {number} {
    set text [format %d $number]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

proc um {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

proc spread {lengths} {
    set sorted [lsort -integer $lengths]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    return "[um [lindex $sorted 0]] / [um $median] / [um [lindex $sorted end]]"
}

# "label (count)" by count, largest first
proc tally {labels} {
    set counts {}
    foreach label $labels {
        dict incr counts $label
    }
    set parts {}
    foreach {label count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend parts "$label ([thousands $count])"
    }
    return [join $parts "; "]
}

# shares of a length dictionary, at least 1%
proc shares {lengths} {
    set total 0
    dict for {key length} $lengths {
        incr total $length
    }
    set parts {}
    foreach {key length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
        set percent [expr {100.0 * $length / $total}]
        if {$percent >= 1.0} {
            lappend parts "$key [format %.0f $percent]%"
        }
    }
    return [join $parts ", "]
}

proc repeater_kind {inst} {
    set name [lindex [split [$inst getName] ./] end]
    if {[string match repeater_* $name]} {
        return planned
    } elseif {[string match HB* [[$inst getMaster] getName]]} {
        return hold
    } elseif {[regexp {^(input|output)\d+$} $name]} {
        return port
    } elseif {[regexp {^_\d+_$} $name]} {
        return synthesis
    }
    return repair
}

# Repeaters that the flow inserted, synthesis' own inverters aside
proc inserted {cells} {
    return [lmap inst $cells {expr {[repeater_kind $inst] eq "synthesis" ? [continue] : $inst}}]
}

# One row of each table from a list of hops. A hop is one bit between two
# stations: its driving ends, its loads, its nets, its repeaters and the
# most repeaters between the driver and one load.
proc summary {name hops {expected 0}} {
    set bits [llength $hops]
    if {$expected && $bits != $expected} {
        fail "$name: $bits bits where $expected were expected"
    }
    set from {}
    set to {}
    set drivers {}
    set nets {}
    set cells {}
    set bit_lengths {}
    set most 0
    foreach hop $hops {
        lassign $hop sources loads hop_nets hop_cells hop_most
        foreach end $sources {
            lappend from [end_label $end]
            dict set drivers [pin_name $end] 1
        }
        foreach end $loads {
            lappend to [end_label $end]
        }
        set length 0
        foreach net $hop_nets {
            incr length [net_length $net]
            dict set nets [$net getName] $net
        }
        lappend bit_lengths $length
        foreach inst $hop_cells {
            dict set cells [$inst getName] $inst
        }
        set most [expr {max($most, $hop_most)}]
    }

    set layers {}
    set zones {}
    set over {}
    dict for {net_name net} $nets {
        lassign [measure $net] net_layers net_zones net_over
        dict for {layer length} $net_layers {
            dict incr layers $layer $length
        }
        dict for {zone length} $net_zones {
            dict incr zones $zone $length
        }
        dict for {place place_layers} $net_over {
            dict for {layer length} $place_layers {
                dict update over $place entry {
                    dict incr entry $layer $length
                }
            }
        }
    }
    set over_parts {}
    foreach place [lsort [dict keys $over]] {
        set place_layers [lsort -stride 2 [dict get $over $place]]
        lappend over_parts "$place: [join [lmap {layer length} $place_layers {string cat "$layer " [um $length]}] ", "] um"
    }
    set over_text none
    if {[llength $over_parts]} {
        set over_text [join $over_parts "; "]
    }

    set kinds {planned 0 repair 0 hold 0 port 0}
    foreach inst [inserted [dict values $cells]] {
        dict incr kinds [repeater_kind $inst]
    }
    set bit_spread [spread $bit_lengths]
    set net_spread [spread [lmap net [dict values $nets] {net_length $net}]]

    puts [format "bus_plan: %-48s %4d bits %5d nets, wire per bit %s um, %s" $name $bits [dict size $nets] \
        $bit_spread [join $kinds " "]]
    return [list \
        [list $name [thousands $bits] [thousands [dict size $drivers]] [tally $from] [tally $to] [shares $zones] $over_text] \
        [list $name [thousands [dict size $nets]] $bit_spread $net_spread [shares $layers] \
            {*}[lmap kind {planned repair hold port} {thousands [dict get $kinds $kind]}] $most]]
}

proc hop_back {load} {
    lassign [trace_back [pin_net $load]] driver nets cells
    return [list [list $driver] [list $load] $nets $cells [llength [inserted $cells]]]
}

# hops of each bus
set path_rows {}
set wire_rows {}
foreach bus $buses {
    set name [dict get $bus name]
    set expected [dict get $bus bits]

    # Along the load-return bus, each hop ends at the next register
    # towards the input ports.
    if {[dict exists $bus stations]} {
        set hops {}
        set deepest 0
        foreach pattern [dict get $bus stations] {
            foreach load [pattern_pins $pattern] {
                set stage 0
                while {1} {
                    set hop [hop_back $load]
                    lappend hops [list $stage $hop]
                    lassign [lindex $hop 0 0] kind object
                    if {$kind eq "port"} {
                        break
                    }
                    set inst [$object getInst]
                    if {![is_register $inst]} {
                        fail "$name: [pin_name $load] is driven by [$inst getName], which is not a register"
                    }
                    if {[incr stage] > 8} {
                        fail "$name: [pin_name $load] passes more than eight registers"
                    }
                    set deepest [expr {max($deepest, $stage)}]
                    set load [list pin [$inst findITerm D]]
                    if {[lindex $load 1] eq "NULL"} {
                        fail "$name: register [$inst getName] has no D pin"
                    }
                }
            }
        }
        for {set stage $deepest} {$stage >= 0} {incr stage -1} {
            set stage_hops [lmap pair $hops {expr {[lindex $pair 0] == $stage ? [lindex $pair 1] : [continue]}}]
            lassign [lindex $stage_hops 0] sources loads
            set hop_name "$name, [end_group [lindex $sources 0]] to [end_group [lindex $loads 0]]"
            lassign [summary $hop_name $stage_hops $expected] path_row wire_row
            lappend path_rows $path_row
            lappend wire_rows $wire_row
        }
        continue
    }

    set hops {}
    if {[dict exists $bus to]} {
        foreach pattern [dict get $bus to] {
            foreach load [pattern_pins $pattern] {
                lappend hops [hop_back $load]
            }
        }
    }
    if {[dict exists $bus from]} {
        foreach pattern [dict get $bus from] {
            foreach source [pattern_pins $pattern] {
                set loads {}
                set nets {}
                set cells {}
                set most 0
                foreach path [trace_forward [pin_net $source]] {
                    lassign $path load path_nets path_cells
                    lappend loads $load
                    set nets [lsort -unique [concat $nets $path_nets]]
                    set cells [lsort -unique [concat $cells $path_cells]]
                    set most [expr {max($most, [llength [inserted $path_cells]])}]
                }
                lappend hops [list [list $source] $loads $nets $cells $most]
            }
        }
    }
    lassign [summary $name $hops $expected] path_row wire_row
    lappend path_rows $path_row
    lappend wire_rows $wire_row

    # into the launch registers
    if {[dict exists $bus inputs]} {
        set registers {}
        foreach hop $hops {
            lassign [lindex $hop 0 0] kind object
            if {$kind ne "pin" || ![is_register [$object getInst]]} {
                fail "$name: [pin_name [lindex $hop 0 0]] is not a register"
            }
            dict set registers [[$object getInst] getName] [$object getInst]
        }
        set input_hops [lmap inst [dict values $registers] {hop_back [list pin [$inst findITerm D]]}]
        lassign [summary "$name, register inputs" $input_hops] path_row wire_row
        lappend path_rows $path_row
        lappend wire_rows $wire_row
    }
}

# reStructuredText tables
proc list_table {channel title header rows} {
    puts $channel ".. list-table:: $title"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            puts $channel "   [expr {$first ? "*" : " "}] - $cell"
            set first 0
        }
    }
    puts $channel ""
}

set written [clock format [file mtime $::env(ODB)] -format "%Y-%m-%d %H:%M"]
set channel [open $::env(OUT) w]
puts $channel ".. Generated by scripts/bus_plan.tcl at commit $commit from $::env(ODB) (written $written). Do not edit."
puts $channel ""
list_table $channel "Paths of the buses as built" \
    {Bus Bits Drivers From To "Wire by zone" "Over partitions"} $path_rows
list_table $channel "Wires and repeaters of the buses as built" \
    {Bus Nets "Wire per bit, min / median / max (um)" "Wire per net, min / median / max (um)" Layers \
        "Planned repeaters" "Repair buffers" "Hold cells" "Port buffers" "Most on one bit"} $wire_rows
close $channel
puts "bus_plan: wrote $::env(OUT)"
