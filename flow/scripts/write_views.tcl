# Timing view of a routed partition at one corner, and at SS its abstract

set corner $::env(VIEW_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
