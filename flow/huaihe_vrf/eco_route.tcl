# Detailed routing of the timing ECO, in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_INPUT)] 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if { ![grt::have_routes] } {
  error "eco_route: $::env(ECO_INPUT) has no global routes"
}

# Signal wires cleared, because the detailed router does not keep existing
# wires and routes over them. The top is routed again along the ECO guides.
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

# Extraction runs only after the database is written, as in the final
# report of the flow, because it changes the wires that it reads.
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
