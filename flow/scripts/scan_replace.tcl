# Plain flops to scan flops, after the floorplan
#
# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive in LVT,
# with SE on scan_en. SI stays open until scan_stitch.tcl orders the chains
# after global placement. The masters differ in their pins, so odb cannot
# swap them: each flop is destroyed and created again under its own name.

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_replace: no scan_en net"
}

set replaced 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> edge drive]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
        error "scan_replace: no scan twin for [[$inst getMaster] getName]"
    }

    set name [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orient
    $scan setOrigin {*}$origin
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr replaced
}

puts "scan_replace: $replaced flops replaced by scan flops"
