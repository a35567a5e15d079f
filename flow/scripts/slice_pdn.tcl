# vrf_slice power grid: M1 and M2 rails under the rows, M5 straps and M6
# straps, which are the partition's supply pins. The top joins them with M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partition's share of the static drop is 0.5%, 3.5 mV. With M5 straps
# every 5.4 um the rails beside the macro columns dropped 5 mV on their way
# to a via stack, so the straps come every 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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
