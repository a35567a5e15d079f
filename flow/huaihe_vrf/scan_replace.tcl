# Scan flops for the top's own registers, after the floorplan and before the
# placement regions are made
#
# Each DFFHQN or DFFLQN becomes the LVT SDFH or SDFL of its drive, with SE
# on scan_en and SI left open for scan_stitch.tcl. odb cannot swap masters
# whose pins differ, so each flop is created again under its own name. The
# regions in macro_place.tcl find their cells by name, so they see the new
# flops.

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_replace: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_} $master -> edge drive]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_L]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no scan flop for $master"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setOrient $orient
    $flop setOrigin {*}$origin
    $flop setPlacementStatus $status
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}

# A flop left plain would break its chain, so every master is checked.
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan_replace: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan_replace: $swapped flops now scan flops"
