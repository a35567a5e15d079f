# Power grid of huaihe_vrf

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: rails joined straight to M7, which runs over the whole die.
# M8 and M9 carry power only and hold the bumps. The kit's default M8 to M9
# via arrays break the layout check, so they get a wider cut pitch.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices bring their grid up to M6 straps, which the top's M7 crosses. At
# the default cut pitch the V6 cuts stand closer than the deck allows.
define_pdn_grid -name slice -macro -cells vrf_slice -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# The mask partition stops at M5, parallel to M7, so the top lays M6 straps
# over it to join the two.
define_pdn_grid -name mask -macro -cells vrf_mask -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid mask -layer M6 -width 0.288 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid mask -layers {M5 M6}
add_pdn_connect -grid mask -layers {M6 M7} -cut_pitch 0.078
