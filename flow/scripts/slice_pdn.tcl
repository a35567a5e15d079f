# vrf_slice power grid, with the M6 straps as supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps every 2.7 um, because the partition share of the static drop
# is 0.5% (3.5 mV) and the rails beside the macro columns need short paths
# to a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 2700
set strap_offset 300
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 1000.0}] \
    -offset [expr {$strap_offset / 1000.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# row ends beside the macros
#
# Rows stop 2 um short of each macro, and a strap that falls in that gap
# meets no rail. A row end is then fed from one side only, and where the
# first strap pair lay 1.8 um inside, two BUFx12 of the clock tree on one
# rail dropped 3.8 mV. A row end with no pair within 0.8 um gets one of its
# own 0.25 um inside.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] + $strap_offset}]
set pairs {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        set start [$row_box xMin]
        if {$start > [$box xMax] && $start - [$box xMax] < 3000} {
            set ground [expr {$core_x + int(ceil(($start + 60.0 - $core_x) / $strap_pitch)) * $strap_pitch}]
            if {$ground - $start > 800} {
                dict set pairs [expr {$start + 250}] 1
            }
        }
        set end [$row_box xMax]
        if {$end < [$box xMin] && [$box xMin] - $end < 3000} {
            set power [expr {$core_x + 192 + int(floor(($end - 60.0 - 192 - $core_x) / $strap_pitch)) * $strap_pitch}]
            if {$end - $power > 800} {
                dict set pairs [expr {$end - 250 - 192}] 1
            }
        }
    }
}
foreach x [dict keys $pairs] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 \
        -offset [expr {($x - [[$block getCoreArea] xMin]) / 1000.0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars across their width, and each macro
# draws several milliwatts, which reach the M6 pins through the M5 straps
# that cross it. With one strap pair across a macro the drop was 18 mV, and
# with a pair every 1.08 um still 4.1 mV, most of it in the M5 to M6 vias.
# A pair every 0.72 um gives half as many vias again.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_32x46
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
