# Utilization, clock insertion delay and skew of a routed level:
#   LEVEL=name ODB=6_final.odb SPEF=6_final.spef SDC=mode.sdc LIBS="..." \
#     openroad -exit -no_init scripts/clock_report.tcl
# Insertion delay is the late arrival of the clock at each register clock
# pin, partition pins and macros aside. Skew is the spread of those
# arrivals in each clock. It exits with 1 when a file is missing, a clock
# reaches no register or is not propagated, or a clock net drives more
# registers than a tree's leaf would.

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {LEVEL ODB SPEF SDC LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIBS)] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# utilization of the core by cells and macros, fill and taps aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "clock_report: %s utilization %.1f%% (%.0f um2 of cells and %.0f um2 of macros in a %.0f um2 core)" \
    $::env(LEVEL) [expr {100 * ($cells + $macros) / $core_area}] $cells $macros $core_area]

# late arrival of the rising clock edge at every register clock pin
sta::find_timing
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
    set arrivals {}
    set leaves [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} {
            continue
        }
        dict incr leaves [get_full_name [get_nets -of_objects $pin]]
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL" || $path eq ""} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [expr {[$path arrival] * 1e12}]
    }
    if {![llength $arrivals]} {
        fail "clock [get_name $clock] reaches no register"
    }
    # A built tree drives its registers in clusters. A clock net with more
    # registers than any cluster holds means the tree is missing.
    dict for {net count} $leaves {
        if {$count > 64} {
            fail "clock [get_name $clock]: net $net drives $count registers, so no tree was built"
        }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$high <= 0} {
        fail "clock [get_name $clock] has no insertion delay, so no tree"
    }
    puts [format "clock_report: %s %s %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $::env(LEVEL) [get_name $clock] [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}
puts "clock_report: $::env(LEVEL) done"
