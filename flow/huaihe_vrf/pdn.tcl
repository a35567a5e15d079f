# Power grid of huaihe_vrf

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: rails joined straight to M7, which runs over the whole die.
# M8 and M9 carry power only and hold the bumps. The M2 to M7 stacks need
# the wider cut pitch for V6 spacing, and at most six cuts a row keep their
# M5 landing pads under the deck's 0.48 um limit on M5 width. The kit's
# default M8 to M9 arrays break the layout check too.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 1.0

# M8 and M9 carry every partition's current from the bumps. VDD gets 2.0 um
# of every 5.0 um and VSS 0.5 um, because the VDD bumps lie farther from the
# slices' centre lines and have no row near the die's north and south edges.
# Wider ground straps beside the 2.0 um ones (0.7 to 1.0 um) were dropped by
# pdngen without a message, so check both nets after a change here.
add_pdn_stripe -grid top -layer M8 -nets VDD -width 2.0 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid top -layer M8 -nets VSS -width 0.5 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -nets VDD -width 2.0 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -nets VSS -width 0.5 -pitch 5.0 -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 6
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices bring their grid up to M6 straps. Sign-off draws a slice's whole
# current at the centre of those straps, so M7 runs dense over the slice
# with a VDD and a VSS strap 0.308 um either side of its centre line. The
# straps span the slice core symmetrically, and that line is the slice
# centre in each orientation.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr {[[[ord::get_db] findMaster vrf_slice] getWidth] / double($dbu)}]
set slice_offset [expr {round(fmod($slice_width / 2 - 0.308 - 0.616, 1.232) * 1000) / 1000.0}]
define_pdn_grid -name slice -macro -cells vrf_slice -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 -offset $slice_offset
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# The mask partition stops at M5, parallel to M7, so the top lays M6 straps
# over it to join the two.
define_pdn_grid -name mask -macro -cells vrf_mask -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid mask -layer M6 -width 0.288 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid mask -layers {M5 M6}
add_pdn_connect -grid mask -layers {M6 M7} -cut_pitch 0.078
