# Writes the facts that scripts/check_floorplan.py judges, from a placed
# database, as one JSON object. Usage: openroad -exit -no_init
# scripts/floorplan_facts.tcl with ODB and OUT in the environment.
package require json::write

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box {rect} {
    return [json::write array [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# instances: macros and blocks by name, standard cells as totals
set macros {}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {[string match BLOCK* $class]} {
        set halo [$inst getHalo]
        set halo_json null
        if {$halo ne "NULL"} {
            set halo_json [box $halo]
        }
        lappend macros [json::write object \
            name [json::write string [$inst getName]] \
            master [json::write string [$master getName]] \
            orient [json::write string [$inst getOrient]] \
            status [json::write string [$inst getPlacementStatus]] \
            box [box [$inst getBBox]] \
            halo $halo_json]
    } elseif {$class eq "CORE" || [string match CORE_* $class]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr cells
    }
}

# ports: every shape of every pin, with its layer
set ports {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach bbox [$bpin getBoxes] {
            lappend shapes [json::write object \
                layer [json::write string [[$bbox getTechLayer] getName]] \
                box [box $bbox]]
        }
    }
    lappend ports [json::write object \
        name [json::write string [$bterm getName]] \
        io [json::write string [$bterm getIoType]] \
        use [json::write string [$bterm getSigType]] \
        shapes [json::write array {*}$shapes]]
}

# rows, for the keep-outs around macros
set rows {}
foreach row [$block getRows] {
    lappend rows [box [$row getBBox]]
}

# placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box [$blockage getBBox]]
}

set facts [json::write object \
    design [json::write string [$block getName]] \
    die [box [$block getDieArea]] \
    core [box [$block getCoreArea]] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macros [json::write array {*}$macros] \
    ports [json::write array {*}$ports] \
    rows [json::write array {*}$rows] \
    blockages [json::write array {*}$blockages]]

set out [open $::env(OUT) w]
puts $out $facts
close $out
