# Regions released and ports buffered once global placement is done

# The regions have put the stations, the crossbar and the west strip in
# place. Repair adds buffers along the long bus and permute wires, many of
# them inside a station's region, so the regions go before legalization
# and every later step may use any row, the channels' too.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Buffers that join no region would crowd the narrow bands between the
# regions and the die edge while the global placer runs, so the ports are
# buffered only now, each buffer at its pin.
buffer_ports

source $::env(TOP_FLOW_DIR)/repeaters.tcl
