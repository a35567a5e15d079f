# Fails a placed level on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply. Usage:
# openroad -exit -no_init scripts/flow_check.tcl with ODB, SDC and LIBS
# (Liberty files, space separated) in the environment.
set problems 0

proc problem {text} {
    global problems
    puts "FAIL $text"
    incr problems
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Constraints that match nothing are reported by the reader as warnings,
# so the SDC is read inside a redirect and the text is searched.
sta::redirect_string_begin
read_sdc $::env(SDC)
set text [sta::redirect_string_end]
puts $text
foreach line [split $text "\n"] {
    if {[regexp {STA-\d+.*(not found|no matches|matched nothing)} $line]} {
        problem "sdc: $line"
    }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
foreach line [split $unconstrained "\n"] {
    if {[string trim $line] ne ""} {
        problem "timing: $line"
    }
}

# illegal macros: outside the core, overlapping, off the manufacturing grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        problem "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        problem "macro [$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        problem "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            problem "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supply pins without a net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} {
                problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$floating > 5} {
    problem "[expr {$floating - 5}] more supply pins are not connected"
}

puts "flow_check: [llength $macros] macros, [llength [$block getInsts]] instances, $problems problems"
if {$problems} {
    exit 1
}
