# Detailed routing of a routed ECO (timing_eco.tcl), in a session of its own
#
# The router does not keep the wires it finds: on the first ECO it routed
# every net again over them and its first iteration ended at 1.45 million
# violations. So every signal net loses its wires and the router routes the
# whole top again along the guides of the ECO's global routing. Then the fill
# cells go back and the extracted layout is timed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_INPUT)] 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if { ![grt::have_routes] } {
  error "eco_route: $::env(ECO_INPUT) has no global routes"
}

set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: wires of $cleared nets cleared"

detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$::env(DETAILED_ROUTE_ARGS) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(ECO_OUTPUT)

# Extraction changes the wires it reads: a database written after it had
# 28,748 violations in a 20 x 40 um window where the router had left none.
# So it runs only once the database is written, as in the flow's final
# report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_routed.spef
}
puts "eco_route: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators -digits 1
